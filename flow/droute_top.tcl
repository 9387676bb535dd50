source flow/load.tcl
file mkdir $out/reports
# DROUTE_FROM and DROUTE_TO name the databases: the routing stage goes from groute to route, the ECO stage from
# eco_groute (incremental global routes of the nets it touched) to eco; the report names follow DROUTE_TO.
set from [expr {[info exists ::env(DROUTE_FROM)] ? $::env(DROUTE_FROM) : "groute"}]
set to [expr {[info exists ::env(DROUTE_TO)] ? $::env(DROUTE_TO) : "route"}]
read_db $out/$from.odb
set reports $out/reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![grt::have_routes]} {
  error "$from.odb holds no global routes"
}

# The detailed router finds no access point for the first M5 pin of a block whose own abstract blocks M6 over its
# pins (DRT-0073), while a routing blockage of the top over the same area leaves every pin accessible. The
# partitions are therefore routed as a copy of their abstract without the M6 blockage, under top blockages on M6
# over each of them, and take their own abstract back afterwards.
set channel [open $::env(PART_VIEWS)/conv_part.lef]
set text [read $channel]
close $channel
set side [format %g $::env(PART_SIDE)]
set whole "    LAYER M6 ;\n     RECT  0 0 $side $side ;\n"
if {[string first $whole $text] < 0} {
  error "the partition's abstract has no whole M6 blockage"
}
set text [string map [list $whole "" "MACRO conv_part\n" "MACRO conv_part_route\n" "END conv_part\n" "END conv_part_route\n" \
  "FOREIGN conv_part " "FOREIGN conv_part_route "] $text]
set channel [open $out/conv_part_route.lef w]
puts -nonewline $channel $text
close $channel
read_lef $out/conv_part_route.lef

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
puts "[llength $blockages] partitions routed under M6 blockages"

# The router stops after a set number of rounds, since the last violations are left to the finishing stage's report.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc $reports/[expr {$to eq "route" ? "droute" : $to}]_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(DROUTE_ITERATIONS) \
  -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $route_copy} {
    $inst swapMaster $partition
  }
}

write_db $out/$to.odb
