source flow/load.tcl
file mkdir $out/reports
set round $::env(ECO_ROUND)
set corner $::env(ECO_CORNER)
read_db $out/$::env(ECO_FROM).odb
read_timing $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# The parasitics of the nets that the repair makes are estimated from placement, those of every other net are read
# from the extraction. Without the estimate the new nets had none, and the repair took them for ideal wires.
estimate_parasitics -placement
read_spef $out/$::env(ECO_FROM).spef
set block [ord::get_db_block]
set reports $out/reports
set log $reports/eco_route_$round.rpt

# A routed repair round of the top, one corner in a session of its own: with two corners loaded the divided control
# clock takes the other corner's latency, and hold repair chases misses that no single corner has (see the Makefile).
# The round reads the extraction of its input database (flow/spef.tcl), repairs the slew limit and setup (at SS) and
# hold in the functional mode, and routes only the nets of new, resized and moved cells and of the cells beside them.
# The wires of the routed top come out longer and more resistive than the global router's estimate: place12961/A
# read 133.9 ps at global route and 218.4 ps after routing (run L4), so the slew limit is repaired here on the
# extracted wires. Hold on the merge store's scan paths moved by 12 ps between two detailed routes of one placement
# (L3 and L4), so it too is repaired on the routed database.
proc summary {title} {
  global log
  set channel [open $log a]
  puts $channel "== $title"
  close $channel
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max >> $log
  report_worst_slack -min >> $log
  report_tns >> $log
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance >> $log
  set_case_analysis 0 [get_ports scan_en]
}
file delete $log
summary "$round at $corner, before"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {$::env(ECO_SLEW)} {
  # electrical with scan_en free, so that the scan enable's tree is repaired too
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
if {$::env(ECO_SETUP)} {
  # Setup by upsizing and threshold-voltage swaps only. With its full sequence, repair_timing stopped with a
  # segmentation fault in its buffer removal (UnbufferMove) on L4's routed top; sizing alone took the res_tready
  # paths from -36.2 ps to -7.1 ps on L5 in the flow's timing.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -sequence sizeup,vt_swap
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "ECO $round: $changed cells added or resized"
if {$changed == 0} {
  summary "$round at $corner: nothing to repair"
  write_db $out/$::env(ECO_TO).odb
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

# nets of new, resized and moved cells, and the signal nets of every cell within 2 um of them, since the router
# stops at pin access (DRT-1231) on a cell beside a new one whose nets keep their wires (runs R16, R18 and E6)
set touched [dict create]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set bin 5000
set grid [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set reach 2000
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
puts "ECO $round: [llength $moved] cells added or moved, [dict size $touched] nets routed again"
# The global router routes only the nets without wires and keeps the guides of the others, which the database holds
# from the routing stage. Its incremental mode took over 25 minutes on one thread for the same nets (run E7), and
# about 95 minutes in run E6; a plain run took under a minute for them (E8).
foreach setting [split $::env(GROUTE_ADJUST) ,] {
  set_global_routing_layer_adjustment {*}[split $setting :]
}
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports/eco_route_${round}_congestion.rpt

# The router can stop at pin access on a cell whose nets it was not given (DRT-1231): it computes access points only
# for the pins of the nets that it routes, and its repair can rip up a kept net beside them (u_dist.ready_reg/SI in
# the second round of run E8). The signal nets of that cell lose their wires too, and the router starts again. After
# two such stops every wire is taken off and the top is routed again whole, from new global routes, as the routing
# stage does; no full routing of this top has met DRT-1231.
proc route_once {} {
  global block reports round
  set droute_log $reports/eco_route_${round}_droute.log
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    file delete $droute_log
    if {![catch {tee -file $droute_log [list detailed_route -output_drc $reports/eco_route_${round}_drc.rpt \
        -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1]} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set channel [open $droute_log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "DRT-1231 without a pin in the router's output"
    }
    if {$attempt == 1} {
      set count 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      puts "ECO $round: DRT-1231 twice; the wires of all $count routed nets are taken off, and the top is routed whole"
      global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion \
        -congestion_report_file $reports/eco_route_${round}_congestion_whole.rpt
      continue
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
          puts "ECO $round: [$net getName] of [$inst getName] routed again after DRT-1231"
        }
      }
    }
  }
  error "the router stopped at pin access on the whole top too"
}

# The router keeps the wires of nets that it was not given and can leave faults against them (run R18 at the
# partition). The signal nets named in its faults lose their wires and are routed again, up to three times.
route_once
for {set pass 0} {$pass < 3} {incr pass} {
  set channel [open $reports/eco_route_${round}_drc.rpt]
  set text [read $channel]
  close $channel
  set faulty [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set faulty $name $net
    }
  }
  puts "ECO $round: [dict size $faulty] nets in the router's faults routed again"
  if {![dict size $faulty]} {
    break
  }
  dict for {name net} $faulty {
    odb::dbWire_destroy [$net getWire]
  }
  route_once
}
write_db $out/$::env(ECO_TO).odb
