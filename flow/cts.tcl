source flow/load.tcl
file mkdir $out/reports
read_db $out/place.odb
read_timing [split $::env(REPAIR_CORNERS) ,]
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

# The tree builder finds no physical view for the dummy loads that it would add once two corners are loaded, so
# it adds none.
set tree_flags {-root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets -dont_use_dummy_load}

if {$level eq "conv_top"} {
  source flow/cts_top.tcl
} else {
  clock_tree_synthesis {*}$tree_flags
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
