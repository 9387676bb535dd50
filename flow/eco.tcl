source flow/load.tcl
file mkdir $out/reports
read_db $out/route.odb
set corners [split $::env(REPAIR_CORNERS) ,]
read_timing $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $out/reports

# parasitics of the routed wires, one extraction read for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $out/eco.spef
  } else {
    read_spef $out/eco.spef
  }
}

proc report_slack {path title} {
  set channel [open $path a]
  puts $channel $title
  close $channel
  foreach mode {0 1} {
    set_case_analysis $mode [get_ports scan_en]
    set channel [open $path a]
    puts $channel "scan_en $mode:"
    close $channel
    report_worst_slack -max >> $path
    report_worst_slack -min >> $path
    report_tns >> $path
  }
  set_case_analysis 0 [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators >> $path
}
file delete $reports/eco_slack.rpt
report_slack $reports/eco_slack.rpt "before the ECO"

# The placement and masters before the edits, so that only new and resized cells are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold is repaired on the extracted wires at every corner in both modes, and the slew limit before it, since a
# resized driver changes the hold paths behind it. Both keep a margin, because the block is routed again after the
# edits: with 4 ps of hold margin and none on slew, run F5 read 2 hold misses of 1.7 ps and 36 slew pins up to
# 159 ps, with 8 ps and 10% run F6 read 8 misses of up to 5.1 ps at FF and 10 pins up to 152.7 ps, and with 15 ps
# and 20% run F7 read no hold miss and one pin at 151.5 ps, an input buffer's 100 um wire.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 15
# the top's shift mode is left to its own sessions after global routing (flow/hold.tcl)
if {$level ne "conv_top"} {
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 15
}
set_case_analysis 0 [get_ports scan_en]

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "ECO: $changed cells added or resized"
# The database is written from the router's output, never after an extraction, which drops the router's patches
# (10 wires and vias missing from the GDS in sign-off run F5).
if {$changed == 0} {
  report_slack $reports/eco_slack.rpt "after the ECO: nothing to repair"
  file copy -force $out/route.odb $out/eco.odb
  exit
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every signal wire is destroyed and the block routed again from fresh guides. The router's incremental mode on
# this database, with only the touched nets unrouted, left broken connections on nets that it was not given
# (DRT-0206, trial on run R5's database).
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach setting [split $::env(GROUTE_ADJUST) ,] {
  set_global_routing_layer_adjustment {*}[split $setting :]
}
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1
write_db $out/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $out/eco.spef
  } else {
    read_spef $out/eco.spef
  }
}
report_slack $reports/eco_slack.rpt "after the ECO"
