conv_part routed
================

Run R1 took conv_part from synthesis through scan stitching, placement,
clock tree, global and detailed routing, filler, GDS and the routed timing
views. Placement, clock tree and global routing ran by make with eight
threads. Detailed routing, finishing, GDS and views ran the same scripts by
hand on the global-route database, with twelve routing threads, because
later commits had changed top-level code paths in the shared scripts. Those
paths do nothing at the partition, but make would have started the
partition again from the floorplan.

.. image:: conv_part_route.png

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold func / shift (ps)
     - other
   * - placement (estimated)
     - +0.11
     - 0
     - +6.9
     - 69,442 cells, 55.0%, 14,476 scan flops, 296 clock gates
   * - clock tree (estimated)
     - -0.04
     - -0.05
     - +9.6 / +14.0
     - 9 memory clock pins on buffers of their own
   * - global route (estimated)
     - +0.10
     - 0
     - +8.0 / +14.0
     - no overflow, 27% of resources, 518,719 um
   * - detailed route, extracted
     - +84.8
     - 0
     - -33.3 / not reported
     - 917 router violations after 20 rounds

All figures are at SS with the derates of the constraints and scan_en at 0,
and rest on typical-only SRAM views, so they are estimates. The last row is
the flow's own report on parasitics from its extraction (final_slack.rpt).
Sign-off's run F1 gives the judged figures.

Scan
----

The 14,476 scan flops are stitched into 12 chains of 1,206 or 1,207 flops,
each down the west half and up the east half of its own strip. The shift
simulation passed 12 of 12 chains on the placed netlist (run S3).

Clock tree
----------

The tree builder kept the ungated flops and the 296 clock gates in two
trees and delayed the flops' tree by five buffers (about 120 ps) to match
the gated subtrees. Register arrival at placement parasitics spread from
305 to 389 ps, with most registers between 340 and 360 ps. Two trials on a
copy of the placed database did not help. Halving the delay buffers
(-delay_buffer_derate 0.5) built the same tree. Without insertion delay
(-no_insertion_delay) the 3,051 ungated flops arrived at about 245 ps and
the gated ones at 320 to 400 ps, so the skew grew. The routed view gives
156 to 260 ps from the clock pin at SS (shortest and longest clock tree
path), within the partition's share of 250 ps for the longest path only
after routing.

Hanging the memory clock pins directly on the nearest leaf put 59 fF on a
BUFx8 leaf, with 108 ps of slew and 437 ps of latency at a register file.
Each memory now has its own buffer driven from the leaf's input net.

In the first global route the double-width rule sat on all 831 clock nets
that drive no register. The router could not keep it on a congested share
of them (GRT-0273, the rule dropped net by net) and took 559 s. Limiting the
rule to clock nets that span more than 25 um took 221 s with no overflow.

Routing
-------

Violations fell from 18,201 after the first round to 1,053 after 16 and
then only by about 4% a round, so the router now stops after 20 rounds. Of
the 917 violations left, 909 are rect-only faults on M5 and 8 are metal
spacing. The rect-only rule of M5 forbids the shapes that the double-width
clock rule makes where a wide M5 wire meets a via or a jog, so the rule
should stay on M6 in the partition. This is not yet changed or rerun.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (MB)
   * - placement
     - 126
     - 914
   * - clock tree
     - 217
     - 1,380
   * - global route and repair
     - 221
     - 1,843
   * - detailed route, 12 threads
     - 3,169
     - 13,584

R3: the partition rebuilt by make signoff
-----------------------------------------

