# The top's placement is also driven by routability: timing alone piled the merge and checker where the vertical
# channels cross the spine (runs P6 and P9). The command is wrapped, so that the partition's own placement script
# stays as it is.
rename global_placement flow_global_placement
proc global_placement {args} {
  flow_global_placement -routability_driven {*}$args
}
source flow/global_place.tcl
