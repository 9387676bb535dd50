conv_top routed
===============

Run R2 took conv_top from synthesis with the tap slot change through
floorplan, scan, power grid, global placement, stitching, placement, clock
tree and global routing by make with eight threads, on R1's routed
partition views (insertion 156 to 260 ps at SS).

.. image:: conv_top_cts.png

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold func / shift (ps)
     - other
   * - placement (estimated)
     - +0.65
     - 0
     - -420 before the tree
     - 24,766 cells, 5,759 scan flops, 69 clock gates, 0.3% SLVT
   * - clock tree (estimated)
     - -51.9
     - -359
     - -200 / -599
     - 3,272 and 706 hold buffers
   * - global route
     - -341 before repair
     - -35,504
     -
     - 42,578 overflow, 18% of resources

The clock tree balanced the three branches in four rounds::

   round 0: top core registers 680.7 ps, partition registers 714.4 ps, control registers 478.1 ps
   round 3: top core registers 697.5 ps, partition registers 693.8 ps, control registers 701.4 ps

The top's core registers spread from 582 to 854 ps, 272 ps, because the tree
builder's own tree runs along thin channels across the whole die. The
partition's routed view lowered the balance point from the trials' 785 ps
(T4) to about 700 ps, still over 600 ps.

Global routing kept the double-width rule only on the trunk and spine (11
nets). With the rule on every clock net over 25 um, the router dropped it
in rounds of five iterations, net by net, and had not finished after 30
minutes. The overflow lies on M2 to M4 in the spine channel and the
channels beside the corner logic, where the top's cells, the hold buffers
and the broadcast nets meet, and the router now leaves it to detailed
routing after five rounds. Setup repair on global-route parasitics went
from -341 ps to -212 ps and stopped (RSZ-0062), with 17 endpoints left at a
clock gate's enable in the channels::

   final |     194 |     688 |       61 |      0 |    18 |    -0.0% | -212.371 |   -19316.4 |     -692.8 |     17 | clone_1__32685_/ENA

Hold repair then found 722 endpoints, the worst at -218 ps on the control
reset register, and was still running when this record was written.
Detailed routing, GDS and the top's sign-off run have not happened.

R4: the top built by make signoff
---------------------------------

Run R4 is the top's part of the `make signoff` run from a clean checkout,
on R3's views, with the tap tree of flow/cts_top.tcl and global-route
derating of 0.3 on M2 and 0.1 above. The first detailed route stopped at
pin access (DRT-0073, no access point for u_part0/cfg_inj_bit[0]); with
flow/droute_top.tcl (commit 4a016ee) the route ran in the same checkout.

.. image:: conv_top_route.png

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - other
   * - placement (estimated)
     - +0.54
     - 0
     - -420 before the tree
     - 24,709 cells
   * - clock tree (estimated)
     - -51.2
     - -664
     - -102 / -527 with scan_en high
     - branches 674 to 696 ps, 1,329 and 776 hold buffers
   * - global route (estimated)
     - -132
     - -227
     - -99
     - 8,719 overflow (R2: 42,578)
   * - detailed route, flow's extraction at SS
     - -98
     - -209
     - -487
     - 8,841 router violations after 13 rounds, 173 minutes

The router's count fell from 43,073 to 8,841 and was still falling by
about 300 a round. Sign-off run F3 started at the end of this record and
had not finished; its first reports list router and cut faults around the
east column's spine (for example Cut_Short on V2 at 491.9, 172.1 um).
Not checked here: the top's GDS beyond its streaming, its views, flat
timing, insertion and the routed top's shift simulation.
