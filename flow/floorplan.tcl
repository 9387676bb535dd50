source flow/load.tcl
read_physical
read_timing
read_verilog $out/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set side $::env(PART_SIDE)
set row 0.27
set grid 2.16

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# cell area as synthesized
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {$level eq "conv_part"} {
  # the side is fixed from the first synthesis, for 53% at the start
  set die [list 0 0 $side $side]
  initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t

  # The outermost rows are dropped, because their rails would lie on the die edge, where no via to the straps fits.
  # The second row under the north edge goes too: its top rail lies 78 nm from the signal pins on M5, which left
  # it only the 3 via stacks outside the pin span and a drop of 5.5% (VSS with 581 rows in run F6, VDD with 582
  # in F7).
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] >= [um $side] - [$box dy]} {
      odb::dbRow_destroy $row
    }
  }
  set utilization [expr {($cell_area + $macro_area) / ($side * $side)}]
  set sizing_side [expr {sqrt(($cell_area + $macro_area) / 0.53)}]
  puts [format "side %.2f um, utilization %.1f%%, side for 53%% from this netlist %.2f um" $side [expr {100 * $utilization}] $sizing_side]
} else {
  # partitions in two rows of four, with 12 um channels and 6 um margins
  set width [expr {4 * $side + 48}]
  set height [expr {2 * $side + 24}]

  # the core is drawn in to the site and row grid
  set core [list 0.432 [snap_up 0.27 $row] [expr {$width - 0.432}] [expr {$height - 0.54}]]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
  puts [format "die %.2f x %.2f um" $width $height]
}
source $platform/openRoad/make_tracks.tcl

# macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
dict for {name insts} $macros {
  dict set macros $name [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

if {$level eq "conv_part"} {
  # west edge: line buffer and tap memories, pins facing east (MY)
  set y 0.0
  foreach inst [concat [dict get $macros fakeram_256x64] [dict get $macros fakeram7_64x28]] {
    lassign [macro_size $inst] w h
    place_at $inst 0 $y MY
    set y [snap_up [expr {$y + $h + 1.0}] $grid]
  }

  # east edge: weight memory and checksum register files, pins facing west (R0)
  set y 0.0
  foreach inst [concat [dict get $macros fakeram7_64x256] [dict get $macros fakeregfile_32x46]] {
    lassign [macro_size $inst] w h
    place_at $inst [expr {$side - $w}] $y R0
    set y [snap_up [expr {$y + $h + 1.0}] $grid]
  }
} else {
  # partitions, west to east, south row u_part0..3, north row u_part4..7 mirrored to face the spine
  # Pitches are rounded down to the pin and site grid (0.432 um) and to the rows, so that no channel exceeds 12 um.
  set pitch_x [expr {floor(($side + 12.0) / 0.432) * 0.432}]
  set pitch_y [expr {floor(($side + 12.0) / $row) * $row}]
  set x0 [expr {round(($width - 3 * $pitch_x - $side) / 2 / 0.432) * 0.432}]
  set y0 [expr {round(($height - $pitch_y - $side) / 2 / $row) * $row}]
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_part$k]
    set x [expr {$x0 + ($k % 4) * $pitch_x}]
    if {$k < 4} {
      place_at $inst $x $y0 R0
    } else {
      place_at $inst $x [expr {$y0 + $pitch_y}] MX
    }
  }
}

# rows, taps and end caps
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# hold buffer rows in front of every memory pin edge, top logic only in channels and margins
if {$level eq "conv_part"} {
  # The rows between two stacked memories reach no strap, since the memories' halos cut the straps there; cells
  # placed in them read the partition's worst drop. The blockage is soft, since the end caps in those rows fail
  # the placement check under a hard one.
  foreach column [list [concat [dict get $macros fakeram_256x64] [dict get $macros fakeram7_64x28]] \
    [concat [dict get $macros fakeram7_64x256] [dict get $macros fakeregfile_32x46]]] {
    set below ""
    foreach inst $column {
      set box [$inst getBBox]
      if {$below ne ""} {
        create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [[$below getBBox] yMax]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] -soft
      }
      set below $inst
    }
  }

  # The 64x256 memory takes 264 inputs on a 46.8 um edge, and about five hold buffers each need 4.32 um of rows at half density.
  set depth 4.32
  foreach inst [concat {*}[dict values $macros]] {
    set lx [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set ux [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set ly [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set uy [ord::dbu_to_microns [[$inst getBBox] yMax]]
    if {[$inst getOrient] eq "MY"} {
      create_blockage -region [list $ux $ly [expr {$ux + $depth}] $uy] -soft
    } else {
      create_blockage -region [list [expr {$lx - $depth}] $ly $lx $uy] -soft
    }
  }
} else {
  dict for {name insts} $macros {
    foreach inst $insts {
      set box [$inst getBBox]
      create_blockage -region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }

  # A strip in front of each partition's pin edge is kept free of cells, so that the router reaches the pins that
  # face the spine; the top's logic spreads along the channels instead of piling up at the crossings.
  set strip $::env(PIN_KEEPOUT)
  foreach inst [dict get $macros conv_part] {
    set box [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
      [[$inst getBBox] yMax]] {ord::dbu_to_microns $value}]
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] eq "MX"} {
      create_blockage -region [list $x0 [expr {$y0 - $strip}] $x1 $y0]
    } else {
      create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $strip}]]
    }
  }
}

