source flow/load.tcl
file mkdir $out/reports
read_db $out/stitch.odb
read_timing
read_constraints
balance_partitions_ideal
set_flow_dont_use
set_flow_padding

# A fanout limit makes repair_design build a tree, not a chain, on the scan enable and the other wide nets.
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# The clock net is left to the tree builder, or electrical repair strings buffers along it from the pin.
[[$block findBTerm clk] getNet] setDoNotTouch 1

# Port buffers and electrical repair. The functional constraints hold scan_en at 0, and both commands pass over
# an input under case analysis, which left its 14,476 loads on the port in run F2.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# again, since legalization moves the buffers that the first pass placed
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# setup repair
# Sign-off holds scan_en low in the functional mode, so the repair works on the functional paths alone.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# reports at SS with derates and uncertainty, as sign-off sees the functional mode
estimate_parasitics -placement
set reports $out/reports
report_worst_slack -max > $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/place_setup_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > $reports/place_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_setup_check.rpt

# and with scan_en free at its 455 ps budget
unset_case_analysis [get_ports scan_en]
set summary [open $reports/place_slack.rpt a]
puts $summary "with scan_en free:"
close $summary
report_worst_slack -max >> $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_checks -path_delay max -through [get_ports scan_en] -format full -fields {fanout} > $reports/place_scan_enable.rpt

# cell mix and utilization
set counts [dict create R 0 L 0 SL 0]
set flops 0
set gates 0
set total 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $reports/place_cells.rpt w]
puts $summary "cells $total (taps left out), scan flops $flops, clock gates $gates"
puts $summary [format "cell area %.1f um2 (taps in), macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $summary [format "utilization %.1f%% with macros, %.1f%% of the area left by macros" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
dict for {vt count} $counts {
  puts $summary [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary

write_picture_boxes $reports/place_boxes.txt
write_db $out/place.odb
