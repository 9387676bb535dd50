# The partitions leave the tree builder. They get a trunk of their own from the clock pin to the die centre and a
# balanced tree from there, timed against the top's registers with their insertion added.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "conv_part"} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# The divider's clock gate leaves it too. It stands at the H-tree root, as the plan draws it, so that the control
# clock shares the trunk with the core clock and comes back to the control registers on a return trunk of its own.
set divider [$block findInst u_clkrst.u_ctrl_gate.u_icg]
[$divider findITerm CLK] disconnect
replace_cell [$divider getName] ICGx4_ASAP7_75t_SL
set control_net [[$divider findITerm GCLK] getNet]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Repeaters along a path of corners, one every step of the path's length, and one at its end if asked for. The
# steps run on across the corners, so that a short leg does not cost a stage of its own. Inverters come in an even
# number, so the step is shortened until they do.
proc repeat_along {prefix master feed path step {at_end 0}} {
  if {[string match INV* $master] || [string match CKINV* $master]} {
    set length 0.0
    lassign [lindex $path 0] x y
    foreach corner [lrange $path 1 end] {
      lassign $corner to_x to_y
      set length [expr {$length + abs($to_x - $x) + abs($to_y - $y)}]
      set x $to_x
      set y $to_y
    }
    set inside [expr {int(ceil(($length - 1.0) / $step)) - 1}]
    if {($inside + $at_end) % 2} {
      incr inside
    }
    set step [expr {$length / ($inside + 1)}]
  }
  set points {}
  set walked 0.0
  set next $step
  lassign [lindex $path 0] x y
  foreach corner [lrange $path 1 end] {
    lassign $corner to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    while {$length > 0 && $next < $walked + $length - 1.0} {
      set fraction [expr {($next - $walked) / $length}]
      lappend points [list [expr {$x + ($to_x - $x) * $fraction}] [expr {$y + ($to_y - $y) * $fraction}]]
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $length}]
    set x $to_x
    set y $to_y
  }
  if {$at_end} {
    lappend points [list $x $y]
  }
  set index 0
  foreach point $points {
    set buffer [clock_buffer "${prefix}_$index" $master {*}$point $feed]
    set feed [[$buffer findITerm Y] getNet]
    incr index
  }
  return $feed
}

# registers under a clock net, through buffers, inverters and clock gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [string map {\\ {}} [$inst getName]]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set insertion [partition_insertion]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
set die [$block getDieArea]
set centre_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set centre_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set spine_y [expr {$centre_y - 1.0}]

# Trunk: a buffer beside the clock pin, so that the pin's driver sees one input, then SLVT inverters up the west
# margin on M7 and east along the spine on M6 to the die centre, each driving TRUNK_STEP um of trunk or a little
# less, so that they come in pairs, the last at the trunk's end so that the root inverters and the divider's gate hang
# on a short net. An inverter's own delay is about a third of a BUFx24's for the same drive, and
# every 80 um of M6 an INVx13 makes 0.34 ps/um, against 0.40 ps/um for a BUFx24 every 150 um (run W1). At 80 um the
# trunk read up to 66.2 ps of slew at SS after routing (run T19), so the step is 60 um.
set step $::env(TRUNK_STEP)
set pin_buffer [clock_buffer clkbuf_trunk_pin BUFx16f_ASAP7_75t_SL 2.0 [expr {$pin_y + 1.0}] $clock_net]
set trunk_end [repeat_along clkbuf_trunk INVx13_ASAP7_75t_SL [[$pin_buffer findITerm Y] getNet] \
  [list [list 2.0 [expr {$pin_y + 1.0}]] [list 2.0 $spine_y] [list [expr {$centre_x - 3.0}] $spine_y]] $step 1]