# Pins in a line along one edge, at a pitch of whole tracks. A pin is as wide as the layer's wire: the layers carry
# the rect-only rule, and a 24 nm M5 wire ending on a 32 nm pin left three rect-only faults at every partition pin
# that the top reaches (6,612 of run R10's 12,443 router violations after round 10, and the M5 bends of run F3).
proc place_pin_line {terms layer edge start pitch} {
  global block
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set size [expr {$layer in {M4 M6} ? [list 0.192 $width] : [list $width 0.192]}]
  set position $start
  foreach term $terms {
    switch $edge {
      north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
    }
    place_pin -pin_name $term -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# ports by prefix, each port in the first group that it matches
proc group_ports {groups} {
  global block
  set members [dict create]
  foreach group $groups {
    dict set members $group {}
  }
  foreach term [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    set found 0
    foreach group $groups {
      if {[string match $group $term]} {
        dict lappend members $group $term
        set found 1
        break
      }
    }
    if {!$found} {
      error "port $term belongs to no pin group"
    }
  }
  return $members
}

proc concat_groups {members groups} {
  set terms {}
  foreach group $groups {
    set terms [concat $terms [dict get $members $group]]
  }
  return $terms
}

if {$level eq "conv_part"} {
  # signal pins on the north edge, which faces the spine, with clk at the centre
  set west_groups {scan_in* feat_* rst_n cfg_*}
  set east_groups {rpl_* res_* syn_* wgt_* scan_en scan_out*}
  set members [group_ports [concat clk $west_groups $east_groups]]
  set west [concat_groups $members $west_groups]
  set east [concat_groups $members $east_groups]

  set track 0.048
  set centre [expr {0.012 + round(($side / 2 - 0.012) / $track) * $track}]
  set count [expr {max([llength $west], [llength $east])}]
  set pitch [expr {floor(($side / 2 - 2.0) / $count / $track) * $track}]
  place_pin_line clk M5 north $centre 0
  place_pin_line $west M5 north [expr {$centre - [llength $west] * $pitch}] $pitch
  place_pin_line $east M5 north [expr {$centre + $pitch}] $pitch
  puts [format "%d pins west and %d east of clk, pitch %.3f um" [llength $west] [llength $east] $pitch]
} else {
  set groups {clk rst_n axil_aresetn axil_* irq ctrl_phase feat_* wgt_* res_* scan_en scan_in* scan_out*}
  set members [group_ports $groups]
  set spine [expr {$height / 2}]

  # features and weights on the west edge and results on the east edge, centred on the spine
  set streams [concat_groups $members {feat_* wgt_*}]
  set pitch 0.768
  place_pin_line $streams M6 west [expr {$spine - [llength $streams] * $pitch / 2}] $pitch
  set results [concat_groups $members res_*]
  place_pin_line $results M6 east [expr {$spine - [llength $results] * $pitch / 2}] $pitch

  # clock, resets, AXI4-Lite and interrupt at the southwest corner
  place_pin_line {clk rst_n axil_aresetn} M6 west 2.0 0.768
  set corner [concat_groups $members {axil_* irq ctrl_phase}]
  place_pin_line $corner M5 south 2.0 0.288

  # Scan pins sit at the outer ends of the channels beside their partition, so that the shift wires run where
  # buffers can stand: scan_in on the west side, next to the partition's own scan_in pins, scan_out on the east
  # side. The outer columns use the west and east margins.
  set channel_pitch 0.432
  set gap [expr {$pitch_x - $side}]
  for {set k 0} {$k < 8} {incr k} {
    set box [[$block findInst u_part$k] getBBox]
    set south [expr {$k < 4}]
    set inputs {}
    set outputs {}
    for {set bit [expr {12 * $k}]} {$bit < 12 * $k + 12} {incr bit} {
      lappend inputs "scan_in\[$bit\]"
      lappend outputs "scan_out\[$bit\]"
    }
    set low [expr {[ord::dbu_to_microns [$box yMin]] + 24.0}]
    set high [expr {[ord::dbu_to_microns [$box yMax]] - 24.0 - 12 * 0.768}]
    set edge [expr {$south ? "south" : "north"}]
    if {$k % 4 == 0} {
      place_pin_line $inputs M6 west [expr {$south ? $low : $high}] 0.768
    } else {
      set x [expr {[ord::dbu_to_microns [$box xMin]] - $gap / 2}]
      place_pin_line $inputs M5 $edge $x $channel_pitch
    }
    if {$k % 4 == 3} {
      place_pin_line $outputs M6 east [expr {$south ? $low : $high}] 0.768
    } else {
      set x [expr {[ord::dbu_to_microns [$box xMax]] + $gap / 2 - 12 * $channel_pitch}]
      place_pin_line $outputs M5 $edge $x $channel_pitch
    }
  }

  # scan enable and the top's own chains low on the east edge, clear of the results
  set terms scan_en
  for {set bit 96} {$bit < 100} {incr bit} {
    lappend terms "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_pin_line $terms M6 east 12.0 0.768
}

write_db $out/floorplan.odb
