source flow/load.tcl
read_db $out/floorplan.odb
set block [ord::get_db_block]

# The margins outside a partition's pin edge are kept free of logic, except at the southwest corner beside the
# register port's pins. Logic placed there reached the spine straight across a partition, where the global router
# finds no track (about 13 nets of the register block, 3,400 to 4,400 overflow in runs P7 to P9).
set corner_x 0.0
foreach term [$block getBTerms] {
  if {[regexp {^(axil_|irq|ctrl_phase)} [$term getName]]} {
    set box [$term getBBox]
    set corner_x [expr {max($corner_x, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set corner_x [expr {$corner_x + 6.0}]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "conv_part"} {
    continue
  }
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
    [[$inst getBBox] yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    create_blockage -region [list $x0 $y1 $x1 $die_top] -soft
  } else {
    create_blockage -region [list [expr {max($x0, $corner_x)}] 0 $x1 $y0] -soft
  }
}
puts [format "margins kept free of logic outside the partitions, register corner to x = %.2f um" $corner_x]

write_db $out/floorplan.odb