# H-tree: a pair of root inverters at the centre, one for each half of the array, a repeated leg to a pair of half
# inverters, one for each column of the half, and a branch inverter halfway to each column node, which drives the
# clock pins of its south and north partition from the same x. Every branch from the root is the same length, and
# the inverters come to an even number, so the columns drive the true clock. Each inverter drives one leg of at most
# half a trunk step into one or two loads, because the clock nets read half as much slew again after routing as on
# the placement estimate, or more (run T19), against the 70 ps clock-path limit.
set spine_step [expr {$step / 2.0}]
set sources {}
set columns {}
for {set k 0} {$k < 4} {incr k} {
  set box [[[$block findInst u_part$k] findITerm clk] getBBox]
  lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
for {set half 0} {$half < 2} {incr half} {
  set x [expr {([lindex $columns [expr {2 * $half}]] + [lindex $columns [expr {2 * $half + 1}]]) / 2}]
  set root_x [expr {$half ? $centre_x + 0.5 : $centre_x - 2.0}]
  set root [clock_buffer "clkbuf_spine_root_$half" INVx13_ASAP7_75t_SL $root_x $spine_y $trunk_end]
  set half_feed [repeat_along "clkbuf_spine_leg_$half" INVx13_ASAP7_75t_SL [[$root findITerm Y] getNet] \
    [list [list $root_x $spine_y] [list $x $spine_y]] $spine_step]
  for {set k [expr {2 * $half}]} {$k < 2 * $half + 2} {incr k} {
    set column_x [lindex $columns $k]
    set half_x [expr {$x + ($column_x < $x ? -1.0 : 0.5)}]
    set branch_root [clock_buffer "clkbuf_spine_half_$k" INVx13_ASAP7_75t_SL $half_x $spine_y $half_feed]
    set branch [clock_buffer "clkbuf_spine_branch_$k" INVx13_ASAP7_75t_SL [expr {($half_x + $column_x) / 2}] $spine_y \
      [[$branch_root findITerm Y] getNet]]
    set column [clock_buffer "clkbuf_spine_column_$k" CKINVDCx16_ASAP7_75t_SL $column_x $spine_y [[$branch findITerm Y] getNet]]
    # The column's taps hang on a buffer of their own beside the node, so that the node drives its two partition
    # pins alone. With the feeds on the node, columns 0 and 1 carried 48 to 53 fF against 32 fF for column 2, and
    # their partitions came 50 ps later after routing (run A7).
    set taps_driver [clock_buffer "clkbuf_spine_column_${k}_taps" BUFx24_ASAP7_75t_SL [lindex $columns $k] \
      [expr {$spine_y + 1.0}] [[$column findITerm Y] getNet]]
    lappend sources [list [[$taps_driver findITerm Y] getNet] [lindex $columns $k] $spine_y]
    foreach part [list $k [expr {$k + 4}]] {
      [[$block findInst u_part$part] findITerm clk] connect [[$column findITerm Y] getNet]
    }
  }
}

# The divider's gate beside the root, on the true clock of the root's input. The control clock's return trunk runs
# west along the spine to the vertical channel nearest the control registers, down it, and west along the south
# margin to the register port's registers at the southwest corner, and each of its nodes feeds taps of the control
# registers nearest to it, as a column node does. Its inverters stand half a trunk step apart, as on the spine,
# since its first leg hangs on the gate and every second node carries the starts of its tap feeds. A single tree from the registers' centre reached the southwest
# corner 100 ps after the registers in the channel (run A4).
[$divider findITerm CLK] connect $trunk_end
$divider setLocation [ord::microns_to_dbu [expr {$centre_x + 1.5}]] [ord::microns_to_dbu [expr {$spine_y + 2.0}]]
$divider setPlacementStatus PLACED
set row_bottom [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMin]]
set control_x 0.0
set control_count 0
set corner_x 0.0
set corner_y 0.0
set corner_count 0
set control_sinks [$control_net getITerms]
foreach iterm $control_sinks {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] ok x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$y < $row_bottom} {
      set corner_x [expr {$corner_x + $x}]
      set corner_y [expr {$corner_y + $y}]
      incr corner_count
    } else {
      set control_x [expr {$control_x + $x}]
      incr control_count
    }
  }
}
set control_x [expr {$control_x / max(1, $control_count)}]
set channel_x {}
set edges [list 0.0]
foreach x [lsort -real [lmap k {0 1 2 3} {ord::dbu_to_microns [[[$block findInst u_part$k] getBBox] xMin]}]] {
  lappend edges $x [expr {$x + $::env(PART_SIDE)}]
}
lappend edges [ord::dbu_to_microns [$die xMax]]
foreach {low high} $edges {
  set middle [expr {($low + $high) / 2}]
  if {$channel_x eq {} || abs($middle - $control_x) < abs($channel_x - $control_x)} {
    set channel_x $middle
  }
}
set return_feed [odb::dbNet_create $block clk_control_return]
$return_feed setSigType CLOCK
foreach iterm $control_sinks {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $return_feed
  }
}
set return_path [list [list [expr {$centre_x + 1.5}] [expr {$spine_y + 2.0}]] [list $channel_x [expr {$spine_y + 2.0}]]]
if {$corner_count} {
  set corner_y [expr {$corner_y / $corner_count}]
  lappend return_path [list $channel_x $corner_y] [list [expr {$corner_x / $corner_count}] $corner_y]
}
repeat_along clkbuf_return INVx13_ASAP7_75t_SL $control_net $return_path $spine_step 1
set tree_nets {}

