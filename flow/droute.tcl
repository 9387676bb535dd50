source flow/load.tcl
file mkdir $out/reports
read_db $out/groute.odb
set reports $out/reports
if {![grt::have_routes]} {
  error "groute.odb holds no global routes"
}

# The router stops after a set number of rounds, since the last violations are left to the finishing stage's report.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc $reports/droute_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(DROUTE_ITERATIONS) \
  -verbose 1

write_db $out/route.odb
