# Census of the top's signal nets across the spine: for each vertical cut every 10 um, the nets whose pins lie on
# both sides of it, and at the cuts in CLASS_CUTS the same nets by the register, port or partition pin that drives
# them through any chain of buffers and inverters. Reads CUTS_DB and writes CUTS_REPORT; changes nothing.
read_db $::env(CUTS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set class_cuts [split [expr {[info exists ::env(CLASS_CUTS)] ? $::env(CLASS_CUTS) : "140,300,420"}] ,]
set die [$block getDieArea]
set cuts {}
for {set x 10} {$x < [ord::dbu_to_microns [$die xMax]]} {incr x 10} { lappend cuts $x }

# the root driver behind buffers and inverters, named by its group
proc root_class {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return "port [regsub {\[.*} [$bterm getName] {}]" }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "conv_part"} { return "partition output [regsub {\[.*} [[$driver getMTerm] getName] {}]" }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input ""
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
      if {$input eq "" || $input eq "NULL"} { return "tie" }
      set net $input
      continue
    }
    set name [$inst getName]
    if {[string match _* $name]} { return "unnamed gate" }
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub {_reg$} $name {} name
    if {[regexp {^part_(feat|wgt|rpl|cfg)} $name -> bus]} { return "broadcast register part_$bus" }
    if {[regexp {^(u_[a-z]+)} $name -> unit]} { return "$unit register" }
    return "top register $name"
  }
  return "chain over 64 cells"
}

foreach cut $cuts { set count($cut) 0 }
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs [expr {double($x) / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  }
  if {[llength $xs] < 2} continue
  set lo [tcl::mathfunc::min {*}$xs]
  set hi [tcl::mathfunc::max {*}$xs]
  foreach cut $cuts {
    if {$lo < $cut && $hi > $cut} { incr count($cut) }
  }
  foreach cut $class_cuts {
    if {$lo < $cut && $hi > $cut} {
      set class [root_class $net]
      incr by($cut,$class)
      set classes($class) 1
    }
  }
}
set report [open $::env(CUTS_REPORT) w]
puts $report "signal nets with pins on both sides of each vertical cut, [$block getName], [file tail $::env(CUTS_DB)]"
puts $report "cut_x_um nets"
foreach cut $cuts { puts $report [format "%8d %5d" $cut $count($cut)] }
puts $report ""
puts $report "by root driver through buffers and inverters"
puts $report [format "%-48s %s" class [join [lmap cut $class_cuts {format "x=%-5s" $cut}] " "]]
foreach class [lsort [array names classes]] {
  puts $report [format "%-48s %s" $class [join [lmap cut $class_cuts {format "%7d" [expr {[info exists by($cut,$class)] ? $by($cut,$class) : 0}]}] " "]]
}
puts $report [format "%-48s %s" total [join [lmap cut $class_cuts {format "%7d" $count($cut)}] " "]]
close $report
