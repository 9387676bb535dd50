Sign-off runs
=============

Run F2 is the partition's sign-off run within ``make signoff`` from a clean
checkout, on R3's layout, whole, in 35 minutes at ``-j 4``. Run F1 is
``signoff run signoff/conv_part.toml -j 3`` on R1's routed partition,
whole, in 41 minutes. Run F1b repeats lock, structure, slack,
clocks, electrical, sdc, exceptions and constrained after the functional
SDC began to hold scan_en at 0 by case analysis.

conv_part, F2
-------------

::

   SIGNOFF FAIL conv_part (not signed off): 19 passed; failed: gatesim, routing; open: rtl, ir, drc, slack,
   clocks, electrical, record

gatesim (24 of 24 cases) and routing (0 router violations) failed only
through their pending rows, which had nothing left under them and are
removed. The open items, each in signoff/pending with its figure:

.. list-table::
   :header-rows: 1

   * - check
     - F2
     - F1
   * - slack
     - setup +13 ps SS, +240 TT, +289 FF; hold -0.6 ps SS and TT, -4.2 ps FF (8 endpoints)
     - hold -6.3 SS, -26.7 TT, -45.4 FF (3,695 endpoints at FF)
   * - ir
     - 1.18% VDD, 1.10% VSS
     - 2.71% VSS, 2.68% VDD
   * - drc
     - 11 M6.W.3
     - 156 M5 bends, 80 M5 widths
   * - clocks
     - clock pin slew 88 ps at TT on 9 pins; port skew 27.5 ps
     - 94 ps on 7 pins
   * - electrical
     - 14,774 pins over the slew limit, the scan enable net without a tree
     - 180 SE pins
   * - rtl
     - 547 registers and 212 memory inputs unmatched
     - the same

conv_part, F1
-------------

::

   SIGNOFF FAIL conv_part (not signed off): 9 passed; failed: equiv, crossings, placement, macros, grid,
   antenna, power, lvs, corners, parasitics; open: gatesim, rtl, structure, routing, ir, drc, slack, clocks,
   electrical, record

The ten checks under "failed" failed only because their pending rows were
still in place with nothing under them: equivalence of the final netlist
with synthesis, crossings, placement, macros, grid, antenna, power, LVS,
corners and parasitics all pass, and their rows are removed. structure
failed on the four upper bits of syn_col_err, which are constant at C = 12;
they are now allowed with that reason, and F1b passes structure.

In F1 the functional setup check failed at -382 ps on paths from scan_en to
the scan enable pins, since the functional SDC left scan_en free at its
455 ps budget. With the case analysis (F1b) setup is met at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func (ps)
     - hold, func (ps)
     - hold endpoints that miss
   * - SS
     - +11.7
     - -6.3
     - 23
   * - TT
     - +234.1
     - -26.7
     - 656
   * - FF
     - +283.0
     - -45.4
     - 3,695

The hold misses at TT and FF start at the tap write registers and end at
the tap memories' data inputs, because the flow repairs hold at SS only,
where the memories' hold time is smallest. The misses at SS are scan paths
between neighbouring line-buffer flops.

The other open items, each in signoff/pending with its figure:

* gatesim: every case fails on the synthesised netlist at its first cycle
  with the assertion "verdict without a syndrome" in conv_check, from every
  start state. Not yet diagnosed.
* rtl: 547 registers and 212 memory inputs are not matched to the RTL,
  while 748 flops of the netlist carry no name from the RTL (column sums of
  part_check among them), so part of the mismatch is naming. Not yet
  diagnosed.
* routing and drc: 909 rect-only faults on M5, 156 M5 bends and 80 M5
  widths, all where the double-width clock rule lies on M5; 8 spacing
  faults on clock nets.
* ir: 2.71% on VSS and 2.68% on VDD at the register files on the east edge,
  against the partition's 1%.
* clocks: port registers up to 64 ps from the mean at SS (limit 45 ps), and
  94 ps of clock slew at TT on 7 pins (limit 60 ps).
* electrical: 180 scan enable pins over 150 ps of slew, worst 173 ps.

Own checks
----------

Run K1 ran three of the project's own checks on R1's partition and the
top's placement. checks/clock_layers.tcl traced 2,801 clock nets from clk to
14,485 register and memory clock pins of the routed partition. Of the 9
clock wires longer than 25 um, 3 lie off M5 and M6 (50.6 um and 29.2 um on
M3, 32.3 um on M2), although global routing confines clock nets to M5 and
M6, so the check fails. checks/slvt_share.tcl gives 1.5% of the partition's
76,631 cells, 0.3% of the placed top's and 1.4% over the hierarchy, within
32%. checks/floorplan_figures.tcl reads channels of 11.88 um between the
partitions and margins of 5.94 um, within 12 um. Flat timing and clock
insertion across the hierarchy need the top's sign-off outputs and have not
run.

Run S4 shifted every chain of the routed partition's netlist
(tests/scan): 12 of 12 chains pass.
