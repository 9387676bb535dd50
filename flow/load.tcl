set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(KIT)/grade.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

set memories {fakeram_256x64 fakeram7_64x28 fakeram7_64x256 fakeregfile_32x46}

proc read_physical {} {
  global platform memories level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  if {$level eq "conv_top"} {
    read_lef $::env(PART_VIEWS)/conv_part.lef
  }
}

# standard cells first, so that the session takes their units (ps, fF); with several corners each gets its own
# views, and the memories' typical view serves every corner
proc read_timing {{corners SS}} {
  global kit_libs kit_macro_libs level
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set flags [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
      read_liberty {*}$flags $lib
    }
    if {$level eq "conv_top"} {
      read_liberty {*}$flags $::env(PART_VIEWS)/conv_part_$corner.lib
    }
  }
}

# a constraint that matches nothing stops the flow
proc read_constraints {{mode func}} {
  global level platform
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename $command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [flow_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc constraints/$level.$mode.sdc} message]
  foreach command $commands {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$failed} {
    error $message
  }
  source $platform/setRC.tcl

  # the platform gives M8 and M9 no resistance, which stops any drop analysis of the top's mesh
  if {$level eq "conv_top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
  }
}

# placement padding in sites on both sides of every cell, a setting of each level
proc set_flow_padding {} {
  if {$::env(PLACE_PADDING) > 0} {
    set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
  }
}

# cells that the flow never adds
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*}
}

# boxes for the layout picture, by kind of cell
proc write_picture_boxes {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  set die [$block getDieArea]
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set kind buffer
    } elseif {[string match TAPCELL* $name]} {
      continue
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $channel
}

# The partition's own clock insertion, the mean of the shortest and longest clock tree paths of its SS view, in ps.
proc partition_insertion {} {
  set channel [open $::env(PART_VIEWS)/conv_part_SS.lib]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "the partition view has no $kind clock tree path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Before the tree is built, the partitions' clock pins are taken early by their insertion, as the tree will
# clock them, so that the ideal clock reaches their flops when it reaches the top's.
proc balance_partitions_ideal {} {
  global level
  if {$level eq "conv_top"} {
    set_clock_latency [expr {-[partition_insertion]}] [get_pins u_part*/clk]
  }
}
