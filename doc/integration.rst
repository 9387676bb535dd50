Integration notes
=================

Elderberry-CONV is delivered as one hard block, conv_top, which holds
eight copies of the hardened partition conv_part. A DMA feeds it features
and weights and takes its results over three AXI4-Stream ports on the core
clock, and software programs it over AXI4-Lite on the control clock. Ports,
registers and stream formats are defined in Interface. These notes give
what the SoC needs to place, connect, time, power and test the block.

The die of conv_top is 676.56 by 338.28 um. The partitions are 157.14 um
square and stand in two rows of four. The south row (u_part0 to u_part3,
R0) is placed at (6.48 + 168.912k, 5.94) um for k = 0 to 3, and the
north row (u_part4 to u_part7) is mirrored about the x axis (MX) at
(6.48 + 168.912(k - 4), 174.96) um for k = 4 to 7. This leaves channels
of 11.772 um between the columns, the spine of 11.88 um between the rows
and margins of 5.94 to 6.48 um at the die edges.

The top's floorplan, pins, power grid and scan chains below are read from
the routed database of run R24, the top routed from the current RTL with
5,465 router faults left. The top's hand-off views, clocks, timing and open
items are those of the sign-off run F22 (commit 41f7d14), which judged R24
after the top's ECO and left it open. The ECO moves no wire, because a
routed repair of R24 stopped with DRT-1231 in run F18. It only swaps cells
for their twins in another threshold voltage: SLVT for setup at SS, RVT on
a register's own clock branch to delay its clock, and RVT for hold at FF
where SS setup keeps 120 ps of room. In F22 it swapped 349 cells. The
partition's figures are those of run R20, signed off in runs F14, F18, F20
and F22. Timing figures rest on typical-only SRAM views and are estimates.

Hand-off views
--------------

``make handoff`` collects the views of both levels in build/handoff. It
first checks that every build file and constraint file that each level's
sign-off run read is the one handed off, and stops if any is missing or
differs. manifest.json names each file with its stage, its source, its
SHA-256 and the commit of the checkout, and records the verdicts of both
sign-off runs and both clock-layer reports.

