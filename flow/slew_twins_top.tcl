# The top's slew violators include the partitions' bus pins (u_part5/wgt_data[21]). OpenSTA finds those by their
# plain name only, while the flattened names that flow/slew_twins.tcl looks up need their brackets escaped, so the
# lookup falls back to the plain name (run F17 stopped at the first such pin). The list is then written with the
# database names that the finishing stage looks up.
rename get_pins flow_top_get_pins
proc get_pins {args} {
  set found [flow_top_get_pins {*}$args]
  if {![llength $found] && [llength $args] == 2 && [lindex $args 0] eq "-quiet"} {
    set found [flow_top_get_pins -quiet [string map {\\[ [ \\] ]} [lindex $args 1]]]
  }
  return $found
}
source flow/slew_twins.tcl

# slew drivers are listed by their timing names, setup cells by their database names; the finishing stage looks
# them up in the database, where a flattened name keeps its brackets escaped
set channel [open $out/slew_twins.txt]
set entries [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $out/slew_twins.txt w]
foreach line $entries {
  if {$line eq ""} {
    continue
  }
  lassign $line name twin
  if {[$block findInst $name] eq "NULL"} {
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $escaped] eq "NULL"} {
      error "no instance $name for its SLVT twin"
    }
    set name $escaped
  }
  puts $channel [list $name $twin]
}
close $channel
