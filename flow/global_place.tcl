source flow/load.tcl
file mkdir $out/reports
read_db $out/pdn.odb
read_timing
read_constraints
balance_partitions_ideal
set_flow_dont_use
set_flow_padding

# A fanout limit makes repair_design build a tree, not a chain, on the scan enable and the other wide nets.
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# every endpoint must be constrained before anything is placed
check_setup -verbose > $out/reports/global_place_setup.rpt
set report [open $out/reports/global_place_setup.rpt]
set problems {}
foreach line [split [read $report] "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems $line
  }
}
close $report
if {[llength $problems]} {
  puts [join $problems "\n"]
  error "check_setup found problems"
}

# one tie cell for each load, so that no constant is wired across the die
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H

# Sign-off holds scan_en low in the functional mode, so placement is driven by the functional paths alone.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/global.odb
