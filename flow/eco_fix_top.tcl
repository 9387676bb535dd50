source flow/load.tcl
file mkdir $out/reports $out/eco_fix
# The top's last ECO, on the routed repair's database (eco_route.odb), in sessions of one corner each (ECO_STEP):
#
#   swaps_ss  at SS, the cells of the data paths that miss setup by less than ECO_FIX_SETUP (ps) are listed for their
#             SLVT twins, which have the same footprint and pins, so that no wire moves;
#   swaps_ff  at FF, the twins are taken and every path that they bring under ECO_FIX_HOLD (ps) of hold slack, and
#             did not miss it before, gets its cells back;
#   holds_func, holds_shift
#             at FF with the twins, in each mode, the endpoints under ECO_FIX_HOLD (ps) of hold slack are listed;
#   plan_ss   at SS with the twins, the paths that still miss setup list their hold buffers with their delays, the
#             pins over ECO_FIX_SLEW (ps) of slew are listed, and each endpoint under the hold target gets a chain of
#             hold buffers at its pin: of ECO_FIX_HOLD_FAST and ECO_FIX_HOLD_SLOW, the cheapest mix in setup at SS
#             that reaches the target at FF and keeps ECO_FIX_SETUP_FLOOR (ps) of setup slack, or, where none does,
#             the mix that gives the most hold within it;
#   plan_ff   at FF with the twins, hold buffers are taken off those paths, the slowest at SS first, for as long as
#             the hold slack through each stays at ECO_FIX_HOLD or more;
#   apply     at SS: the twins, the buffers taken off, the hold buffers, a buffer halfway to each slew violator, and
#             the wires of the nets in ECO_FIX_NETS; the nets of new, removed and moved cells and of the cells beside
#             them are routed again;
#   report    on the extraction of the result, at the corner and in the mode given.
#
# Why (sign-off run F32 on run T15): the input ports' paths carry the hold buffers of the flow's FF rounds, which met
# hold at FF with 25 to 50 ps to spare while setup at SS missed by up to 102 ps. Each session reads the extraction
# before the constraints, as sign-off does, because the port budgets take the register nearest the mean clock arrival
# when the constraints are read: read ahead of the extraction, the reference was another register, and the same
# paths read 21 ps less hold at FF and 11 ps more setup at SS than in sign-off (dbg session on F32's layout). An RVT
# BUFx2 on these paths costs about 33 ps at SS and 13.5 ps at FF, its SLVT twin about 21 and 10, so the twins win
# about 3.3 ps of setup at SS for each ps of hold at FF and are taken first; taking off a buffer wins 2.1 to 2.6.
# The hold buffers (run T20): the paths that were under the hold target before the twins keep their twins, since
# the routed repair left them there; on T20 the first round's twins took the input ports' paths from -0.9 ps of
# FF hold (core_pin_rst_n_reg +4.2 ps) to -18.1 ps, with 60 ps of setup slack at SS left on them. On T20's chains
# an SLVT BUFx2 gave about 9.3 ps at FF for 21 ps at SS and an RVT BUFx2 12.5 ps for 33 ps, 2.1 to 2.6 ps of setup
# for each ps of hold against 3.3 for giving back a twin, so the hold is taken back with buffers, within the setup
# slack that the twins made.
# The slew violators of F32 were long wires (net13626: 5.8 kohm and 32 fF after routing, 116 um between its pins),
# which the routed repair's estimate took for shorter ones.

