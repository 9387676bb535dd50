# The top's placement is also driven by routability: timing alone piled the merge and checker where the vertical
# channels cross the spine (runs P6 and P9). The command is wrapped, so that the partition's own placement script
# stays as it is.
#
# The result port's skid register is held in the spine 40 um from the result pins while the rest is placed, and
# legalized afterwards. Its next state joins res_tready with the merge's pop. Placed with the merge, 170 um from
# the pins, it drew that logic away from them: res_tready reached res_tvalid_reg over about 380 ps of wire and
# buffers, 64.2 ps late after global routing (run R23), and shorter port budgets before the tree did not move it
# (run P19).
rename global_placement flow_global_placement
proc global_placement {args} {
  set block [ord::get_db_block]
  set skid [$block findInst u_merge.skid_valid_reg]
  set pin [$block findBTerm res_tvalid]
  if {$skid eq "NULL" || $pin eq "NULL"} {
    error "no u_merge.skid_valid_reg or res_tvalid port"
  }
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "conv_part"} {
      lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  set edges [lsort -integer -unique $edges]
  set x [expr {[[$pin getBBox] xMin] - [ord::microns_to_dbu 40.0]}]
  set y [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]
  $skid setLocation $x $y
  $skid setPlacementStatus FIRM
  flow_global_placement -routability_driven {*}$args
  $skid setPlacementStatus PLACED
  puts [format "u_merge.skid_valid_reg held at (%.2f, %.2f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
source flow/global_place.tcl