Run R3 is the partition's part of the `make signoff` run from a clean
checkout (run F2 is its sign-off run). Against R1 the flow keeps the
double-width clock rule off M5, repairs hold after the tree and at global
route with SS and FF loaded, and gives the memories M5 straps of their own
at 1.08 um. Stages ran by make with eight threads, detailed routing with
ten. The picture above is R3's routed partition.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - other
   * - placement (estimated)
     - +0.11
     - 0
     - +6.9
     - 68,236 cells, 54.7%, 14,476 scan flops, 296 clock gates
   * - clock tree (estimated, SS and FF)
     - -1.6
     - -2.0
     - -10.5 / +10.0 with scan_en high
     - 8,310 hold buffers, 135 clock nets on the M6 rule
   * - global route (estimated, SS and FF)
     - 0.0
     - 0
     - +8.0
     - no overflow
   * - detailed route
     - +75.0 (flow's extraction, SS)
     - 0
     - -31.6 (SS, flow's extraction)
     - 0 router violations after 8 rounds, 41 minutes
   * - sign-off F2
     - +13 SS, +240 TT, +289 FF
     - 0
     - -0.6 SS, -0.5 TT, -4.2 FF
     - 84,152 cells, 61.4%, 67.3 mW, drop 1.18%

The router's count fell from 20,141 to 0 in eight rounds, where R1 ended
at 917 after twenty, so keeping the double-width rule off M5 removed the
rect-only faults. On M6 the rule leaves 11 width faults where a
double-width wire turns vertical (M6.W.3), which the router does not see.
Hold with SS and FF in one session left 8 endpoints short by at most
4.2 ps at FF, against 3,695 short by up to 45 ps in F1. The memories' own
straps took the drop from 2.7% to 1.18%; the worst point is now the
memory clock buffer beside the east register files.

The flow's finishing report reads -31.6 ps of hold at a port register,
from an input timed at the mean clock arrival to a register whose clock
comes 65 ps later. Sign-off's port budgets follow the built tree, and it
reads no such miss, so the report is the flow's own and is not used.

Not right in R3: scan_en drives its 14,476 SE pins with no buffer tree
(479 ns of slew in F2). The functional constraints hold scan_en at 0 by
case analysis, and buffer_ports and repair_design pass over an input under
case analysis, so the placement stage built no tree. R1 was placed before
that case analysis was added. Shift timing in F2 rests on that net too.
Sign-off reads the partition's mean clock arrival as 324 ps at SS from the
clock port, with its driving cell; the SS view, written without the
driver, gives clock tree paths of 153 to 258 ps (R1: 156 to 260 ps).

R5: scan enable tree, arrays kept as flops, hold margin 15 ps
-------------------------------------------------------------

Run R5 rebuilt conv_part from synthesis by ``make signoff-part`` in a
working build, with commit eb01b98: the case analysis on scan_en lifted
around port buffering and electrical repair at placement and global route,
register arrays mapped with ``memory -nowiden -nordff`` before synthesis,
and hold repaired with 15 ps of margin in place of 8.

.. list-table::
   :header-rows: 1

   * - stage
     - R5
     - R3
   * - synthesis
     - 64,440 cells
     - 65,526 cells
   * - placement
     - WNS +0.33 ps, no slew or capacitance violation (scan_en buffered)
     - 
   * - global route
     - 3,466 hold buffers, 32 minutes (hold repair about 30)
     - 161 hold buffers, 16 minutes
   * - detailed route
     - 0 violations, 23 minutes
     - 0 violations, 41 minutes
   * - sign-off (F4)
     - 86,126 cells, 61.9%
     - 84,152 cells, 61.4%

Its sign-off run is F4 (runs/signoff.rst). The top has not been rebuilt on
R5's views.

Runs R6 and R7
--------------

Run R6 rebuilt conv_part by ``make views-part`` in a working build at
commit f7ac84a with the clock tree of trial T10c, the side of 158.76 um,
hold repaired at the tree and global-route stages with 10 ps of margin,
and the new ECO stage. Its synthesis was an earlier form of the script
that keeps every RTL register. Run R7 rebuilt it in a clean checkout with
the final synthesis script and the side of 156.87 um. Its checkout was
moved forward between stages (commits e0d5711 to 8d85359) as later
commits changed only stages that had not yet run: its tree stage left hold
to global routing, which repaired the slew limit once more after hold, and
its ECO stage wrote the database from the router's output with the slew
and hold margins.

.. list-table::
   :header-rows: 1

   * - stage
     - R6
     - R7
   * - synthesis
     - 69,263 cells
     - 66,218 cells, 11,788 um2
   * - tree stage
     - 717 gates (421 clones); registers 220 to 278 ps at SS, estimated;
       4,530 hold buffers
     - 717 gates; WNS +0.25 ps
   * - global route
     - 840 hold buffers, 11 minutes; WNS +0.05, hold +10.0 ps
     - 4,401 hold buffers, 33 minutes; WNS +0.17, hold +10.0 ps
   * - detailed route
     - 0 violations, 27 minutes
     - 0 violations, 23 minutes
   * - ECO, before
     - WNS +12.7, hold -2.4 ps, 247 slew pins over (the gates' enables)
     - WNS +14.6, hold -4.0 ps, 23 slew pins over, worst 170.3 ps
   * - ECO, after (routed again)
     - 97 cells added or resized; WNS +8.3, hold -0.6 ps; 0 violations,
       28 minutes
     - 311 cells added or resized; WNS +17.2, hold -3.2 ps (scan_en low),
       +2.7 ps (high), 7 slew pins up to 152.7 ps; 0 violations, 30 minutes
   * - view insertion at SS (shortest, longest clock tree path)
     - 164.8, 236.8 ps (SPEF not read, see V1)
     - 160.3, 228.0 ps

The ECO stage's own figures come from one extraction read for SS and FF.
In R6 the hold buffers ahead of the cloned gates' enables drove every
clone, and the slew limit was missed at 342 pins after global routing;
global routing now repairs the slew once more after hold repair (R7 has
it: 23 pins over before its ECO). R6's ECO wrote its database after an extraction, which dropped the
router's patches; sign-off run F5 found the result (below).

R7 after routing (flops dark blue, logic light blue, buffers green, clock
gates red, memories dark red, blockages outlined in yellow):

.. image:: conv_part_r7.png

Sign-off run F5 (R6)
~~~~~~~~~~~~~~~~~~~~

``signoff run`` on R6, working build, 19 checks pass. Figures against F4:

.. list-table::
   :header-rows: 1

   * - figure
     - F5 (R6)
     - F4 (R5)
   * - mean clock arrival at the port registers, SS
     - 208.4 ps
     - 324.2 ps
   * - clock skew
     - 58.5 ps
     - 84.3 ps
   * - port skew
     - 24.7 ps
     - 28.7 ps
   * - clock slew at TT
     - 125.9 ps on 82 pins (fail)
     - 52.7 ps
   * - setup at SS, hold at FF
     - +8.2 ps, -1.7 ps (2 endpoints)
     - +16 ps, -7.4 ps
   * - slew pins over 150 ps at SS
     - 36, worst 159 ps
     - 3, worst 155.3 ps
   * - static drop
     - 1.046% (VSS, at clkbuf_memory_0)
     - 1.093%
   * - rtl
     - registers, outputs and memory inputs match; only the stale pending
       row fails
     - 710 registers, 200 memory inputs
   * - routing, DRC, LVS
     - 27,771 router markers, 17,086 DRC markers (V1.M2.EN.2 16,089,
       M3.S.6 895, M2.S.6 97), 10 wires missing from the GDS
     - 0, 22 M6.W.3, clean

::

   fail slew/func/TT: 125.93 ps (at most 60), u_check.weight_even[0][7]_reg/CLK; 82 of 14541 pins over
   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS
   fail hold/func/FF: -0.00172 ns (at least 0), wgt_data[47] to u_wload.wgt_data[47]_reg/D; 2 of 30356 endpoints miss

The routing, DRC and LVS faults come from the ECO database written after an
extraction, which drops the router's patches; the stage now writes it from
the router's output. No M6.W.3 marker remains with the trunk rule at the
layer's own width. The clock slew comes from clock gates whose 20
registers spread up to 93 um (133 of 717 gates over 40 um half-perimeter);
groups are now held to 20 um a side as well (commit of run R8, not yet
routed). The structure check fails because this synthesis kept the
constant syn_col_err[15:12] flops, which the final script ties off.

Run V1 read the views of run R3 back against the sign-off run's SPEF. The
views flow extracted the wires but never read them into the timer, so every
net of the views was unannotated: the partition view gave clock tree paths
of 153.2 to 257.6 ps, against 216.1 to 321.3 ps with the sign-off SPEF. The
views now read their own SPEF before the timing model is written; R7's views
are the first so written (SS: 160.3 to 228.0 ps), R6's were not.

Run P23: the second hold round
------------------------------

Run P23 is ``make views-part`` at 1fe62b8 in an empty build folder, the
same partition as U2 (the balanced tree and the mem_tap straps), to find
why U2's second hold round left router faults. It repeats U2 exactly up to
that round. Before the ECO setup read +14.94 ps and hold -3.05 ps; the ECO
repaired hold with 15 ps of margin and routed every wire again, which left
hold at +8.92 ps (FF, scan_en 0) and +10.21 ps (scan_en 1). The second
round then repaired to its own 15 ps:

.. code-block:: text

   hold round: 632 cells added
   hold round: 38152 nets routed again
   [INFO DRT-0199]   Number of violations = 16657.

Every signal net of a cell within 2 um of a new cell loses its wires, so
632 cells spread over the partition took 38,152 nets, nearly half of
them, and the router began against the wires that it kept. U2 ended this
way with 635 faults. The round now keeps 8 ps of margin (commit 2e76b2e),
above the 4 to 6 ps by which hold inside a partition reads worse in the
flat timing, so it acts on real misses only. P23's round was stopped and
run again with 8 ps: 0 cells, and the partition went on to its views
unchanged. Its finishing stage reads setup +0.03 ps and hold +32.3 ps at
SS on its own extraction; the ECO's own report after its routing read
-50.1 ps (TNS -271.5 ps), and the difference was not traced. P23 is the RTL before 6a6b855 and
was used only for the top's trial T14; it was not signed off.

Run P24 is ``make views-part`` of the present partition (the RTL of
6a6b855 and the flow of 2e76b2e) in an empty build folder. After routing
it read setup +12.76 ps and hold -1.86 ps, and after the ECO (4,623 cells
added or resized) +7.61 ps and -2.81 ps. Its second hold round added 9
cells and took the wires of 1,089 nets; the router stopped once at pin
access (DRT-1231 on u_check.pending[40][22]_reg), routed again to 31
violations, and its repair pass was running when this record was written,
so P24 has no views or sign-off yet.

Run P25: the partition of sign-off run F32
------------------------------------------

Run P25 is the partition's part of ``make signoff`` (run F32) in an empty
build folder, the RTL of 6a6b855. Up to the ECO it repeats P24 to the
hundredth of a picosecond: routed with 0 violations, setup +12.76 ps and
hold -1.86 ps, and +7.61 ps and -2.81 ps after the ECO (4,623 cells). On
this machine the stages took 52 s (synthesis), 340 s (global placement),
225 s (tree), 678 s (global routing), 817 s (detailed routing) and
1,068 s (ECO).

The second hold round of commit cce4fcd added the same 9 hold buffers and
took the wires of 1,089 nets, those of every cell within 2 um of them. The
router stopped once at pin access (DRT-1231 on
u_check.pending[40][22]_reg/SI), then stalled at 31 violations from its
seventh round on: 3 shorts, 9 end-of-line keep-outs, 7 metal spacings, one
cut spacing and 10 rechecks, all in the dense corner of the checker (x 102
to 135 um, y 130 to 156 um) and among the weight loader's tap buffers (x 57
to 61 um, y 35 to 37 um), each within a few um of a new buffer. Three
repair passes on the 18 nets named in the faults left 31, and so did a
full reroute from fresh guides (17,096 violations in its first round, 31
from its seventh), so the stage stopped with an error. Three trials from
the ECO's database:

.. list-table::
   :header-rows: 1

   * - trial
     - padding of the new cells
     - nets routed again
     - threads
     - result
   * - P25a
     - one site a side (the same places)
     - 1,089 (2 um)
     - 10
     - DRT-1231 at the same pin; stopped
   * - P25c
     - two sites a side
     - 1,090 (2 um)
     - 5
     - DRT-1231 at the same pin; stopped
   * - P25b
     - two sites a side
     - 88 (the cells that touch them)
     - 10
     - 148, 3, 0 violations; hold +8.01 ps in both modes

The stage now keeps P25b's settings, and any violation that it leaves stops
it. Run again by make, it repeated P25b (0 violations, 611 s). The
finishing stage read setup +7.39 ps and hold +27.76 ps on its own
extraction. The layout after the finishing stage, drawn by flow/picture.py
from the stage's cell boxes (light blue: logic, green: buffers and
inverters, dark blue: flops, red: clock gates, dark red: memories):

.. image:: conv_part_p25.png

Sign-off of P25 is in runs/signoff.rst (run F32).