set step $::env(ECO_STEP)
set from $::env(ECO_FROM)
set dir $out/eco_fix
set setup_target $::env(ECO_FIX_SETUP)
set hold_target $::env(ECO_FIX_HOLD)
# the two hold buffers, each CELL:GAIN:COST, the hold that it gives at FF and the setup that it costs at SS (ps)
foreach {kind setting} {fast ECO_FIX_HOLD_FAST slow ECO_FIX_HOLD_SLOW} {
  if {![info exists ::env($setting)] || [llength [split $::env($setting) :]] != 3} {
    error "$setting must be CELL:GAIN:COST"
  }
  lassign [split $::env($setting) :] ${kind}_cell ${kind}_gain ${kind}_cost
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell_of {name} {
  set cell [get_cells -quiet [escaped $name]]
  if {$cell eq ""} {
    error "no cell $name in the timing network"
  }
  return $cell
}

proc read_list {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not $lines ""]
}

proc write_list {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# The data part of each path in a report_checks text: {endpoint slack {{instance master delay} ...}}. The data part
# starts at the launch (input external delay or the clock network delay) and ends at the data arrival; registers,
# clock gates, memories and partitions are left out.
proc parse_paths {text} {
  set paths {}
  set cells {}
  set inside 0
  set endpoint ""
  foreach line [split $text "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      set cells {}
      set inside 0
      continue
    }
    if {[regexp {input external delay|clock network delay} $line] && !$inside && ![llength $cells]} {
      set inside 1
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set inside 2
      continue
    }
    if {$inside == 1 && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/([^/\s]+)\s+\((\S+)\)$} $line -> delay time inst pin master]} {
      if {![regexp {^(SDF|DFF|ICG|fakeram|fakeregfile|conv_part)} $master] && ![string match clkbuf* $inst]} {
        lappend cells [list $inst $master $delay]
      }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend paths [list $endpoint $slack $cells]
      set cells {}
      set inside 0
    }
  }
  return $paths
}

proc report_text {args} {
  set path [file join $::dir report.tmp]
  report_checks {*}$args > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  return $text
}

