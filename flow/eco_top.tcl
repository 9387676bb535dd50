source flow/load.tcl
file mkdir $out/reports
read_db $out/route.odb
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

# parasitics of route.odb from flow/spef.tcl
read_spef $out/route.spef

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

if {!$::env(ECO_REPAIR)} {
  file copy -force $out/route.odb $out/eco.odb
  exit
}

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

# Only the nets without wires keep their guides. The detailed router routes every net that has a guide again, over
# the wires that the routed ones keep: runs R21e and R21f assigned 354,547 wires to tracks, a whole routing, and
# had over a million violations within the first round. With the guides of routed nets cleared it routes the
# rest alone (run R21g).
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  }
}

# the partitions under top M6 blockages, as in the detailed routing stage (DRT-0073)
if {[[ord::get_db] findMaster conv_part_route] eq "NULL"} {
  read_lef $out/conv_part_route.lef
}

# The routing copy gets the partition's timing under its own name. Without a timing view the swap below crashed the
# session in the timer (signal 11 in sta::equivCellsArcs, run R21).
set channel [open $::env(PART_VIEWS)/conv_part_SS.lib]
set text [read $channel]
close $channel
foreach {from to} {{library (conv_part_SS)} {library (conv_part_route_SS)} {cell ("conv_part")} {cell ("conv_part_route")}} {
  if {[string first $from $text] < 0} {
    error "the partition's timing view has no '$from'"
  }
  set text [string map [list $from $to] $text]
}
set channel [open $out/conv_part_route_SS.lib w]
puts -nonewline $channel $text
close $channel
read_liberty $out/conv_part_route_SS.lib
set partition [[ord::get_db] findMaster conv_part]
set route_copy [[ord::get_db] findMaster conv_part_route]
set m6 [$tech findLayer M6]
set blockages {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    $inst swapMaster $route_copy
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $route_copy} {
    $inst swapMaster $partition
  }
}
write_db $out/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_slack $reports/eco_slack.rpt "after the ECO"
