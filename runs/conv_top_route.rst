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

Run R10
-------

Run R10 is ``make views-top`` on R9's partition views with the tree and
placement of runs P7 to P10 (commits 68521e6 and 42a5b16): taps of at most
40 um a side fed from the column buffers through the channels, soft
blockages over the margins outside the partitions' pin edges, and
routability-driven placement. At the tree stage the branches came to 548 to
601 ps after balancing and setup was met (+1.2 ps).

Global routing read 8,856 overflow (M2 3,939, M4 1,331, M6 1,632, M3
1,586). None of it now lies over a partition. Most of it lies where the
west vertical channel crosses the spine (x = 150 to 250 um: about 5,700)
and at the east crossing (about 1,640), where the placement picture shows
the top's flops packed into the vertical channels above and below the
spine. After repair, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - R10
   * - setup WNS, TNS (func)
     - -81.2 ps (u_dist.pw_shift_q[0] to a merge FIFO), -1,406 ps
   * - hold, func SS
     - -166.8 ps, axil_aresetn into ctrl_pin_rst_n_reg
   * - hold, func FF
     - -91.1 ps (1,960 hold buffers in its session)
   * - hold, shift SS and FF
     - +10.3 ps, +9.9 ps

The pin register's clock reaches it at 757 ps against the control clock's
mean of about 525 ps: the feed to its tap runs from column 0 west along the
spine and down the west margin, and its first leg, on column 0's net with
36 loads, took 173 ps. The detailed router was started with this overflow,
so that the new structure's routed figures could be read; it stood at
54,965 violations after its first round and 13,569 after its ninth.
