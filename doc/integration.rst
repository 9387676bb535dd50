Integration notes
=================

Elderberry-CONV is a single hard block. A DMA feeds it features and weights
and takes its results over three AXI4-Stream ports on the core clock, and
software programs it over AXI4-Lite on its control clock. Every port,
register and stream format is defined in Interface. These notes give what
the SoC must do around the block.

Clocks
------

The SoC supplies one clock on clk, 1.1 GHz in operation and the 10 ns scan
clock in shift mode. The block divides it by two internally for its control
clock, so the SoC has no second clock to route. Insertion inside the block
is at most 600 ps to a core flop and at most 700 ps to a control flop, and
the Liberty view carries the figures for balancing the SoC tree to the clk
pin.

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

Resets
------

rst_n resets the core domain and axil_aresetn the control domain. Both are
synchronous and active low, and both are sampled on clk, so clk must run
while either is low. Each must be held low for at least 16 core cycles.
They may be asserted alone or together and released in either order. At
power-up both are held low together with clk running.

.. list-table::
   :header-rows: 1

   * - after the release of
     - the block accepts
   * - rst_n or axil_aresetn
     - features and weights within 8 core cycles
   * - axil_aresetn
     - AXI4-Lite transfers from the first control edge after the reset has
       left the register block

A core reset alone drops the frame in flight and leaves the weight memories
undefined, while the registers keep their values and CTRL.EN may still be
set. The SoC stops the feature DMA before the reset. After it, software
reloads every tap and pointwise set in use and then restarts the frame from
its first beat.

A control reset alone returns every register to its reset value (CTRL.EN
and CTRL.IRQ_EN to 0, FAULT disarmed) and empties the error log and the
recompute queue. A frame in flight completes, but errors found while the
register block is in reset are lost, so software treats that frame as
unchecked. CTRL, LAYER and HEIGHT are written again before the next frame.

Running a layer
---------------

A layer is one frame of H rows at CIN = 8G input channels.

#. After reset, read ID. Bits [31:8] read 0x454301 and bits [7:0] give C.
#. Load the layer's weights into sets that the frame in flight does not
   use: one tap packet (KIND 1) and one pointwise packet (KIND 2), each with
   NCH = CIN. Alternate the sets between layers. A packet into a set in use
   is accepted only after that frame has passed every verdict, which stalls
   the weight stream meanwhile.
#. Write LAYER and HEIGHT.
#. Set CTRL.EN, with CTRL.IRQ_EN as required.
#. Send the frame's features in the order of Interface, section Feature
   stream, with feat_tlast on the last beat. Every packet of step 2 must
   have been accepted before the frame's first feature beat.
#. Take the results, 30 x H groups of C beats, with res_tlast on the
   frame's last beat.

.. list-table::
   :header-rows: 1

   * - item
     - beats
   * - features, one row
     - 240 x G
   * - results, one row
     - 30 x C (360 at C = 12)
   * - one packet, NCH channels
     - 1 + 2 x NCH (65 for a full set)

A frame takes about 30 x H x max(CIN, C) core cycles when the streams keep
up. The frame loads LAYER and HEIGHT at its first beat, so the next layer's
values may be written as soon as STATUS.BUSY shows that the frame has
started. The next frame's features may follow the previous frame's last
beat directly, and its first beat is accepted once the previous frame has
passed every verdict. Clearing CTRL.EN stops new frames, and a frame in
flight still completes.

Errors
------

Most faults are corrected inside the block. A group that fails its verdict
is recomputed at once, which holds the feature stream for about CIN + 20
cycles and counts in COUNT.REPLAYS. Nothing else is reported for it.

A fault that is not corrected shows in three ways:

* the beats of a group that failed twice leave with res_tuser high and
  count in COUNT.UNCORRECTED,
* at the end of the tile (one output row of one partition) an entry enters
  the error log and the recompute queue, and irq rises when CTRL.IRQ_EN is
  1,
* the first result beat after a tile-end entry has res_tuser high.

The last of these marks only the time. The faulty results have already
left, and the entry names them by PART, ROW and columns. Every result of a
tile named in the log is suspect, whatever its res_tuser.

irq is a level and stays high while the log is not empty or an overflow
flag is set. An interrupt handler does the following:

