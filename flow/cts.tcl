source flow/load.tcl
file mkdir $out/reports
read_db $out/place.odb
read_timing {SS FF}
read_constraints
set_flow_dont_use
set_flow_padding
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $out/reports

# The platform estimates clock wires at about 51 ohm/um, while the trunk layers have less than half of that.
set trunk_layers [split $::env(CLOCK_LAYERS) -]
set_wire_rc -clock -layer [lindex $trunk_layers 0]

[[$block findBTerm clk] getNet] setDoNotTouch 0

# memory clock pins leave the tree and are hung on register leaves after it, so that memories and flops see one arrival
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memories} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend memory_pins [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}

# At the top the partitions leave the tree as well. They get a trunk of their own from the clock pin to the die
# centre and a balanced tree from there, timed against the top's registers with their insertion added.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "conv_part"} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# The divider's clock gate leaves it too, since the tree builder delays a gate by the depth of its subtree. It is
# fed from the clock pin, beside which its control registers stand.
set divider [$block findInst u_clkrst.u_ctrl_gate.u_icg]
if {$divider ne "NULL"} {
  [$divider findITerm CLK] disconnect
  replace_cell [$divider getName] ICGx4_ASAP7_75t_L
}

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# leaf nets below a clock net: nets that reach register clock pins
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set is_leaf 0
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDF* [$master getName]]} {
        set is_leaf 1
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each memory clock pin gets a buffer of its own beside the pin, driven from the net that feeds the nearest leaf
# buffer, so the memory sits at the level of the flops without loading a leaf.
set hung 0
foreach pair $memory_pins {
  lassign $pair iterm net
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    set driver [driver_of $leaf]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    continue
  }
  set feed [[$best findITerm A] getNet]
  set name "clkbuf_memory_$hung"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set memory_net [odb::dbNet_create $block "${name}_net"]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $memory_net
  $iterm connect $memory_net
  $buffer setLocation [expr {$pin_x + [ord::microns_to_dbu 2.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "$hung memory clock pins on buffers of their own"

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

# mean latency of each branch, in ps: the top's core registers, the partitions' registers through their pins
# with their own insertion, and the control registers
proc branch_latencies {insertion} {
  estimate_parasitics -placement
  set found [::clock_arrival::latencies conv_part]
  set means {}
  foreach clock {core_clk ctrl_clk} {
    set values {}
    dict for {pin corners} [dict get $found $clock] {
      lappend values [lindex [dict values $corners] 0]
    }
    lappend means [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set partitions {}
  foreach pin [get_pins u_part*/clk] {
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    lappend partitions [expr {[lindex [dict values $corners] 0] + $insertion * 1e-12}]
  }
  return [dict create registers [lindex $means 0] partitions [expr {1e12 * [tcl::mathop::+ {*}$partitions] / [llength $partitions]}] \
    control [lindex $means 1]]
}

if {[llength $partition_pins]} {
  set insertion [partition_insertion]
  set clock_net [[$block findBTerm clk] getNet]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set die [$block getDieArea]
  set centre_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
  set centre_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]

  # trunk repeaters every 60 um, up the west margin and east along the spine
  set points {}
  for {set y [expr {$pin_y + 60.0}]} {$y < $centre_y} {set y [expr {$y + 60.0}]} {
    lappend points [list 2.0 $y]
  }
  for {set x 2.0} {$x < $centre_x - 30.0} {set x [expr {$x + 60.0}]} {
    lappend points [list $x [expr {$centre_y - 1.0}]]
  }
  lappend points [list [expr {$centre_x - 3.0}] [expr {$centre_y - 1.0}]]
  set feed $clock_net
  set index 0
  foreach point $points {
    set repeater [clock_buffer "clkbuf_trunk_$index" BUFx16f_ASAP7_75t_L {*}$point $feed]
    set feed [[$repeater findITerm Y] getNet]
    incr index
  }

  # Along the spine the trunk splits into a buffer for each half of the array and then a buffer for each column,
  # which drives the clock pins of its south and north partitions from the same x.
  set trunk_end $feed
  set columns {}
  for {set k 0} {$k < 4} {incr k} {
    set box [[[$block findInst u_part$k] findITerm clk] getBBox]
    lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set spine_y [expr {$centre_y - 1.0}]
  for {set half 0} {$half < 2} {incr half} {
    set x [expr {([lindex $columns [expr {2 * $half}]] + [lindex $columns [expr {2 * $half + 1}]]) / 2}]
    set quarter [clock_buffer "clkbuf_spine_half_$half" BUFx16f_ASAP7_75t_L $x $spine_y $trunk_end]
    for {set k [expr {2 * $half}]} {$k < 2 * $half + 2} {incr k} {
      set column [clock_buffer "clkbuf_spine_column_$k" BUFx16f_ASAP7_75t_L [lindex $columns $k] $spine_y \
        [[$quarter findITerm Y] getNet]]
      foreach part [list $k [expr {$k + 4}]] {
        [[$block findInst u_part$part] findITerm clk] connect [[$column findITerm Y] getNet]
      }
    }
  }

  # The tree builder has already built the control subtree from the generated clock at the gate's output.
  [$divider findITerm CLK] connect $clock_net

  # Each branch that arrives early gets delay buffers at its root, beside the clock pin, until all three agree
  # within 10 ps.
  set_propagated_clock [all_clocks]
  set roots [dict create partitions [list [[$block findInst clkbuf_trunk_0] findITerm A]] control [list [$divider findITerm CLK]]]
  set others {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni [list [$block findInst clkbuf_trunk_0] $divider]} {
      lappend others $iterm
    }
  }
  dict set roots registers $others
  for {set round 0} {$round < 4} {incr round} {
    set means [branch_latencies $insertion]
    puts [format "round %d: top core registers %.1f ps, partition registers %.1f ps, control registers %.1f ps" $round \
      [dict get $means registers] [dict get $means partitions] [dict get $means control]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {branch mean} $means {
      set gap [expr {$latest - $mean}]
      if {$gap <= 10.0} {
        continue
      }
      set feed $clock_net
      set count [expr {max(1, int($gap / 25.0))}]
      for {set i 0} {$i < $count} {incr i} {
        set name [format "clkbuf_delay_%s_%d_%d" $branch $round $i]
        set feed [[[clock_buffer $name BUFx4_ASAP7_75t_L 3.0 [expr {$pin_y + 3.0 + $i}] $feed] findITerm Y] getNet]
      }
      foreach iterm [dict get $roots $branch] {
        $iterm disconnect
        $iterm connect $feed
      }
      dict set roots $branch [list [[$block findInst [format "clkbuf_delay_%s_%d_0" $branch $round]] findITerm A]]
      incr added
    }
    if {!$added} {
      break
    }
  }
  unset_propagated_clock [all_clocks]
}

# Trunks, the clock nets that span more than 25 um, take double width and spacing. M5 keeps its own width, since
# a double-width M5 wire breaks its rect-only, bend and width rules at every via and jog.
set widths {}
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  if {$name eq "M5"} {
    continue
  }
  lappend widths $name [expr {2.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -width $widths -spacing $widths
set trunks 0
set span [ord::microns_to_dbu 25.0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  # At the top the rule stays on the partitions' trunk and spine tree, since the global router dropped it net by
  # net from the channels' other clock nets and took an hour doing so.
  if {$level eq "conv_top" && ![string match clkbuf_trunk_* [$net getName]] && ![string match clkbuf_spine_* [$net getName]]} {
    continue
  }
  if {[lindex $xs end] - [lindex $xs 0] > $span || [lindex $ys end] - [lindex $ys 0] > $span} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "$trunks clock nets over 25 um on the double-width rule"

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement

report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt

# setup and hold in the functional mode, then hold with scan enable high, which times the shift paths
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt
set_case_analysis 1 [get_ports scan_en]
set summary [open $reports/cts_slack.rpt a]
puts $summary "scan_en high:"
close $summary
report_worst_slack -min >> $reports/cts_slack.rpt
set_case_analysis 0 [get_ports scan_en]

write_picture_boxes $reports/cts_boxes.txt
write_db $out/cts.odb
