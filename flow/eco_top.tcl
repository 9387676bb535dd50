source flow/load.tcl
file mkdir $out/reports
# The stage runs in three sessions: this script repairs and routes the touched nets globally (ECO_PHASE repair,
# eco_groute.odb), flow/droute_top.tcl routes them in detail without timing views (eco.odb), and this script reports
# the result (ECO_PHASE report). The detailed routing swaps each partition for its routing copy, which has no timing
# view; with timing loaded that swap crashed the session (signal 11 in sta::equivCellsArcs, run R21).
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "repair"}]
if {$phase eq "repair"} {
  file delete -force $out/eco.odb $out/eco_groute.odb
  read_db $out/route.odb
} elseif {$phase eq "report"} {
  read_db $out/eco.odb
} else {
  error "ECO_PHASE must be repair or report, not $phase"
}
read_timing SS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $out/reports

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef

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
if {$phase eq "report"} {
  report_slack $reports/eco_slack.rpt "after the ECO"
  exit
}
file delete $reports/eco_slack.rpt
report_slack $reports/eco_slack.rpt "before the ECO"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The top is patched, not routed again: a whole detailed route of the top takes hours. The global router follows
# the edits from here on, and only the nets of added, resized or moved cells lose their wires.
foreach setting [split $::env(GROUTE_ADJUST) ,] {
  set_global_routing_layer_adjustment {*}[split $setting :]
}
global_route -start_incremental

# slew first with scan_en free, then setup and hold in the functional mode at SS; the shift mode and FF keep the
# hold repair of their own sessions after global routing. Detailed routing of the congested channel crossings
# lengthened the spine's paths: setup went from -98.7 ps after global routing to -278.7 ps (run R21).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "ECO: $changed cells added or resized"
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

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets of added, resized or moved cells routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# the detailed routing of the touched nets follows in a session without timing views
write_db $out/eco_groute.odb
