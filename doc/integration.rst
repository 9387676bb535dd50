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
5,465 router faults left. R24 has not yet been through sign-off or
hand-off. The partition's figures are those of run R20, signed off in runs
F14 and F18. Hand-off views, Clocks, Timing,
Open items and the top's drop and power still give older runs (H1, K3, V1
and F3 on the 670.08 by 335.04 um layout of runs R3 and R4, and F17 on the
top's first routing of this outline, R21), and each names its run. Timing
figures rest on typical-only SRAM views and are estimates.

Hand-off views
--------------

``make handoff`` collects the views of both levels in build/handoff. It
first checks that every build file and constraint file that each level's
sign-off run read is the one handed off, and stops if any is missing or
differs. manifest.json names each file with its stage, its source, its
SHA-256 and the commit of the checkout. Run H1 collected every file below
from R3, R4 and F3 and then failed, as the target does while a
clock-layer report misses.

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
     - derated timing of both levels and flat, worst paths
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
keeps the signal and supply pins. The top's abstract of this outline will
be written after finishing, so it is described here from the script and
from R24's database. The partition's abstract of R20, written by the same
stage, blocks 0 to 157.14 by 0 to 157.14 um on M1 to M6 and on the six
threshold implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). R24 has
shapes of its own on every layer from M1 to M9 (rails on M1 and M2, signal
wires on M2 to M7, straps on M5 to M9), so the top's abstract is expected
to block 0 to 676.56 by 0 to 338.28 um on M1 to M9 and on the implant
layers. No SoC wire may cross the block, and signal pins are reached only
from outside the die edge. VDD and VSS are pinned on their 63 M9 straps
each.

Clocks
------

The figures of this section are still those of runs H1 and K3 on the
layout of R3 and R4 and will be taken again from the sign-off run F18 and
its hand-off. On this outline, run F17 read mean clock arrivals of 618 ps
(core) and 605 ps (control) at SS and a clock slew of 51.0 ps at TT on R21
before its ECO.

The SoC supplies one clock on clk at the southwest corner, 1.1 GHz in
operation and the 10 ns scan clock in shift mode. The block divides it by
two internally for its control clock, so the SoC routes no second clock.

The port budgets count from the mean clock arrival at the block's
registers, which the SoC must model as the block's insertion. Run H1 reads
these means from the top's own timing:

.. list-table:: Mean clock arrival at the registers of conv_top (H1)
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - core_clk
     - 739.2 ps
     - 488.6 ps
   * - ctrl_clk
     - 689.4 ps
     - 415.5 ps

The arrival spreads widely about these means. Flat across the hierarchy
at SS (run K3) the core clock reaches registers from 483.0 to 997.5 ps and
the control clock from 700.4 to 834.2 ps, against the specification's
insertion limits of 600 and 700 ps. The clock-tree paths in the Liberty
views must not be used for the insertion (see Open items).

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
     - features and weights within 8 core cycles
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
its own cells. The top's figures below are from older runs and will be
replaced by those of the sign-off run F18.

.. list-table:: Static IR drop at the workload's power
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - conv_part
     - 1%
     - 0.933%
     - 0.868%
     - F14 and F18 (on R20)
   * - conv_top
     - 2%
     - 1.16%
     - 1.43%
     - F3 (on R4, the old layout)
   * - conv_top
     - 2%
     - 1.22%
     - 1.45%
     - F17 (on R21 before its ECO)

