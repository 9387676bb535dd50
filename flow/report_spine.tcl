source flow/load.tcl
# The top's clock spine, stage by stage, on a routed database and an extraction at one corner: for each trunk,
# spine, return, feed, tap and delay cell its cell, its loads and the span of the net that it drives (half the
# perimeter of the pins' box), its input slew, its delay from input to output (latest rising arrival) and its output slew. The specification's
# budget table of the top's clock tree is read from this report.
#   SPINE_DB    routed database (default $OUT/final.odb)
#   SPINE_SPEF  extraction of it (default $OUT/final.spef)
#   CORNER      SS, TT or FF (default SS); MODE func or shift (default func)
#   SPINE_REPORT  output file
set db [expr {[info exists ::env(SPINE_DB)] ? $::env(SPINE_DB) : "$out/final.odb"}]
set spef [expr {[info exists ::env(SPINE_SPEF)] ? $::env(SPINE_SPEF) : "$out/final.spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
foreach file [list $db $spef] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
read_db $db
read_timing $corner
read_spef $spef
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

proc ps {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no timing figure where one was expected"
  }
  return [format %.1f $value]
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clkbuf_(trunk|spine|return|feed|tap|delay)} $name]} {
    continue
  }
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set net [[$inst findITerm Y] getNet]
  # the span of the net's pins, half the perimeter of their box
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set in_arrival [get_property $input arrival_max_rise]
  set out_arrival [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
  lappend rows [list $out_arrival [format "%-34s %-22s %3d %7.1f %6s %6s %6s %7s" $name \
    [[$inst getMaster] getName] $loads $length [ps [get_property $input slew_max]] \
    [ps [expr {$out_arrival - max($in_arrival, [get_property $input arrival_max_fall])}]] \
    [ps [get_property $output slew_max]] [ps $out_arrival]]]
}
if {![llength $rows]} {
  error "no spine cell found"
}
set channel [open $::env(SPINE_REPORT) w]
puts $channel "conv_top clock spine at $corner, $mode mode: $db with $spef"
puts $channel [format "%-34s %-22s %3s %7s %6s %6s %6s %7s" cell master lds span_um slewin delay slewout arrival]
foreach row [lsort -real -index 0 $rows] {
  puts $channel [lindex $row 1]
}
close $channel
puts "[llength $rows] spine cells written to $::env(SPINE_REPORT)"
