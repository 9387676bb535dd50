#!/usr/bin/env tclsh
# usage: tclsh flow/grade_kit.tcl OUTDIR

set out [lindex $argv 0]
set source $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/lib

# automotive grade
set max_transition_ps 150.0
set derates {
  cell_late 1.092
  cell_early 0.95
  net_late 1.05
  net_early 0.95
  macro_late 1.144
  macro_early 0.90
}

proc read_liberty_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

# cap every max_transition in the library's own time unit
proc cap_transitions {text cap_ps} {
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "no time_unit found"
  }
  set cap [expr {$unit eq "ns" ? $cap_ps / 1000.0 : $cap_ps}]
  set result ""
  set start 0
  set pattern {(max_transition\s*:\s*)([0-9.eE+-]+)}
  foreach {match prefix value} [regexp -all -inline -indices $pattern $text] {
    set number [string range $text {*}$value]
    append result [string range $text $start [expr {[lindex $value 0] - 1}]]
    append result [expr {min($number, $cap)}]
    set start [expr {[lindex $value 1] + 1}]
  }
  append result [string range $text $start end]
  return $result
}

# The clock gate's rising arc carries the condition ENA + !ENA * SE. With scan_en held at 1 the timer turned that arc
# off, so shift-mode sessions saw no clock behind any gate and repaired no hold there. Sign-off times the arc in
# every mode, so the flow's copy drops the condition.
proc drop_gate_condition {text} {
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  return $text
}

proc write_graded {path out cap_ps} {
  set name [file rootname [file tail $path]]
  if {![string match *.lib $name]} {
    set name [file tail $path]
  }
  set text [drop_gate_condition [cap_transitions [read_liberty_text $path] $cap_ps]]
  set channel [open $out/lib/$name w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
  return $out/lib/$name
}

# standard cells, RVT first
set families {
  AO 211120 gz
  INVBUF 220122 gz
  OA 211120 gz
  SIMPLE 211120 gz
  SEQ 220123 plain
}
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach {family date packing} $families {
      set file $source/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib
      if {$packing eq "gz"} {
        append file .gz
      }
      lappend libs($corner) [write_graded $file $out $max_transition_ps]
    }
  }
}

# memories have a typical view only
set macro_libs {}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256 fakeregfile_32x46} {
  lappend macro_libs [write_graded $source/$macro.lib $out $max_transition_ps]
}

# clock trunks on upper layers are a setting of the clock tree stage, not of these views
set channel [open $out/grade.tcl w]
puts $channel "set kit_max_transition_ps $max_transition_ps"
foreach {name value} $derates {
  puts $channel [list set kit_derate($name) $value]
}
foreach corner {SS TT FF} {
  puts $channel [list set kit_libs($corner) $libs($corner)]
}
puts $channel [list set kit_macro_libs $macro_libs]
close $channel
puts "graded [expr {3 * [llength $libs(SS)] + [llength $macro_libs]}] libraries into $out"