At TT the workload takes 69.24 mW in each partition (F18 on R20, as in
F14), and the top's own cells took 10.7 mW in run F3 on R4, about 564 mW
in all. The memories' power is only what their Liberty views and the
sign-off's figure of 2 mW a memory give, so these figures are estimates.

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
simulation (96 partition chains and the top's 4). The chains of R20 and
R24 are shifted in the sign-off run F18.

Timing
------

The timing figures of this section are still those of runs V1, H1 and K3
on the layout of R3 and R4 and will be taken again from the sign-off run
F18 and its hand-off.

Sign-off times both modes at SS and FF with extracted parasitics, a late
derate of 1.092 on cells (5% OCV and 4% aging) and 0.95 early, 1.05 and
0.95 on nets, and 1.144 and 0.90 on the memories, whose views are
typical-only.

The Liberty views carry neither derate nor wire parasitics. Run V1
repeated the flow's view session on R3's database: after its extraction the
timer still reports all 84,871 drivers of conv_part unannotated, and the
view it writes is R3's conv_part_SS.lib line for line. With the sign-off
parasitics read instead, the model written with the grade's derates and
the one written with every derate at 1 are the same file, and its
clock-tree paths are 216.1 to 321.3 ps against the view's 153.2 to
257.6 ps. Until the views are written again, the SoC times the block from
the netlists and SPEF, as below, and takes its insertion from the table in
section Clocks.

Run H1 timed both levels and the flat hierarchy (both netlists, the eight
partitions' parasitics stitched to the top's at their pins) with the
sign-off run F3's parasitics and the grade's derates, at SS and FF in both
modes. The top's own run takes the partitions by their Liberty views.

.. list-table:: Derated timing, run H1 on F3's parasitics of R3 and R4, a layout being rebuilt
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
     - +13.0
     - 0
     - 0
     - +2.1
     - 0
     - 0
   * - conv_part
     - func
     - FF
     - +289.7
     - 0
     - 0
     - -3.0
     - -8.7
     - 8
   * - conv_part
     - shift
     - SS
     - +6,613.0
     - 0
     - 0
     - +23.0
     - 0
     - 0
   * - conv_part
     - shift
     - FF
     - +6,759.1
     - 0
     - 0
     - +0.5
     - 0
     - 0
   * - conv_top
     - func
     - SS
     - -118.0
     - -3,072.8
     - 107
     - -128.4
     - -1,616.2
     - 197
   * - conv_top
     - func
     - FF
     - +95.0
     - 0
     - 0
     - -399.7
     - -23,358.1
     - 1,527
   * - conv_top
     - shift
     - SS
     - +6,013.1
     - 0
     - 0
     - -90.5
     - -195.2
     - 18
   * - conv_top
     - shift
     - FF
     - +6,302.9
     - 0
     - 0
     - -74.5
     - -5,167.2
     - 276
   * - flat
     - func
     - SS
     - -188.0
     - -8,988.3
     - 244
     - -128.4
     - -1,785.4
     - 203
   * - flat
     - func
     - FF
     - +31.1
     - 0
     - 0
     - -333.1
     - -21,825.9
     - 1,474
   * - flat
     - shift
     - SS
     - +5,857.2
     - 0
     - 0
     - -36.7
     - -273.9
     - 23
   * - flat
     - shift
     - FF
     - +6,220.1
     - 0
     - 0
     - -68.0
     - -3,615.3
     - 172

The flat figures equal those of run K3. At SS the worst setup path ends in
a partition's weight loader (u_part7/u_wload.wgt_chan[4]_reg, -188.0 ps)
and the worst hold path at the control reset's pin register
(ctrl_pin_rst_n_reg, -128.4 ps). At FF the worst hold path runs from
scan_in[96] to a scan input of the register block (-333.1 ps). The top's
own run, which sees the partitions only through their views, is 70 ps
better in setup at SS than the flat one.

At the partition level the port paths can differ by a few picoseconds from
F3, because the register nearest the mean clock arrival, from which the
port budgets count, comes out differently (conv_part, func, SS: hold +2.1
ps here against -0.6 ps in F3).

Open items
----------

The items and figures below are still those of the runs named in each
row, made before the current outline, and will be taken again from the
sign-off run F18 and its hand-off.

Each item stands in the project's list of open items or was found by run
H1 or V1, and each changes what the SoC receives.

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - item
     - figure
     - run
   * - Liberty views of both levels
     - written by a session that extracts parasitics but never gives them to
       the timer (all 84,871 drivers of conv_part unannotated), so the views
       are fast: the partition's SS view gives clock-tree paths of 153.2 to
       257.6 ps where the sign-off parasitics give 216.1 to 321.3 ps, and the
       top's SS view 175.4 to 269.6 ps against a mean arrival of 739.2 ps.
       The top's own sign-off timing takes the partitions by these views.
     - V1, H1
   * - scan pins
     - at the channel ends and scan_en on the east edge (R4), where
       Specification, section Pins, puts scan_en and scan_in on the west edge
       and scan_out on the east edge
     - R4
   * - routing, conv_top
     - 8,841 router violations after 13 rounds: 6,612 rect-only on M5 along
       the partitions' delay-line clock nets, 988 shorts on M2 to M7, spacing
       faults around the east column's spine near (490 to 515, 158 to 180) um
     - R4, F3
   * - DRC, conv_top
     - 4,239 markers in rules that stock blocks do not break, 3,761 of them
       M5 bends and 105 M6.W.3 on double-width clock wires
     - F3
   * - LVS, conv_top
     - 96 shorts, VDD to VSS among them
     - F3
   * - timing, conv_top
     - setup -118 ps at SS (107 endpoints), hold -128 ps at SS (axil_aresetn
       to its pin register) and -400 ps at FF (1,527 endpoints, scan_in[96]
       to a top chain's first flop), shift hold -89 ps at SS, output hold -12
       ps at FF in shift; the flow repairs the top's hold at SS only
     - F3
   * - timing, flat
     - func: setup -188.0 ps at SS, hold -128.4 ps at SS and -333.1 ps at FF;
       shift: hold -36.7 ps at SS and -68.0 ps at FF
     - K3, H1
   * - clock insertion and skew
     - core clock 997.5 ps at SS against 600 ps, skew 514.4 ps against 100
       ps; control clock 834.2 ps against 700 ps, skew 133.8 ps
     - K3
   * - clocks, conv_top
     - port registers up to 62.6 ps from the mean at SS (limit 45.5 ps, 12 of
       212); clock-pin slew 284 ps at TT on 34 pins of the tile_entry
       registers (limit 60 ps)
     - F3
   * - slew, conv_top
     - 6,354 pins over the 150 ps limit at SS, up to 9.8 us at scan enable
       pins, because scan_en has no buffer tree at the top
     - F3
   * - clock layers
     - 3 of the 22 clock wires over 25 um in conv_part and 11 of the 85 in
       conv_top lie off the trunk layers, the longest 50.2 um on M3 and 96.1
       um on M5
     - H1 (as K2)
   * - netlist against RTL
     - conv_top: 197 of 5,778 registers' next states differ from the RTL
       (F3); conv_part: 1 of 53 outputs (syn_pix_epoch), 710 of 14,445
       registers and 200 of 663 memory inputs (F4)
     - F3, F4
   * - static IR drop, conv_part
     - 1.18% on VDD (R3) and 1.09% on VSS (R5) against the partition's 1%
     - F3, F4
   * - newer partition
     - R5 (scan_en buffer tree) passes 21 checks and leaves DRC (22 M6.W.3
       faults), hold (-3.7 ps at TT, -7.4 ps at FF, 5 endpoints) and slew (3
       pins, worst 155.3 ps) open; the top has not been rebuilt on it, so the
       hand-off holds R3
     - R5, F4
   * - sign-off
     - neither level's sign-off run passes, so no record is written, and the
       top's levels check fails on the partition's
     - F3, F4
   * - partition size
     - 65,173 cells in conv_part at synthesis with C = 12, against the
       plan's 30,000
     - S2
