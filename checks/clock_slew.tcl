source [file join [file dirname [info script]] flat_design.tcl]
set level [setting LEVEL conv_top]
set out [setting OUT build/signoff/$level]
set part_views [setting PART_VIEWS build/conv_part/views]
set sdc [setting CONSTRAINTS constraints]/$level.$mode.sdc

# The timer holds a pin to a clock's clock-path limit only while that clock is ideal, and judges a propagated clock's
# pins against the data limit, so every pin on a clock net is held to the SDC's clock-path limit here.
set limit {}
set channel [open [readable $sdc] r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
}
close $channel
if {$limit eq ""} {
  error "$sdc sets no clock-path transition limit"
}

read_libraries
if {$level eq "conv_top"} {
  read_liberty [readable $part_views/conv_part_$corner.lib]
}
read_verilog [readable $out/layout/final.v]
link_design $level
read_spef [readable $out/parasitics/$corner.spef]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $out/parasitics/$corner.spef

# every pin of the clock network, the top ports' among them
set over {}
set checked 0
set worst 0.0
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::find_pin [get_full_name $port]]
}
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "no slew at clock pin [get_full_name $pin]"
  }
  incr checked
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {!$checked} {
  error "no pin found on a clock net of $level"
}

set over [lsort -real -decreasing -index 1 $over]
foreach item [lrange $over 0 19] {
  puts [format "  %s %.1f ps" {*}$item]
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "clock_slew %s %s %s pins %d over %d worst_ps %.1f limit_ps %s %s" \
  $level $mode $corner $checked [llength $over] $worst $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
