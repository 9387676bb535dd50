source flow/load.tcl
file mkdir $out/reports
read_db $out/pdn.odb
read_timing
read_constraints
balance_partitions_ideal
set_flow_dont_use
set_flow_padding

# A fanout limit makes repair_design build a tree, not a chain, on the scan enable and the other wide nets.
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# every endpoint must be constrained before anything is placed
check_setup -verbose > $out/reports/global_place_setup.rpt
set report [open $out/reports/global_place_setup.rpt]
set block [ord::get_db_block]
set problems {}
set waived {}
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  # Partition outputs that the partition ties off (scan_out until the chains are stitched, syn_col_err at and above C)
  # have no arc in its views, so the ports and registers that they feed at the top are left untimed.
  if {$level eq "conv_top"} {
    set term [$block findBTerm $name]
    set net "NULL"
    if {$term ne "NULL"} {
      set net [$term getNet]
    } elseif {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    set driver ""
    while {$net ne "NULL"} {
      set net_driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set net_driver [$iterm getInst]
        }
      }
      if {$net_driver eq ""} {
        break
      }
      set driver [[$net_driver getMaster] getName]
      set net [expr {[string match BUF* $driver] ? [[$net_driver findITerm A] getNet] : "NULL"}]
    }
    if {$driver eq "conv_part"} {
      lappend waived $name
      continue
    }
  }
  lappend problems $line
}
close $report
if {[llength $waived]} {
  puts "[llength $waived] endpoints fed only by tied-off partition outputs are not timed: [lsort -dictionary $waived]"
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  error "check_setup found problems"
}

# one tie cell for each load, so that no constant is wired across the die
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H

# Sign-off holds scan_en low in the functional mode, so placement is driven by the functional paths alone.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/global.odb
