source flow/load.tcl
file mkdir $out/reports
read_db $out/eco.odb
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

# A second hold round on the ECO's routed database. The ECO routes every wire again, clock leaves too, so its own
# repair can leave misses behind: in run R14 a leaf of the scan clock came out 25 ps slower at FF and 14 scan paths
# missed hold by up to 13.5 ps (sign-off run F10). This round adds hold cells only, and only their nets and the nets of
# the cells that legalisation moves are routed again, so the clock wires stay as they are.
# The ECO's extraction is of eco.odb itself (flow/eco.tcl writes both from the same routed database).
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
    report_worst_slack -min >> $path
  }
  set_case_analysis 0 [get_ports scan_en]
}
file delete $reports/eco_hold_slack.rpt
report_slack $reports/eco_hold_slack.rpt "before the hold round"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach setting [split $::env(GROUTE_ADJUST) ,] {
  set_global_routing_layer_adjustment {*}[split $setting :]
}
# The round keeps 8 ps, above the 4 to 6 ps by which hold inside the partition reads worse in the flat timing. With
# the ECO's 15 ps it added 632 cells where the worst slack was already +8.9 ps (run P23), 38,152 nets lost their
# wires around them, and the router started from 16,657 violations against the kept wires.
global_route -start_incremental
foreach mode {0 1} {
  set_case_analysis $mode [get_ports scan_en]
  repair_timing -hold -hold_margin 8
}
set_case_analysis 0 [get_ports scan_en]

set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr changed
  }
}
puts "hold round: $changed cells added"
if {$changed == 0} {
  report_slack $reports/eco_hold_slack.rpt "after the hold round: nothing to repair"
  file copy -force $out/eco.odb $out/eco_hold.odb
  exit
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Each new cell keeps two sites free on either side, so that it is not pressed between the pins of its neighbours.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set_placement_padding -instances [get_cells $added] -left 2 -right 2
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
# The nets of the new and moved cells lose their wires, with those of the cells that touch them. With the signal nets
# of every cell within 2 um of them (1,089 nets for 9 cells), the router left 31 violations in the dense corners of
# the checker and the weight loader, and as many after routing every wire again (run P25); with the touching cells
# alone (88 nets) and the padding above, it routed them clean (trial P25b).
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
  }
}
set bin 5000
set grid [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set reach 0
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $grid "$bx,$by"]} continue
      foreach other [dict get $grid "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold round: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_hold_congestion.rpt
# The router can stop at pin access on a cell beside a new one whose nets it was not given (DRT-1231, run R16). The
# signal nets of that cell lose their wires too, and the router starts again, up to eight times.
proc route_once {} {
  global block reports
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    file delete $reports/eco_hold_droute.log
    if {![catch {tee -file $reports/eco_hold_droute.log [list detailed_route -output_drc $reports/eco_hold_drc.rpt \
        -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1]} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set channel [open $reports/eco_hold_droute.log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "DRT-1231 without a pin in the router's output"
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> name term
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "hold round: [$net getName] of [$inst getName] routed again after DRT-1231"
        }
      }
    }
  }
  error "the router stopped at pin access eight times"
}

# The router keeps the wires of nets that it was not given, and left 364 faults against them, 279 of them shorts
# on M2 between an old net and a new one (run R18). The signal nets named in its faults lose their wires and are
# routed again, up to three times.
route_once
for {set pass 0} {$pass < 3} {incr pass} {
  set channel [open $reports/eco_hold_drc.rpt]
  set text [read $channel]
  close $channel
  set faulty [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set faulty $name $net
    }
  }
  puts "hold round: [dict size $faulty] nets in the router's faults routed again"
  if {![dict size $faulty]} {
    break
  }
  dict for {name net} $faulty {
    odb::dbWire_destroy [$net getWire]
  }
  route_once
}

# A fault that the passes leave stops the stage, instead of reaching sign-off.
set channel [open $reports/eco_hold_drc.rpt]
set faults [regexp -all {violation type:} [read $channel]]
close $channel
if {$faults > 0} {
  error "the hold round left $faults router violations"
}
write_db $out/eco_hold.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_hold.spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $out/eco_hold.spef
  } else {
    read_spef $out/eco_hold.spef
  }
}
report_slack $reports/eco_hold_slack.rpt "after the hold round"
