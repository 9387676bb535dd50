source flow/load.tcl
set corner $::env(CORNER)
set views $out/views
file mkdir $views
read_db $out/place.odb
read_timing $corner

# The views are written without the port drivers, because write_timing_model counts the clock port's driver into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_timing_model -library_name conv_part_$corner -cell_name conv_part $views/conv_part_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/conv_part.lef
}