# {pin slack} of each endpoint that find_timing_paths returns for ARGS, the pin by its full name and the slack in ps;
# the path ends are read before any other report, which frees them
proc endpoint_pins {args} {
  set lines {}
  foreach path_end [find_timing_paths {*}$args] {
    lappend lines [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $lines
}

proc twin_of {master} {
  if {[regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    return $twin
  }
  return ""
}

proc apply_swaps {path} {
  set count 0
  foreach line [read_list $path] {
    lassign $line name twin master
    replace_cell [cell_of $name] [get_lib_cells $twin]
    incr count
  }
  return $count
}

# The router's loop of the routed repair (flow/eco_route_top.tcl), kept here so that its stage stays as it is: a stop
# at pin access (DRT-1231) takes the wires off the named cell's nets and routes again; after two stops the top is
# routed whole from new global routes.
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

# one corner, the extraction first and then the constraints, as sign-off reads them
proc load_corner {corner mode spef} {
  global out from
  read_db $out/$from.odb
  read_timing $corner
  set_flow_dont_use
  if {$spef} {
    read_spef $out/$from.spef
  }
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  set ::block [ord::get_db_block]
}

switch $step {
  swaps_ss {
    load_corner SS func 1
    set paths [parse_paths [report_text -path_delay max -slack_max $setup_target -group_path_count 100000 \
      -endpoint_path_count 1]]
    set twins [dict create]
    foreach path $paths {
      foreach cell [lindex $path 2] {
        lassign $cell inst master
        set twin [twin_of $master]
        if {$twin ne ""} {
          dict set twins $inst [list $twin $master]
        }
      }
    }
    set lines {}
    dict for {inst pair} $twins {
      lappend lines [list $inst {*}$pair]
    }
    write_list $dir/swaps_ss.txt $lines
    puts "ECO fix: [llength $paths] endpoints under $setup_target ps of setup slack at SS, [dict size $twins] cells with an SLVT twin"
  }

  swaps_ff {
    load_corner FF func 1
    # endpoints that were under the hold target before the twins are not chased here
    set before [dict create]
    foreach path [parse_paths [report_text -path_delay min -slack_max $hold_target -group_path_count 100000 \
        -endpoint_path_count 1]] {
      dict set before [lindex $path 0] 1
    }
    set swaps [dict create]
    foreach line [read_list $dir/swaps_ss.txt] {
      lassign $line name twin master
      replace_cell [cell_of $name] [get_lib_cells $twin]
      dict set swaps $name [list $twin $master]
    }
    # one twin a path and round is given back, the last on the path first, until each path holds again
    for {set round 0} {$round < 60} {incr round} {
      set undone 0
      foreach path [parse_paths [report_text -path_delay min -slack_max $hold_target -group_path_count 100000 \
          -endpoint_path_count 1]] {
        if {[dict exists $before [lindex $path 0]]} continue
        foreach cell [lreverse [lindex $path 2]] {
          set name [lindex $cell 0]
          if {[dict exists $swaps $name]} {
            replace_cell [cell_of $name] [get_lib_cells [lindex [dict get $swaps $name] 1]]
            dict unset swaps $name
            incr undone
            break
          }
        }
      }
      puts "ECO fix: hold round $round at FF, $undone twins given back"
      if {!$undone} break
    }
    set lines {}
    dict for {name pair} $swaps {
      lappend lines [list $name {*}$pair]
    }
    write_list $dir/swaps.txt $lines
    puts "ECO fix: [dict size $swaps] twins kept"
  }

  plan_ss {
    load_corner SS func 1
    apply_swaps $dir/swaps.txt
    set lines {}
    foreach path [parse_paths [report_text -path_delay max -slack_max $setup_target -group_path_count 100000 \
        -endpoint_path_count 1]] {
      lassign $path endpoint slack cells
      set buffers {}
      foreach cell $cells {
        lassign $cell inst master delay
        if {[string match hold* $inst] && [string match BUF* $master]} {
          lappend buffers [list $inst $delay]
        }
      }
      lappend lines [list $endpoint $slack $buffers]
    }
    write_list $dir/setup_ss.txt $lines
    puts "ECO fix: [llength $lines] endpoints still under $setup_target ps of setup slack at SS with the twins"

    # pins over the slew target, with scan_en free as in sign-off's electrical check
    unset_case_analysis [get_ports scan_en]
    set_max_transition $::env(ECO_FIX_SLEW) [current_design]
    set path $dir/slew.rpt
    report_check_types -max_slew -violators > $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    set seen [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      # a partition's bus pin is found by its plain name, a flattened cell's pin by its escaped one
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [escaped $name]]
      }
      if {$pin eq ""} {
        error "slew violator $name is not a pin"
      }
      # a driver's own pin is mended by the buffer ahead of its loads
      if {[get_property $pin direction] ne "input"} continue
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "slew violator $name: its net has [llength $driver] drivers"
      }
      set dbnet [sta::sta_to_db_net $net]
      if {[$dbnet getSigType] ne "SIGNAL"} continue
      set dbinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      lappend lines [list [$dbnet getName] [$dbinst getName] [get_full_name $pin] $slew]
    }
    write_list $dir/slew.txt $lines
    puts "ECO fix: [llength $lines] pins over $::env(ECO_FIX_SLEW) ps of slew at SS"

    # hold buffers for the endpoints under the hold target at FF in either mode, within the setup slack at SS
    # back to the functional mode's case, which the slew report above took off
    set_case_analysis 0 [get_ports scan_en]
    set holds [dict create]
    foreach mode {func shift} {
      foreach line [read_list $dir/holds_$mode.txt] {
        lassign $line endpoint slack
        if {![dict exists $holds $endpoint] || $slack < [dict get $holds $endpoint]} {
          dict set holds $endpoint $slack
        }
      }
    }
    set lines {}
    set short {}
    set count 0
    dict for {endpoint hold} $holds {
      set pin [get_pins -quiet $endpoint]
      if {$pin eq ""} {
        set pin [get_pins -quiet [escaped $endpoint]]
      }
      # an output port gets no hold buffer here; it is listed as short
      if {$pin eq ""} {
        lappend short "$endpoint: hold $hold ps at FF, not a cell pin, no hold buffer"
        continue
      }
      # setup in the functional mode, or, for a pin that only the shift mode times, with scan_en left free
      set setup ""
      foreach free {0 1} {
        if {$free} {
          unset_case_analysis [get_ports scan_en]
        }
        foreach row [split [report_text -path_delay max -to $pin -format full] "\n"] {
          if {[regexp {^\s*(-?[0-9.]+)\s+slack} $row -> setup]} break
        }
        if {$free} {
          set_case_analysis 0 [get_ports scan_en]
        }
        if {$setup ne ""} break
      }
      if {$setup eq ""} {
        error "no setup path to $endpoint at SS"
      }
      # the cheapest mix of fast and slow hold buffers that reaches the target within the setup room, or else the
      # mix that gives the most hold within it
      set need [expr {$hold_target - $hold}]
      set room [expr {$setup - $::env(ECO_FIX_SETUP_FLOOR)}]
      set best ""
      for {set fast 0} {$fast <= 6} {incr fast} {
        for {set slow 0} {$slow <= 6} {incr slow} {
          set gain [expr {$fast * $fast_gain + $slow * $slow_gain}]
          set cost [expr {$fast * $fast_cost + $slow * $slow_cost}]
          if {$cost > $room} {
            continue
          }
          set reach [expr {$gain >= $need}]
          if {$best eq ""} {
            set best [list $fast $slow $gain $cost $reach]
            continue
          }
          lassign $best - - best_gain best_cost best_reach
          if {($reach && !$best_reach) || ($reach && $best_reach && $cost < $best_cost) ||
              (!$reach && !$best_reach && $gain > $best_gain)} {
            set best [list $fast $slow $gain $cost $reach]
          }
        }
      }
      if {$best eq ""} {
        set best [list 0 0 0 0 0]
      }
      lassign $best fast slow gain cost reach
      if {!$reach} {
        lappend short "$endpoint: hold $hold ps at FF, setup $setup ps at SS, $fast fast and $slow slow hold buffers\
          give [format %.1f $gain] of [format %.1f $need] ps"
      }
      if {$fast + $slow} {
        lappend lines [list $endpoint $fast $slow $hold $setup]
        incr count [expr {$fast + $slow}]
      }
    }
    write_list $dir/holdbuf.txt $lines
    write_list $dir/holdbuf_short.txt $short
    puts "ECO fix: [dict size $holds] endpoints under $hold_target ps of hold at FF, $count hold buffers on\
      [llength $lines] of them, [llength $short] short of the target"
  }

  holds_func - holds_shift {
    set mode [string range $step 6 end]
    load_corner FF $mode 1
    apply_swaps $dir/swaps.txt
    set lines [endpoint_pins -path_delay min -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1]
    write_list $dir/holds_$mode.txt $lines
    puts "ECO fix: [llength $lines] endpoints under $hold_target ps of hold at FF in $mode mode with the twins"
  }

  plan_ff {
    load_corner FF func 1
    apply_swaps $dir/swaps.txt
    set removals [dict create]
    set lines {}
    foreach line [read_list $dir/setup_ss.txt] {
      lassign $line endpoint slack buffers
      if {![llength $buffers]} {
        lappend lines "$endpoint: setup $slack ps at SS, no hold buffer on its path"
        continue
      }
      # the slowest at SS first
      set buffers [lsort -real -decreasing -index 1 $buffers]
      set lost 0.0
      set taken {}
      foreach buffer $buffers {
        if {$slack >= $setup_target} break
        lassign $buffer inst delay_ss
        if {[dict exists $removals $inst]} {
          set slack [expr {$slack + $delay_ss}]
          continue
        }
        set pin [get_pins [escaped $inst]/Y]
        set text [report_text -path_delay min -through $pin -format full]
        set delay_ff ""
        set hold ""
        foreach row [split $text "\n"] {
          if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/Y\s+\(} $row -> delay name] && $name eq $inst} {
            set delay_ff $delay
          }
          if {[regexp {^\s*(-?[0-9.]+)\s+slack} $row -> hold]} break
        }
        if {$delay_ff eq "" || $hold eq ""} {
          error "no hold path through $inst at FF"
        }
        if {$hold - $lost - $delay_ff < $hold_target} continue
        dict set removals $inst 1
        set lost [expr {$lost + $delay_ff}]
        set slack [expr {$slack + $delay_ss}]
        lappend taken "$inst ($delay_ss ps at SS, $delay_ff at FF, hold through it $hold)"
      }
      lappend lines "$endpoint: setup [format %.1f $slack] ps at SS expected, [llength $taken] buffers taken off: [join $taken {, }]"
    }
    write_list $dir/plan.txt $lines
    write_list $dir/removals.txt [dict keys $removals]
    puts "ECO fix: [dict size $removals] hold buffers to be taken off"
  }

  apply {
    set round fix$::env(ECO_FIX_ROUND)
    set new_cells {}
    load_corner SS func 1
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set swapped [dict create]
    foreach line [read_list $dir/swaps.txt] {
      lassign $line name twin master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name to swap"
      }
      $inst swapMaster [[ord::get_db] findMaster $twin]
      dict set swapped $name [list $twin [$inst getLocation]]
    }

    # nets that lose their wires: those of the buffers taken off, of the slew violators and of ECO_FIX_NETS
    # by name, since taking a buffer off deletes one of its two nets
    set touched [dict create]
    proc touch {net} {
      upvar #0 touched touched
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
    set names [read_list $dir/removals.txt]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no buffer $name to take off"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
    if {[llength $names]} {
      remove_buffers {*}[lmap name $names { cell_of $name }]
      foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
          error "buffer $name is still there"
        }
      }
    }

    # the hold buffers, a chain in front of each endpoint's pin, placed at the pin
    set held 0
    foreach line [read_list $dir/holdbuf.txt] {
      lassign $line endpoint fast slow
      set pin [get_pins -quiet $endpoint]
      if {$pin eq ""} {
        set pin [get_pins [escaped $endpoint]]
      }
      set sink [sta::sta_to_db_pin $pin]
      if {[llength $sink] != 1 || [lindex $sink 0] eq "NULL"} {
        error "hold endpoint $endpoint is not a cell pin"
      }
      set box [[lindex $sink 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      touch [[lindex $sink 0] getNet]
      foreach master [concat [lrepeat $fast $fast_cell] [lrepeat $slow $slow_cell]] {
        insert_buffer -buffer_cell [get_lib_cells $master] -load_pins $pin -location [list $x $y] \
          -buffer_name holdfix${round}_$held -net_name holdfix${round}_net$held
        incr held
      }
    }

    # A buffer halfway between the driver and the slew violators of a net. Violators of one net within ECO_FIX_SPAN um
    # of each other share one buffer, halfway to their centre; otherwise each gets its own (ECO_FIX_SPAN = 0).
    set violators [dict create]
    foreach line [read_list $dir/slew.txt] {
      lassign $line netname drivername pinname slew
      set net [$block findNet $netname]
      set driver [$block findInst $drivername]
      if {$net eq "NULL" || $driver eq "NULL"} {
        error "slew violator $pinname: no net $netname or driver $drivername"
      }
      set pin [get_pins -quiet $pinname]
      if {$pin eq ""} {
        set pin [get_pins [escaped $pinname]]
      }
      set sink [sta::sta_to_db_pin $pin]
      if {[llength $sink] != 1 || [lindex $sink 0] eq "NULL"} {
        error "slew violator $pinname is not a cell pin"
      }
      set box [[lindex $sink 0] getBBox]
      dict lappend violators [list $netname $drivername] [list $pin [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set span $::env(ECO_FIX_SPAN)
    set added 0
    dict for {key sinks} $violators {
      lassign $key netname drivername
      set dbox [[$block findInst $drivername] getBBox]
      set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2000.0}]
      set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2000.0}]
      set xs [lmap sink $sinks { lindex $sink 1 }]
      set ys [lmap sink $sinks { lindex $sink 2 }]
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span} {
        set groups [list $sinks]
      } else {
        set groups [lmap sink $sinks { list $sink }]
      }
      touch [$block findNet $netname]
      foreach group $groups {
        set x [expr {([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] + $dx) / 2}]
        set y [expr {([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group] + $dy) / 2}]
        insert_buffer -buffer_cell [get_lib_cells $::env(ECO_FIX_BUFFER)] -load_pins [lmap sink $group { lindex $sink 0 }] \
          -location [list $x $y] -buffer_name slew${round}_$added -net_name slew${round}_net$added
        incr added
      }
    }
    foreach name [split $::env(ECO_FIX_NETS) ,] {
      if {$name eq ""} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name in ECO_FIX_NETS"
      }
      touch $net
    }
    puts "ECO fix: [dict size $swapped] twins, [llength $names] buffers taken off, $held hold buffers and $added slew\
      buffers added"

    # new cells keep ECO_FIX_PADDING sites free on each side, so that the router reaches the pins beside them;
    # insert_buffer may add a number to the name that it is given, so they are found by name against the start
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend new_cells [$inst getName]
      }
    }
    if {$::env(ECO_FIX_PADDING) > 0 && [llength $new_cells]} {
      set_placement_padding -instances [lmap name $new_cells { cell_of $name }] -left $::env(ECO_FIX_PADDING) \
        -right $::env(ECO_FIX_PADDING)
    }
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement

    # nets of new and moved cells and of every cell within ECO_FIX_REACH um of them (2 um in the routed repair)
    set moved {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$location eq [$inst getLocation] && ($master eq [[$inst getMaster] getName] || [dict exists $swapped $name])} {
          continue
        }
      }
      lappend moved $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
    set bin 5000
    set grid [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    }
    set reach [expr {round($::env(ECO_FIX_REACH) * 1000)}]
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
              touch [$iterm getNet]
            }
          }
        }
      }
    }
    set count 0
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "ECO fix: [llength $moved] cells added or moved, $count nets routed again"
    foreach setting [split $::env(GROUTE_ADJUST) ,] {
      set_global_routing_layer_adjustment {*}[split $setting :]
    }
    global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion \
      -congestion_report_file $out/reports/eco_fix_congestion.rpt
    set reports $out/reports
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
      puts "ECO fix: [dict size $faulty] nets in the router's faults routed again"
      if {![dict size $faulty]} break
      dict for {name net} $faulty {
        odb::dbWire_destroy [$net getWire]
      }
      route_once
    }
    set channel [open $reports/eco_route_${round}_drc.rpt]
    set text [read $channel]
    close $channel
    set left [llength [regexp -all -inline {violation type:} $text]]
    if {$left} {
      error "ECO fix: the router left $left violations ($reports/eco_route_${round}_drc.rpt)"
    }
    write_db $out/$::env(ECO_TO).odb
  }

  report {
    set corner $::env(ECO_CORNER)
    set mode $::env(ECO_MODE)
    load_corner $corner $mode 1
    set log $out/reports/eco_fix.rpt
    set channel [open $log a]
    puts $channel "== $corner, $mode mode"
    close $channel
    report_worst_slack -max >> $log
    report_worst_slack -min >> $log
    report_tns >> $log
    if {$corner eq "SS" && $mode eq "func"} {
      unset_case_analysis [get_ports scan_en]
      report_check_types -max_slew -max_capacitance >> $log
    }
  }

  default {
    error "unknown ECO_STEP $step"
  }
}