# Clock gates of the top's own registers stand at the leaves, as in the partition; the divider's gate stays as it is.
set gate_skip [list $divider]
source flow/clock_gates.tcl

# The top's registers and clock gates hang on taps of the H-tree, each on the nearest root, half or column buffer,
# with a tap buffer at the group's centre. Tap nets are named apart from the spine's (clkbuf_tap_*), so that the
# trunk rule stays on the trunk and spine.
# Only the column buffers feed taps. A tap on the root or a half buffer arrives about 300 or 200 ps before the
# partitions' registers and needed up to ten delay buffers (run P6).
set tap_sources {}
for {set i 0} {$i < [llength $sources]} {incr i} {
  if {[string match clkbuf_spine_column_* [[lindex [lindex $sources $i] 0] getName]]} {
    lappend tap_sources $i
  }
}
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $pin_buffer} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set best 0
  set best_distance {}
  foreach i $tap_sources {
    lassign [lindex $sources $i] net source_x source_y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  dict lappend groups $best [list $iterm $x $y]
}
# every second node of the return trunk, whose inverters leave the clock true there
set control_sources {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_return_([0-9]+)$} [$inst getName] -> index] && $index % 2} {
    set box [$inst getBBox]
    lappend control_sources [llength $sources]
    lappend sources [list [[$inst findITerm Y] getNet] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
foreach iterm [$return_feed getITerms] {
  lassign [$iterm getAvgXY] ok x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set best {}
  set best_distance {}
  foreach i $control_sources {
    lassign [lindex $sources $i] net source_x source_y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  dict lappend groups $best [list $iterm $x $y]
}
# A group is split into taps of at most TAP_PINS clock pins within TAP_SPAN um a side, so that each tap's tree stays
# small. One tap for every pin of a source reached 695 ps at the west pin registers over eight levels (run P5), and
# a tap over 88 by 161 um of the west and south margins spread its registers over 41 ps (run P6).
proc split_members {members limit span} {
  set count [llength $members]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && $width <= $span && $height <= $span || $count < 2} {
    return [list $members]
  }
  set groups [expr {max(2, int(ceil(double($count) / $limit)))}]
  set first_count [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  return [concat [split_members [lrange $sorted 0 [expr {$first_count - 1}]] $limit $span] \
    [split_members [lrange $sorted $first_count end] $limit $span]]
}

# A tap feed runs in the channels: along the spine, then down the vertical channel or margin at the tap's x, or, for
# a tap in the south or north margin, at the nearest channel's x. Straight feeds crossed the partitions, where the
# global router finds no vertical track, and a feed to the south margin read 111 ps after global routing (run P7).
set free_bands {}
set band_start 0.0
foreach x [lsort -real [lmap k {0 1 2 3} {ord::dbu_to_microns [[[$block findInst u_part$k] getBBox] xMin]}]] {
  lappend free_bands [list $band_start $x]
  set band_start [expr {$x + $::env(PART_SIDE)}]
}
lappend free_bands [list $band_start [ord::dbu_to_microns [$die xMax]]]
set spine_low [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMax]]
set spine_high [ord::dbu_to_microns [[[$block findInst u_part4] getBBox] yMin]]

# the corners of a feed, each of which gets a buffer so that no leg of it can be routed across a partition
proc feed_corners {source_x tap_x tap_y} {
  global free_bands spine_y spine_low spine_high
  if {$tap_y >= $spine_low && $tap_y <= $spine_high} {
    return {}
  }
  set best_x {}
  foreach band $free_bands {
    lassign $band low high
    if {$tap_x >= $low && $tap_x <= $high} {
      return [list [list $tap_x $spine_y]]
    }
    set centre [expr {($low + $high) / 2}]
    if {$best_x eq {} || abs($centre - $tap_x) < abs($best_x - $tap_x)} {
      set best_x $centre
    }
  }
  return [list [list $best_x $spine_y] [list $best_x $tap_y]]
}

set taps {}
dict for {source members} $groups {
  set part 0
  foreach group [split_members $members $::env(TAP_PINS) $::env(TAP_SPAN)] {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $group]
    set tap_x [expr {$sum_x / $count}]
    set tap_y [expr {$sum_y / $count}]
    lassign [lindex $sources $source] source_net source_x source_y
    set feed $source_net
    set from [list $source_x $source_y]
    set leg 0
    # a node of the return trunk feeds its taps straight, down its own channel or margin first
    if {$source_y == $spine_y} {
      set corners [concat [feed_corners $source_x $tap_x $tap_y] [list [list $tap_x $tap_y]]]
    } else {
      set corners [list [list $tap_x $tap_y]]
    }
    if {abs($tap_x - $source_x) + abs($tap_y - $source_y) > 30.0} {
      # A feed of more than 30 um starts with a buffer of its own beside the column buffer, so that the column's net
      # carries short stubs. Each feed's first repeater stood a trunk step away, and column 0's net, with about 20
      # feeds of up to 150 um each, reached 275 ps of slew at global routing (run R12).
      set start [clock_buffer "clkbuf_feed_${source}_${part}_start" BUFx16f_ASAP7_75t_SL $source_x [expr {$source_y + 1.0}] $feed]
      set feed [[$start findITerm Y] getNet]
    }
    foreach corner $corners {
      set at_corner [expr {$corner ne [list $tap_x $tap_y]}]
      set feed [repeat_along "clkbuf_feed_${source}_${part}_$leg" BUFx16f_ASAP7_75t_SL $feed \
        [list $from [list [lindex $from 0] [lindex $corner 1]] $corner] $::env(FEED_STEP) $at_corner]
      set from $corner
      incr leg
    }
    set tap [clock_buffer "clkbuf_tap_${source}_$part" BUFx24_ASAP7_75t_SL $tap_x $tap_y $feed]
    set tap_net [[$tap findITerm Y] getNet]
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tree_nets [$tap_net getName]
    dict set taps ${source}_$part $tap
    puts "tap ${source}_$part: $count clock pins"
    incr part
  }
}
odb::dbNet_destroy $return_feed
detailed_placement

# The tree builder clones the driver of a listed net whose sinks lie apart, and the copy then drives its share of the
# sinks with no tree below it (clone_1_clkbuf_return_1 in run E4, 144.9 ps of clock slew at TT). A fixed driver is
# never cloned, so each listed net's driver is fixed while the trees are built.
set held {}
foreach name $tree_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    [$driver getInst] setPlacementStatus FIRM
    lappend held [$driver getInst]
  }
}
clock_tree_synthesis {*}$tree_flags -clk_nets $tree_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Each clock pin in CTS_LIFT_PINS (comma-separated) is moved from the net of the tree buffer that drives it to that
# buffer's input net, one stage up the tree, and a buffer left without loads is removed. Run F36q read the port
# register ctrl_phase_reg 55.5 ps after the port registers' mean clock arrival at SS (the limit is 45.5 ps): it
# stands at the far end of the feed from the spine to its tap, and the tree builder hung it two levels of about 20 ps
# each below the tap. Only a non-inverting buffer is passed, so the clock's sense is kept.
if {[info exists ::env(CTS_LIFT_PINS)] && $::env(CTS_LIFT_PINS) ne ""} {
  foreach name [split $::env(CTS_LIFT_PINS) ,] {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
      error "CTS_LIFT_PINS: $name is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "CTS_LIFT_PINS: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "CTS_LIFT_PINS: $name is not a connected pin"
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "CTS_LIFT_PINS: $name is not driven by a buffer"
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    if {$upper eq "NULL"} {
      error "CTS_LIFT_PINS: the buffer [$buffer getName] in front of $name has no input net"
    }
    $iterm disconnect
    $iterm connect $upper
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    puts "lifted $name from [$net getName] to [$upper getName]"
    if {!$loads} {
      puts "removed [$buffer getName], left without loads"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
}

# Each branch that arrives early gets delay buffers at its root, in up to four rounds: every tap of either clock,
# and each column's pair of partitions with their view's insertion added. A BUFx4 adds about 27 ps at SS, so a
# branch within half of that of the latest is left as it is.
set_propagated_clock [all_clocks]
set branches [dict create]
dict for {source tap} $taps {
  set box [$tap getBBox]
  dict set branches tap_$source [dict create roots [list [$tap findITerm A]] feed [[$tap findITerm A] getNet] \
    x [ord::dbu_to_microns [$box xMin]] y [ord::dbu_to_microns [$box yMin]] \
    registers [registers_below [[$tap findITerm Y] getNet]]]
}
for {set k 0} {$k < 4} {incr k} {
  set column [$block findInst clkbuf_spine_column_$k]
  set roots [list [[$block findInst u_part$k] findITerm clk] [[$block findInst u_part[expr {$k + 4}]] findITerm clk]]
  dict set branches partitions_$k [dict create roots $roots feed [[$column findITerm Y] getNet] \
    x [lindex $columns $k] y [expr {$spine_y + 2.0}] partitions [list u_part$k u_part[expr {$k + 4}]]]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set found [::clock_arrival::latencies conv_part]
  set arrivals [dict create]
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      regsub {/[^/]*$} [string map {\\ {}} [get_full_name $pin]] {} register
      dict set arrivals $register [expr {1e12 * [lindex [dict values $corners] 0]}]
    }
  }
  set means [dict create]
  dict for {branch setting} $branches {
    set values {}
    if {[dict exists $setting partitions]} {
      foreach part [dict get $setting partitions] {
        set corners [dict get [::clock_arrival::at_vertex [lindex [[get_pins $part/clk] vertices] 0] rise] core_clk]
        lappend values [expr {1e12 * [lindex [dict values $corners] 0] + $insertion}]
      }
    } else {
      foreach register [dict get $setting registers] {
        if {[dict exists $arrivals $register]} {
          lappend values [dict get $arrivals $register]
        }
      }
    }
    if {[llength $values]} {
      dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  puts "round $round: [join [lmap {branch mean} $means {format {%s %.1f ps} $branch $mean}] {, }]"
  # The target is the latest partition branch of the first round: a later round does not chase its own buffers,
  # and a tap whose long feed makes it a little late does not delay every partition (run T11e).
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values [dict filter $means key partitions_*]]]
  }
  set added 0
  dict for {branch mean} $means {
    set gap [expr {$latest - $mean}]
    # A partition pair is balanced by wire, and a delay buffer in front of its two clock pins adds 32 to 36 ps, so
    # it takes one only for a whole stage of gap (run A3: 17 ps of gap became 15 ps the other way).
    if {[string match partitions_* $branch]} {
      set count [expr {int($gap / 27.0)}]
    } else {
      set count [expr {int(round($gap / 27.0))}]
    }
    if {$count <= 0} {
      continue
    }
    set setting [dict get $branches $branch]
    set feed [dict get $setting feed]
    for {set i 0} {$i < $count} {incr i} {
      set name [format "clkbuf_delay_%s_%d_%d" $branch $round $i]
      set buffer [clock_buffer $name BUFx4_ASAP7_75t_SL [dict get $setting x] [expr {[dict get $setting y] + 1.0 + $i}] $feed]
      set feed [[$buffer findITerm Y] getNet]
    }
    foreach iterm [dict get $setting roots] {
      $iterm disconnect
      $iterm connect $feed
    }
    dict set branches $branch roots [list [[$block findInst [format "clkbuf_delay_%s_%d_0" $branch $round]] findITerm A]]
    incr added
  }
  if {!$added} {
    break
  }
}
unset_propagated_clock [all_clocks]
