source flow/load.tcl
read_db $out/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Synthesis can leave a clock gate whose enable it found to be always high. Such a gate never gates, and OpenSTA passes
# no edge through a gate with an enable held high, so its flops are clocked directly and the gate is removed.
set ties {}
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set tie [driver_of [[$inst findITerm ENA] getNet]]
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    continue
  }
  if {![string match TIEHI* [[$tie getMaster] getName]]} {
    error "[$inst getName] has its enable tied low"
  }
  lappend ties [[$inst findITerm ENA] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr bypassed
}

# scan twins
# SDFH has QN only, so SI is tied to the flop's own QN until the chains are stitched.
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set instance [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm QN] connect $output
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $output
    incr flops
  } elseif {[string match ICG* $name]} {
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      if {$old ne "NULL"} {
        lappend ties $old
      }
    }
    incr gates
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}

# tie cells left without a load
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

puts "$flops flops swapped to scan twins, $gates clock gates on scan_en, $bypassed gates with an enable tied high removed"
write_db $out/scan.odb