#. While ERR_LOG0.VALID is 1, read ERR_LOG0 and ERR_LOG1, then write POP
   with bit 0 set.
#. While RECOMPUTE.VALID is 1, read RECOMPUTE and queue the tile, then write
   POP with bit 1 set.
#. If STATUS.LOG_OVF or STATUS.RQ_OVF is set, entries were lost and the
   whole frame is recomputed. Write 1 to the flags to clear them.
#. Read COUNT if the figures are wanted. Any write clears it.

A recompute entry names output row ROW of stripe PART (image columns
30 x PART to 30 x PART + 29). Software recomputes it by running a short
frame with the same LAYER, while the sets named in ERR_LOG1 still hold that
layer's weights. For 0 < ROW < H - 1
the frame is input rows ROW - 1 to ROW + 1 (HEIGHT 3) and its middle output
row replaces the faulty one. For ROW = 0 it is rows 0 and 1, and for
ROW = H - 1 rows H - 2 and H - 1, and the first or last output row is used.
Only the 30 columns of stripe PART are replaced.

A fault stored in a weight memory stays until the set is written again. A
TAP entry therefore calls for reloading the tap set in ERR_LOG1.TAP_SET
before the recompute, and repeated PIXEL entries on one pointwise set call
for reloading that set.

Fault injection
---------------

FAULT drives one fault into one partition, so that software can show that
each check and the path from it to the log, the interrupt and the result
stream work (Interface, section Fault injection). A test runs a short frame
with known inputs and weights.

#. Write FAULT with ARM = 1 and the site, partition, channel, column and
   bit. Sites 2 and 3 strike as weights are written, so FAULT is written
   before the weight packets.
#. Run the frame and compare its results, COUNT, the error log and STATUS
   with those expected.
#. Write FAULT with ARM = 0. After a test of site 2 or 3, reload the sets
   written while FAULT was armed.

.. list-table:: Outcome of a single strike (PERSIST = 0)
   :header-rows: 1

   * - SITE
     - seen as
   * - 0, 1
     - one replay in COUNT.REPLAYS, correct results, no log entry
   * - 2
     - the corrupted weight stays, so pixels that use it fail twice and
       leave with res_tuser, and PIXEL entries follow
   * - 3
     - TAP entries for the tiles that read the channel
   * - 4
     - a COLUMN entry for the tile, res_tuser on the next beat, irq
   * - 5
     - a DEPTHWISE entry for the tile, res_tuser on the next beat, irq

With PERSIST = 1 at site 0 or 1 the replay fails too, so the group is
delivered uncorrected. These notes claim no diagnostic-coverage figure.

Hand-off views
--------------

The Makefile builds the views below from the routed databases of both
levels. At the time of writing the flow has not reached routing, and none
of them has been built.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - use
   * - GDS
     - conv_top with the eight partitions
     - tape-out merge
   * - LEF
     - abstract of conv_top, and of conv_part
     - SoC floorplan and routing
   * - Liberty
     - timing model of conv_top at SS and FF with the aging derate
     - SoC timing
   * - netlist
     - Verilog of conv_top and conv_part after scan insertion
     - SoC simulation, equivalence and LVS
   * - SPEF
     - extracted parasitics of each level
     - flat timing of the SoC
   * - SDC
     - constraints of conv_top in func and shift
     - SoC timing at the boundary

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
mean clock arrival at the block's port registers. The handshake that runs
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
   * - axil\_* and irq
     - ctrl_clk
     - 730 ps
     - 3 ns
   * - rst_n, ctrl_phase, scan_en, scan_in, scan_out
     - core_clk
     - 455 ps
     - 3 ns

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF. The
derates and transition limits are those of Specification, section Scan and
modes. axil_aresetn is sampled by a core flop at the pin but falls under the
AXI4-Lite budget, which leaves it about 150 ps inside the block.

In func mode the paths from scan_in and to scan_out have two cycles of clk.
scan_in then reaches only scan inputs that no flop selects, and scan_out
repeats a flop output that the SoC must read only in shift mode. scan_en is
held constant in each mode and is never timed as data, so the tester changes
it only while clk is stopped, between shift and capture.