In run F22 the inputs were present and equal to those signed off, and the
target collected the 35 files below and manifest.json at commit 41f7d14
with no local change. The sign-off extraction was the same file at SS, TT
and FF at both levels, so each level has one SPEF. The manifest gives
SIGNOFF PASS for conv_part and SIGNOFF OPEN for conv_top, and the top's
clock-layer report fails with 4 wires off the trunk layers. The target
therefore ended with status 2 (0 is a pass) after collecting every file.
conv_top's files come from R24 after its ECO, as sign-off judged it, a
layout with the open items listed below.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use
   * - conv_top.gds, conv_part.gds
     - layout of each level, conv_top's with the partition's layout in it
     - tape-out merge
   * - conv_top.lef, conv_part.lef
     - abstract of each level
     - SoC floorplan and routing
   * - conv_top_SS.lib, _TT.lib, _FF.lib (and conv_part's)
     - timing model of each level, see Timing
     - SoC timing with the restrictions of Open items
   * - conv_top.v, conv_part.v
     - routed netlist after scan insertion
     - SoC simulation, equivalence and LVS
   * - conv_top.spef, conv_part.spef
     - sign-off extraction, the same for SS, TT and FF
     - flat timing of the SoC
   * - conv_top.func.sdc, conv_top.shift.sdc (and conv_part's)
     - constraints of each mode
     - boundary timing
   * - conv_top.report.json, conv_part.report.json
     - the sign-off runs' verdicts and figures
     - status of the block
   * - conv_top_clock_layers.txt, conv_part_clock_layers.txt
     - clock wires over 25 um and their layers
     - clock routing review
   * - timing_summary.txt, timing/
     - derated timing of both levels and flat, 12 reports of worst paths
     - boundary and block timing

Pins
----

Signal pins are as wide as their layer's wire and reach 0.192 um in from
the die edge. They are 0.032 um wide on M6 along the west and east edges
and 0.024 um wide on M5 along the south and north edges, as are the
partition's own pins on M5, so a wire of the layer's width ends flush on
its pin as the rect-only rule of both layers requires. The spine runs east
to west at y = 163.08 to 174.96 um, and the stream pins are centred on it.
The top has 506 signal pins.

.. list-table:: Pins of conv_top (R24)
   :header-rows: 1

   * - pins
     - edge and layer
     - position (um)
   * - clk, rst_n, axil_aresetn
     - west, M6
     - y = 2.000, 2.768, 3.536
   * - axil\_* (98), then irq and ctrl_phase
     - south, M5
     - x = 1.98 to 30.49 at a 0.288 pitch
   * - feat\_* (67), then wgt\_* (67)
     - west, M6
     - y = 117.71 to 219.86 at a 0.768 pitch, centred on the spine
   * - res\_* (68)
     - east, M6
     - y = 143.06 to 194.51 at a 0.768 pitch
   * - scan_en, then scan_in[96 + i] and scan_out[96 + i] in turn
     - east, M6
     - y = 11.98 to 18.13 at a 0.768 pitch
   * - scan_in[12k + 11:12k], partitions 0 and 4
     - west, M6
     - y = 29.97 to 38.42 (k = 0) and 298.90 to 307.34 (k = 4)
   * - scan_out[12k + 11:12k], partitions 3 and 7
     - east, M6
     - y = 29.97 to 38.42 (k = 3) and 298.90 to 307.34 (k = 7)
   * - scan_out of partition k and scan_in of partition k + 1, for k = 0
       to 2 and 4 to 6
     - south (k < 4) and north (k >= 4), M5
     - 12 pins each at a 0.432 pitch in the channel between the two
       partitions, x = 164.32 to 169.07 (scan_out) and 169.50 to 174.25
       (scan_in) in the first channel and 168.912 um further east in each
       following channel

The scan pins stand at the ends of the channels beside their partitions,
where the shift wires have room for buffers. This differs from
Specification, section Pins, which places scan_en and scan_in on the west
edge and scan_out on the east edge (see Open items).

Abstract
~~~~~~~~

The view stage of the flow writes each level's abstract from its finished
database with write_abstract_lef -bloat_occupied_layers, which covers the
whole outline with an obstruction on every layer that the layout uses and
keeps the signal and supply pins. The top's abstract of F22 blocks 0 to
676.56 by 0 to 338.28 um on M1 to M9 and on the six threshold implant
layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). No SoC wire may cross the
block, and signal pins are reached only from outside the die edge. VDD and
VSS are pinned on their 63 M9 straps each.

The partition's abstract of R20 blocks 0 to 157.14 by 0 to 157.14 um on M1
to M5 and on the same implant layers. On M6 it blocks only the partition's
own shapes, each grown by one spacing (883 rectangles, 3,289 um2 or 13.3%
of the outline), so that the top routes across the partitions on M6
between them and the partition's M6 supply pins.

Clocks
------

The SoC supplies one clock on clk at the southwest corner, 1.1 GHz in
operation and the 10 ns scan clock in shift mode. The block divides it by
two internally for its control clock, so the SoC routes no second clock.

The port budgets count from the mean clock arrival at the block's
registers, which the SoC must model as the block's insertion. The sign-off
run F22 reads these means from the top's own timing on R24, where the
partitions are taken by their Liberty views:

.. list-table:: Mean clock arrival at the registers of conv_top (F22)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 647.2 ps
     - 534.8 ps
     - 474.9 ps
   * - ctrl_clk
     - 639.0 ps
     - 530.1 ps
     - 472.3 ps

In shift mode scan_clk arrives at the same registers at a mean of 646.3 ps
at SS and 474.6 ps at FF.

The arrival spreads about these means. Flat across the hierarchy at SS
(run F22), the core clock reaches its 121,465 sinks from 607.8 to
771.7 ps, a skew of 163.9 ps, and the control clock its 624 sinks from
592.2 to 749.9 ps, a skew of 157.6 ps. The specification limits the
insertion to 600 ps for the core clock and 700 ps for the control clock,
and the skew to 100 ps. The clock-tree paths of the Liberty views must not
be taken as the insertion. In F22's build the top's SS view gives clk a
rising clock-tree path of 538.9 to 705.8 ps, which brackets the mean
rather than giving it.

The AXI4-Lite master and the receiver of irq run on clk and act only on
control edges. The block marks them with ctrl_phase, which is high in each
core cycle that ends on a control edge. A master flop is enabled by
ctrl_phase, so it loads and changes only on control edges.

.. list-table::
   :header-rows: 1

   * - core cycle
     - n
     - n + 1
     - n + 2
     - n + 3
   * - ctrl_phase
     - 1
     - 0
     - 1
     - 0
   * - edge at the end of the cycle
     - control edge
     - core edge only
     - control edge
     - core edge only

When either reset starts, one control cycle may last three core cycles. The
master must therefore follow ctrl_phase and never count cycles of its own.
ctrl_phase comes from a register at the pin and has the core output budget,
so the master's enable logic may use 455 ps of the core cycle.

Because both ends of every AXI4-Lite and irq path act only on control
edges, the SoC times these paths as two-cycle paths of clk. The block's own
constraints give them 730 ps of the 1.818 ns control period at the pins.
axil_aresetn is one of these paths. It is driven on control edges like the
other AXI4-Lite inputs and sampled by a pin register on ctrl_clk.

Resets
------

rst_n resets the core domain and axil_aresetn the control domain. Both are
synchronous and active low. The pin register of rst_n is on core_clk, so
rst_n is sampled on core edges. The pin register of axil_aresetn is on
ctrl_clk (design review D4), so axil_aresetn is sampled on control edges
like the other AXI4-Lite inputs. The block makes both clocks from clk, so
clk must run while either reset is low. Each reset must be held low for at
least 16 core cycles, which covers the 9 core cycles that the core reset
needs to reach every flop and the 11 of the control reset (Specification,
section Resets). The two may be asserted alone or together and released in
either order. At power-up both are held low together with clk running.

.. list-table::
   :header-rows: 1

   * - after the release of
     - the block accepts
   * - rst_n or axil_aresetn
     - weights within 7 core cycles, counted from the first edge that
       samples the reset high, and features from then on once CTRL.EN is 1
       and no packet into LAYER's sets is under way
   * - axil_aresetn
     - AXI4-Lite transfers from the first control edge after the reset has
       left the register block

A core reset alone drops the frame in flight and leaves the weight
memories undefined, so the SoC stops the feature DMA before it. A control
reset alone returns every register to its reset value. Interface, section
Clocks and resets, gives both in full.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
   * - func
     - core_clk on clk (0.909 ns, setup uncertainty 27 ps, hold 8 ps), and
       ctrl_clk generated at the output of the divider's clock gate
       (1.818 ns, high for the first half of every second core cycle, 55 ps
       and 8 ps)
     - 0
   * - shift
     - scan_clk on clk (10 ns, 100 ps and 8 ps), every clock gate on
     - 1

Each budget below is the SoC's share of the clock period at the pin, as
input delay for inputs and output delay for outputs. It counts from the
mean clock arrival at the block's registers. The handshake that runs
against an interface's data direction keeps that interface's budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - feat_tdata, feat_tvalid, feat_tlast, feat_tready
     - core_clk
     - 455 ps
     - 3 ns
   * - wgt_tdata, wgt_tvalid, wgt_tlast, wgt_tready
     - core_clk
     - 410 ps
     - 3 ns
   * - res_tdata, res_tvalid, res_tlast, res_tuser, res_tready
     - core_clk
     - 410 ps
     - 3 ns
   * - axil\_*, axil_aresetn included, and irq
     - ctrl_clk
     - 730 ps
     - 3 ns
   * - rst_n, ctrl_phase, scan_en, scan_in, scan_out
     - core_clk
     - 455 ps
     - 3 ns

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF.

In func mode the paths from scan_in and to scan_out have two cycles of the
capturing clock, and their hold check is moved back by one cycle.
scan_in then reaches only scan inputs that no flop selects, and scan_out
repeats a flop output that the SoC must read only in shift mode. The top's
chain 96 starts on control clock flops (axil_aresetn's pin register
first), so its path from scan_in[96] has two control cycles. scan_en is
held constant in each mode and is never timed as data, so the tester changes
it only while clk is stopped, between shift and capture.

Power
-----

The block is fed from bumps on its own M8 and M9 mesh. M7 straps run over
the whole die and carry the supply down to the partitions' M6 pins and to
the top's M5 and M6 straps. These straps and the M1 and M2 rails of the
top's own cells lie only in the channels and margins.

.. list-table:: Power grid of conv_top (R24)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each rail (um)
     - extent
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - rails of the rows in the channels and margins
   * - M5
     - north-south
     - 0.12
     - 5.4
     - channels and margins
   * - M6
     - east-west
     - 0.288
     - 5.4
     - channels and margins
   * - M7
     - north-south
     - 0.544
     - 10.8
     - whole die, 63 straps a rail
   * - M8
     - east-west
     - 1.6
     - 10.8
     - whole die, 31 VDD and 32 VSS straps
   * - M9
     - north-south
     - 1.6
     - 10.8
     - whole die, 63 straps a rail, the supply pins

Inside the partition (R20) the supply enters on 91 VDD and 87 VSS pin
shapes on M6 and spreads over M5 and M6 straps at a 5.4 um pitch to the M1
and M2 rails. The memories have M5 straps of their own at a 1.08 um pitch.

The static drop limit is 3% of 0.63 V, shared between the levels because
their drops add. The partition has 1% (6.3 mV) from its M6 pins to its
cells, and the top 2% (12.6 mV) from the bumps to the partition pins and
its own cells.

.. list-table:: Static IR drop at the workload's power
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - conv_part
     - 6.3 mV
     - 6.53 mV
     - 6.08 mV
     - F14, F18, F20 and F22 (on R20)
   * - conv_top
     - 12.6 mV
     - 13.1 mV
     - 12.9 mV
     - F22 (on R24)

The sign-off's drop check takes its limits of 1% and 2% from the nominal
0.7 V (7 mV and 14 mV) and passes both levels, at 0.933% and 1.87% on VDD.
Against the shares above, the partition's VDD and both rails of the top
are over, and the two levels together drop up to 19.6 mV on VDD against
18.9 mV. The top's analysis in F22 draws each partition's 69.24 mW at its
pins.

At TT the workload takes 69.24 mW in each partition and 21.88 mW in the
top's own cells, 575.8 mW in all (F22). The memories' power is only what
their Liberty views and the sign-off's figure of 2 mW a memory give, so
these figures are estimates.

Bumps of each rail stand on a 40 um grid with 16 um pads, VDD from
(15, 10) um and VSS offset by half a pitch from (35, 30) um. This gives
153 VDD and 128 VSS bumps over the die. Each bump feeds every M9 strap of
its rail that passes under its pad, at three points 6 um apart along the
strap, which makes 594 feed points for VDD and 528 for VSS. The points
are listed in signoff/conv_top.sources.toml, which ``make sources`` writes
from the top's grid and the sign-off's drop analysis of the top reads.
``make check-sources`` wrote the same list from R24's grid.

Scan
----

The block has 100 chains, all shifted by scan_clk on clk at 10 ns
(100 MHz) with scan_en at 1. Chain i of partition k runs from
scan_in[12k + i] to scan_out[12k + i], and the top's own chains use bits
96 to 99. The scan flop has only an inverted output and no inverter stands
between two flops of a chain, so a chain of odd length inverts the data it
shifts.

.. list-table:: Chain lengths (R20, R24)
   :header-rows: 1

   * - chains
     - flops
   * - partition chains 0 to 10 (bits 12k to 12k + 10)
     - 1,211 each, inverting
   * - partition chain 11 (bit 12k + 11)
     - 1,212
   * - top chains 96 to 98
     - 1,438 each
   * - top chain 99
     - 1,439, inverting

These lengths were traced from scan_in to scan_out in R20's finished
database and R24's routed database and agree with the stitching stage's
reports. The block holds 122,017 scan flops, 14,533 in each partition and
5,753 in the top, and a full load takes 1,439 shift cycles (14.39 us).

Run S5 shifted every chain of the routed netlists of R3 and R4 in
simulation (96 partition chains and the top's 4). The sign-off run F22
shifted every chain of the routed netlists of R20 and R24 (12 partition
chains, longest 1,212 flops, and the top's 100 chains through the eight
partitions, longest 1,439).

Timing
------

Sign-off times both modes at SS, TT and FF with extracted parasitics and
the grade's derates. These are 1.092 late (5% OCV and 4% aging) and 0.95
early on cells, 1.05 and 0.95 on nets, and 1.144 and 0.90 on the memories,
whose views are typical-only.

The hand-off of run F22 timed each level and the flat hierarchy at SS and
FF in both modes with the same derates on the sign-off parasitics. The flat
runs read both netlists and stitch the eight partitions' parasitics to the
top's at their pins. The top's own run takes the partitions by their
Liberty views, which the view stage writes after reading its own
extraction (run V1 had found the earlier views unannotated). The SoC should
time the block from the netlists and SPEF, as the flat runs do, and take
its insertion from the table in section Clocks.

.. list-table:: Derated timing of run F22's hand-off
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing
     - hold WNS (ps)
     - hold TNS (ps)
     - failing
   * - conv_part
     - func
     - SS
     - +11.0
     - 0
     - 0
     - +29.8
     - 0
     - 0
   * - conv_part
     - func
     - FF
     - +271.7
     - 0
     - 0
     - +12.5
     - 0
     - 0
   * - conv_part
     - shift
     - SS
     - +6,619.1
     - 0
     - 0
     - +37.4
     - 0
     - 0
   * - conv_part
     - shift
     - FF
     - +6,751.3
     - 0
     - 0
     - +14.9
     - 0
     - 0
   * - conv_top
     - func
     - SS
     - -54.0
     - -54.0
     - 1
     - +2.2
     - 0
     - 0
   * - conv_top
     - func
     - FF
     - +62.8
     - 0
     - 0
     - -33.6
     - -626.0
     - 105
   * - conv_top
     - shift
     - SS
     - +5,973.7
     - 0
     - 0
     - +12.6
     - 0
     - 0
   * - conv_top
     - shift
     - FF
     - +6,291.4
     - 0
     - 0
     - -33.6
     - -35.3
     - 2
   * - flat
     - func
     - SS
     - -60.3
     - -611.1
     - 44
     - +2.2
     - 0
     - 0
   * - flat
     - func
     - FF
     - +48.7
     - 0
     - 0
     - -33.6
     - -637.2
     - 105
   * - flat
     - shift
     - SS
     - +5,970.0
     - 0
     - 0
     - +12.3
     - 0
     - 0
   * - flat
     - shift
     - FF
     - +6,299.5
     - 0
     - 0
     - -33.6
     - -33.6
     - 1

The top's own figures in func mode differ from its sign-off report by
less than a picosecond (setup -53.6 ps at SS there, 1 endpoint), and the
flat figures are those of the flat timing check of F22.

The worst setup path at SS runs from res_tready to res_tvalid_reg
(-54.0 ps at the top, -60.3 ps flat). The input budget counts from a
clock arrival of 699.3 ps, while res_tvalid_reg, whose own clock branch
the ECO put in RVT, is clocked at 595.6 ps. The 391.7 ps from the pin to
its D input include 171.2 ps in two buffers that drive long wires
(wire17903, place10738). The same path is the worst at FF, where it meets
by 62.8 ps at the top and 48.7 ps flat. The flat run also finds 43
endpoints in u_part3 and u_part7 missing. The worst of them is the
broadcast of part_wgt_data[33]_reg into their weight loaders (-33.4 ps),
through six long-wire buffers at the top and three hold buffers inside
the partition. The top's run sees the same paths meet by 13.3 ps at the
partition pins, so only the flat runs show these misses.

The worst hold path at FF, in both modes, runs from core_pin_rst_n_reg to
u_clkrst.core_tree_n_reg (-33.6 ps). The pin register is clocked at
314.1 ps through a line of delay buffers straight off the clock pin
buffer, and core_tree_n_reg at 532.9 ps off the spine tree. The data
path of 192.7 ps, which already holds six hold buffers, falls short of that
218.8 ps skew. Among the other 104 hold misses at FF in func mode, the core
clock's report lists 49 scan inputs of the result merge's FIFO
(u_merge.fifo, up to -24.9 ps), which meet by 2.2 ps at SS, and the
control clock's report lists 21 registers of u_regs.take_tile_entry (up to
-5.7 ps).

The partition meets every check alone. Its tightest setup path ends at
u_linebuf.f1_slot[62]_reg (+11.0 ps at SS) and its tightest hold path at a
scan input of u_check.pending (+12.5 ps at FF).

Open items
----------

Every item below except the ECO, the IR drop and the scan pins stands in
the project's list of open items, and each changes what the SoC receives.
The router, DRC and LVS faults lie at the two crossings of the vertical
channels with the spine, where the top's own logic is piled. About 500
horizontal tracks cross the 11.88 um spine, and the nets across a vertical
cut of the die, 324 to 519 between the crossings, double at the crossings
(run N1).

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - item
     - figure
     - run
   * - routing, conv_top
     - 5,556 router violations and 1,620 shorts, nearly all within 60 um of
       the west and east crossings (R24's router left 5,465 faults after 13
       rounds), global routing overflow 9,701 (R23)
     - F22, R23, R24
   * - DRC, conv_top
     - 741 markers in 14 rules that stock blocks keep, on 463 of the 2,312
       windows that the deck drew (304 M4.S.2, 140 M6.AUX.3, 70 M4.AUX.3, 64
       V4 spacing, 54 M4.S.1), all but six at x = 150 to 230 um and 460 to
       560 um
     - F22
   * - LVS, conv_top
     - 114 shorts, VDD to VSS among them through signal nets (_00058_,
       _00062_) that router shorts tie to both supplies
     - F22
   * - timing, conv_top
     - setup -53.6 ps at SS (res_tready to res_tvalid_reg, 1 of 14,159
       endpoints), met at TT by 22.2 ps. Hold -12.8 ps at TT (11 endpoints,
       scan inputs of u_merge.fifo) and -33.6 ps at FF (105 endpoints,
       core_pin_rst_n_reg to u_clkrst.core_tree_n_reg), the same in shift
       mode.
     - F22
   * - ECO of conv_top
     - 349 threshold-voltage swaps with every wire kept: 344 cells to SLVT
       for setup, the three buffers of res_tvalid_reg's own clock branch to
       RVT and two hold cells to RVT. In the flow's timing on the routed
       parasitics, setup at SS went from -182.9 ps to -48.3 ps. The FF
       hold misses stay. The reset path's hold buffers also feed
       res_tvalid_reg's reset, which has no setup room for a slower cell,
       and the merge store's scan paths have no cell between the flops.
     - F22
   * - timing, flat
     - setup -60.3 ps at SS in func mode (TNS -611.1 ps), hold -33.6 ps
       at FF in func mode (TNS -637.2 ps) and in shift mode (TNS -33.6 ps).
       The worst misses are the top's own paths of timing, conv_top.
     - F22
   * - clock insertion and skew
     - flat at SS, core clock 771.7 ps against 600 ps with a skew of
       163.9 ps against 100 ps, control clock 749.9 ps against 700 ps with
       a skew of 157.6 ps
     - F22
   * - clocks, conv_top
     - port registers up to 72.0 ps from the core clock's mean at SS (limit
       45.5 ps, ctrl_phase_reg and one more of 211), 108.2 ps at TT and
       134.9 ps at FF. Clock slew 144.9 ps at TT at cfg_fault[15]_reg (21
       of 5,753 clock pins over 60 ps).
     - F22
   * - slew, conv_top
     - 291 pins over the 150 ps limit at SS (171 at TT, 180 at FF), worst
       268.2 ps at place12695/A and 260.0 ps at u_part5/feat_go_dw_shift[2]
     - F22
   * - IR drop
     - 13.1 mV on VDD and 12.9 mV on VSS in the top against its 12.6 mV
       share, 6.53 mV on VDD in the partition against 6.3 mV, while the
       sign-off's checks, whose percentages are of 0.7 V, pass both levels
     - F22
   * - clock layers
     - 4 of the 62 clock wires over 25 um in conv_top lie off M6 and M7
       (net16218 on M5 for 100.9 um, clonenet_1_clk_control_return on M3 for
       38.6 um, clknet_leaf_28_clk_control_return_regs on M3 for 31.2 um and
       clkbuf_return_0_net on M5 for 26.4 um). None of the 10 in conv_part
       lies off M5 and M6.
     - F22
   * - scan pins
     - at the channel ends and scan_en on the east edge, where
       Specification, section Pins, puts scan_en and scan_in on the west
       edge and scan_out on the east edge
     - R24
   * - sign-off, conv_top
     - SIGNOFF OPEN with 23 checks passed, the levels check among them,
       and no record written
     - F22
