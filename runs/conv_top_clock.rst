conv_top clock tree trials
==========================

Runs T1 to T4 took conv_top from global placement through the clock tree
in a scratch folder, on partition views written from R1's global-route
database. Each changed one cause found in the previous one. All figures
are at SS on estimated placement parasitics.

T1: tree builder alone, divider at the die centre
-------------------------------------------------

The partitions were ordinary sinks of the tree builder. It took the clock
pins at 511 ps and drove the top's flops at up to 1,107 ps, 595 ps of skew,
although the partition's view states its own insertion (min and max clock
tree path, 226 and 346 ps). Hold repair then stopped at its buffer limit
(RSZ-0060, 7,888 buffers). Placement already read -370 ps, because the
top's own chains ran between scan pins at the east edge and flops all over
the die, against the 455 ps port budget::

   Endpoint: scan_out[96] (output port clocked by core_clk)
   ... wire16627/Y (BUFx12f_ASAP7_75t_SL)   339.93   602.16
   -368.27   slack (VIOLATED)

The functional mode now gives the scan port paths two cycles, since
scan_en is 0 and no flop selects a scan input (a check in the floorplan
script holds every scan_in to scan inputs only). A false path was tried
first and left the partitions' scan_in pins unconstrained (check_setup).

T2: own trunk and spine tree for the partitions
-----------------------------------------------

The partitions' clock pins leave the tree builder and get repeaters every
60 um up the west margin and along the spine, then a buffer for each half
of the array and one for each column. The three branches are balanced at
the clock pin. The core and partition branches came to 734 and 736 ps, but
hold repair stopped again at -1,486 ps on control registers: the divider's
gate stood at the die centre and its tree ran back to conv_regs at the
southwest corner, 3.0 to 3.6 ns of insertion. A first try of the second
tree call for the partitions' branch stopped with CTS-0065.

T3: divider beside its registers
--------------------------------

With the gate placed freely, the control clock still arrived at 3.2 to
3.9 ns. The expanded clock path showed two causes::

   wire16568/Y (BUFx6f_ASAP7_75t_SL)  ... seven buffers of electrical repair on the clock net
   delaybuf_21_core_clk/Y ... delaybuf_57_core_clk/Y  37 delay buffers ahead of the gate
   u_clkrst.u_ctrl_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  slew 483.97  delay 253.70

Placement's electrical repair had buffered the clock net, the tree builder
had delayed the gate by the depth of its subtree, and an ICGx1 drove the
control tree's root. The clock net is now kept from repair before the tree,
the divider's gate leaves the tree builder like the partitions and is fed
straight from the clock pin, and it is an ICGx4.

T4: three balanced branches
---------------------------

::

   round 0: top core registers 698.3 ps, partition registers 804.9 ps, control registers 483.3 ps
   round 3: top core registers 788.4 ps, partition registers 783.1 ps, control registers 780.4 ps

Hold repair inserted 3,407 buffers in the functional mode and 919 in the
shift mode, and ended at WNS -213 ps, hold -258 ps (func) and -726 ps
(shift). Core register arrival spreads from 457 ps at the partition pins'
branch to 994 ps, so the tree builder's own spread across the channels,
about 300 ps, is what remains. This is the state that the routed top (run
R2) starts from.

.. list-table::
   :header-rows: 1

   * - run
     - core registers (ps)
     - partitions (ps)
     - control (ps)
     - end
   * - T1
     - up to 1,107
     - 511 at the pins
     - not read
     - hold repair at its buffer limit
   * - T2
     - 734
     - 736
     - 3,000 to 3,600
     - hold repair at its buffer limit
   * - T3
     - 734
     - 736
     - 3,200 to 3,900
     - hold repair at its buffer limit
   * - T4
     - 788
     - 783
     - 780
     - WNS -213 ps, hold -258 ps

T5 to T9: taps on the spine tree
--------------------------------

R2's placement was clocked again with the tree of flow/cts_top.tcl, on R1's
partition views. The trunk now starts with a repeater beside the clock pin
and steps 120 um. The expanded clock path of T5 showed why the 60 um step
was slow: a BUFx16f took 35 to 54 ps for each step, far more than the
wire, and the pin's driver took 76 ps into the first 120 um of wire::

   76.30   76.30 ^ clk (in)
   47.63  123.93 ^ clkbuf_trunk_0/Y (BUFx16f_ASAP7_75t_L)
   34.54  158.47 ^ clkbuf_trunk_1/Y (BUFx16f_ASAP7_75t_L)

With the repeater at the pin, clk (in) takes 9 ps. The top's registers and
clock gates are grouped by the nearest spine buffer (trunk end, two halves,
four columns), each group gets a tap buffer at its centre, and the tree
builder builds only below the taps and the gated clocks. Every tap, each
column's pair of partitions (pin arrival plus the view's 208 ps) and the
control registers are balanced by delay buffers at their root.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - branches after balancing (ps)
     - hold buffers (func, shift)
     - WNS, hold after repair (ps)
   * - R2
     - one tree from the clock pin
     - 694 to 701, core registers 582 to 854
     - 3,272, 706
     - -51.9, -200
   * - T5
     - taps, repair at SS and FF
     - 690 to 729
     - stopped at 7,728 (RSZ-0060)
     - -228, -792
   * - T6
     - taps, repair at SS
     - 676 to 696
     - 1,916, 176
     - -77.8, -108
   * - T7
     - a tap beside the pin, delay rounded to whole buffers
     - 698 to 720
     - 2,803, 772
     - -147, -205
   * - T8
     - T7, balancing stopped at 30 ps
     - 688 to 710
     - 2,758, 727
     - -170, -228
   * - T9
     - T8 without the tap beside the pin
     - 676 to 697
     - 4,313, 885
     - -186, -225

T5's hold repair with SS and FF in one session chased the control clock,
whose latency took the slow corner's value at the fast one, so the top
repairs at SS alone (T6). In T7 the registers beside the pin needed 18
delay buffers (about 420 ps) to meet the others, and the paths between
them and the west column's registers took more hold buffers. T8 and T9
left the branches up to 35 ps apart at the partitions' inputs, which took
up to twice the hold buffers. The flow keeps T6. Its one hold miss is the
register of the axil_aresetn pin (-108 ps), whose input is timed from the
control clock's mean arrival while the register hangs on the west column's
tap 83 ps later.

Insertion stays near 700 ps, against 600: the partitions' pins are reached
at about 470 ps over a trunk of 750 um, and their own tree adds 208 ps.

The control clock's cloned return buffer (run E4)
-------------------------------------------------

Sign-off run F20 read a clock slew of 144.9 ps at TT (limit 60) on 21
clock pins of the configuration registers, cfg_fault[15]_reg first. The
flow's own timing of R24's final database at TT gives the same pin
143.6 ps, at the end of a 47.5 ps wire from clone_1_clkbuf_return_1, a
BUFx24 that drives 35 clock pins (43.8 fF)::

   clkbuf_return_0 -> wire16227 -> wire16226 -> clone_1_clkbuf_return_1/Y (35 pins)
   cfg_fault[15]_reg/CLK   slew 143.57 ps, wire 47.47 ps

The clone's net, clonenet_1_clk_control_return, is also one of the four
clock wires off the trunk layers (M3, 38.6 um at the southwest corner).
The clone is not in R24's placement database and is in its tree-stage
database. There the tree builder splits the return net in two::

   [INFO CTS-0011]  Clock net "clk_control_return" for macros has 29 sinks.
   [INFO CTS-0011]  Clock net "clk_control_return_regs" for registers has 359 sinks.

Run E4 repeated R24's tree stage from its placement database (a scratch
copy of flow/cts.tcl, one thread) with `-skip_gate_cloning` on the setup
repair after the tree. The clone was made all the same, so the repairer's
gate cloning is not its source. Which step of the tree stage makes it was
not traced further, and no fix was tried.

The copy comes from the tree builder itself. Before it builds a tree on a
listed net, TritonCTS's clock-gate cloning (cloneClockGaters in OpenROAD's
CTS source) draws a Steiner tree over the net's sinks, splits it at every
edge longer than its wire-length limit, and gives each far cluster a copy
of the net's driver, unless that driver is fixed. It names the copy
clone_N_<driver> and its net clonenet_N_<net>. The control registers on
the last return buffer stand in more than one group, so the far group (29
configuration registers and 6 clock gates) got a copy with no tree below
it. The
tree stage now sets the driver of each listed net FIRM while
clock_tree_synthesis runs, and PLACED again after it (flow/cts_top.tcl).
The same stage on R24's placement then made no copy, and the return net's
trees took every sink::

   [INFO CTS-0011]  Clock net "clk_control_return" for macros has 35 sinks.
   [INFO CTS-0011]  Clock net "clk_control_return_regs" for registers has 388 sinks.

L2 and L3 were built with it.

Runs W1 and A1 to A8: the inverter trunk and taps on every node
---------------------------------------------------------------

Run W1 tested a wider trunk first. OpenRCX with the platform's rules gives
wires of 32, 160 and 288 nm on M6 the same 11.88 ohm/um and 0.159 fF/um,
because the rules hold one width a layer and the technology LEF has no
resistance table. Sign-off extracts with the same rules, so a wide trunk
would be drawn and not seen. Drawn as FIXED wire with a full-width patch
and bar vias as wide as the wire, 160 and 288 nm segments passed both the
flow's KLayout deck and the router's checker on a small block, and the
routers kept them through an ECO round, but with 32 nm parasitics. A narrow
stub butted onto the wide wire broke M6.AUX.3 or M7.AUX.3, and corner cuts
narrower than the wire broke V6.M7.AUX.2. On the extracted wire, OpenSTA on
repeated lines at SS with the derates gives:

.. list-table::
   :header-rows: 1

   * - repeater
     - step
     - delay
     - far-end slew
   * - BUFx24
     - 150 um
     - 0.404 ps/um
     - 69 ps
   * - BUFx12f
     - 125 um
     - 0.353 ps/um
     - 56 ps
   * - INVx13
     - 100 um
     - 0.335 ps/um
     - 64 ps
   * - INVx13
     - 75 um
     - 0.345 ps/um
     - 47 ps

An inverter's own delay is about a third of a BUFx24's, which spends its
drive on the wire and pays 22 ps of its own at every step. W1 also read
F29's routed trunk: clkbuf_trunk_1_net carried 27.7 um of M4, and
clkbuf_spine_root_net 52.6 um, and such detours cost 40 to 47 ps against
straight routes of the same cells.

The trunk is now INVx13 every 72 um (TRUNK_STEP 80, shortened to an even
count), and the H-tree's root, middle, half and column nodes are
CKINVDCx16, INVx13, CKINVDCx16 and CKINVDCx16, so the columns drive the
true clock and the divider's gate takes the root's input. Run A1 fed the
clock pin's tap from column 0 like every other tap and made the delay
stages SLVT; run A6 replaced the control clock's single tree by a return
trunk down the channel beside the control registers and along the south
margin, with taps on every second node. Run A5 had taken taps on every
node, and half of them got the inverted clock (setup -475 ps on the clock
gates' enables). The figures at the tree stage, on F29's partition views:

.. list-table::
   :header-rows: 1

   * - run
     - partition clock pins (ps)
     - core registers (ps)
     - control registers (ps)
     - port registers about the mean, FF (ps)
   * - F29's tree stage
     - 362.2 to 373.4
     -
     -
     - -56.4 to +8.4
   * - A1
     -
     - 530.4 to 588.4
     - 525.6 to 625.5
     - -13.1 to +19.5
   * - A4
     - 316.5 to 332.4
     - 485.4 to 552.7
     - 483.8 to 583.8
     - -14.2 to +17.9
   * - A6
     - 316.5 to 332.4
     - 485.4 to 552.9
     - 507.3 to 541.6
     - -12.2 to +18.5
   * - A8
     - 306.2 to 306.6
     - 469.3 to 551.8
     - 479.1 to 532.5
     - -8.9 to +25.3

Run A7 built the top through routing at b88020b, with the result port's
reset copy of the RTL. Global routing read -46.9 ps of setup at SS (F29:
-36.4 ps), on the weight broadcast into u_part7 and the checker's verdict
register, and detailed routing ended with 0 faults. Extracted after
routing, the partitions' clock pins came at 340.7 to 392.4 ps (F29: 429.6
to 457.5 ps)::

   clkbuf_trunk_pin (BUFx16f)    24.2 ps
   clkbuf_trunk_0 to _5 (INVx13) 24.0 23.6 28.1 27.3 45.4 28.0 ps
   clkbuf_spine_root (CKINVDCx16, 42.1 fF)   52.0 ps
   clkbuf_spine_middle_0 (INVx13)            36.9 ps
   clkbuf_spine_half_0 (CKINVDCx16, 53.2 fF) 66.1 ps, slew 71.5 ps
   clkbuf_spine_column_1 (CKINVDCx16, 48.5 fF) 74.5 ps
   u_part1/clk 392.4 ps; u_part2/clk by column 2 (31.7 fF) 340.7 ps

clkbuf_trunk_4_net ran back and forth between M6 and M7 along the spine.
The columns whose nodes carried the feeds of the most taps came latest, so
run A8 hangs each column's feeds on a BUFx24 of their own beside the node.
At the tree stage the four partition branches then lie within 0.1 ps of
each other. The taps at the far ends of columns 0 and 3 now come up to
37.1 ps after the partition branches (tap_2_38, 112 clock pins, which
gets the deepest tree), and delay stages cannot correct that. Run A9 fed
each column's tap node from the half node beside the column node, which
took one stage off every tap: tap_2_38 then came 28.5 ps late, but the
partitions 10 ps later (509.0 ps), so A8 stays. Smaller groups for the
largest taps, the slew at the half and column nodes, and the drawn
straight trunk that W1 proved are open.

Runs F31 and X4: A7 in sign-off
-------------------------------

Run F31 ran sign-off's slack, clocks, electrical and routing checks on
A7's build, with F29's partition. Routing passes. The port registers now
meet the 45.5 ps limit at TT and FF (F29: 80.9 and 109.5 ps), and read
45.8 ps at SS on res_tvalid_reg. The reset path to res_tvalid_reg is met,
and res_tready's path to it misses by 5.2 ps (F30: 61.7 ps). Setup misses
by 66.9 ps at SS on 92 endpoints, 78 of them fed from the feature,
weight and reset inputs, one from res_tready, and the rest inside the top
at -15.2 ps or better (u_dist.skid_count to clock gates' enables). The feature inputs carry up to 14 hold buffers from the
global-route stage's hold repair at FF, which inserted 1,033 that session,
and their pin registers on column 0's taps sit 121 ps, late against early
derate, before the port budgets' reference register on column 3. Hold
misses by 3.2 ps at FF on scan_in[11] into u_part0, and by 22.3 ps at FF
in shift mode on 55 clock gates' enables, which the flow's shift-mode
sessions cannot see (run J1).

.. list-table::
   :header-rows: 1

   * - figure
     - F29
     - F31 (A7)
   * - setup at SS
     - -46.9 ps, 7 endpoints
     - -66.9 ps, 92 endpoints (input ports)
   * - hold at FF, func / shift
     - -2.2 / -2.2 ps
     - -3.2 / -22.3 ps
   * - port registers, SS / TT / FF
     - within / 80.9 / 109.5 ps
     - 45.8 / within / within
   * - slew pins, SS / TT / FF
     - 53 / 37 / 31
     - 36 / 22 / 21

Run X4, the flat insertion check on F31's extraction, reads the control
clock at 661.0 ps with 39.6 ps of skew, within its 700 and 100 ps, and the
core clock at 714.0 ps with 145.9 ps of skew. The partitions' pins lie at
384.7 to 445.9 ps there, columns 0 and 1 latest, whose nodes drove 41 and
more loads (76.8 fF at column 0), and the top's own registers at 597.7 to
713.3 ps. Run A8's node of its own for each column's taps answers the
first, and the partition's new tree (T13g) the partitions' 81 ps.

Run W2 drew the trunk's eight single-sink nets straight on M6 and M7 as
fixed wire, on the trunk of A4, and took the top through global and
detailed routing (scratch, three cores). The router kept the drawn wires
unchanged and ended with 0 faults, and the partitions' pins came at 369.7
to 380.5 ps at the route stage (F29's route stage: 420.7 to 451.6 ps). The
global router gives a net with wires no guides, and the hold sessions then
found no routes, so hold.tcl had to write guides for the drawn nets. Eleven
clock pins came over 70 ps at SS, two at the half nodes' inputs on drawn
nets, and the last trunk net, which also feeds the divider's gate, was
left to the router. It is not merged.

Run T14: the input window
-------------------------

Run T14 took the top at 2e76b2e (the present RTL and flow) from synthesis
through global routing on run P23's partition views, to read the tree and
the input hold repair before the top is rebuilt. The placement gate found
no unconstrained endpoint. At the tree stage the partitions' branches lie
at 489.3 to 490.4 ps, with their views' insertion, and 22 of the 80 taps
come later. The late taps are not the large ones (tap 6_2, 119 pins, at
488.0 ps) but those in the side margins at the end of long feeds:

.. list-table::
   :header-rows: 1

   * - tap
     - pins
     - place (um)
     - feed
     - branch mean (ps)
   * - 2_0
     - 4
     - 3, 18
     - 82 um along the spine from column 0's tap node, 150 um down the west
       margin, three BUFx16f
     - 534.6
   * - 2_37
     - 108
     - 164, 179
     - three BUFx16f from column 0's tap node
     - 533.2
   * - 2_32
     - 109
     - 3, 182
     - three BUFx16f from column 0's tap node
     - 503.9
   * - 6_7
     - 59
     - 671, 153
     - three BUFx16f from column 3's tap node, down the east margin
     - 511.8

A smaller TAP_PINS would not move them, so it was left at 120.

Global routing's hold repair added 831 buffers at SS in the functional
mode (worst -105.0 ps, core_pin_rst_n_reg/D), 12 at SS in shift mode, 677
at FF in the functional mode (worst -61.5 ps, u_dist.u_wgt.pin_data[20]_reg/D,
after the SS buffers) and 120 at FF in shift mode. Setup at SS then reads
-154.8 ps (TNS -11.3 ns), every one of the worst endpoints a feature or
weight pin register:

.. code-block:: text

   644.74  644.74   clock network delay (propagated)
   455.00 1099.74 v input external delay
    33.13 1135.60 v hold18908/Y (BUFx2_ASAP7_75t_R)
   ...                                             (ten hold buffers)
     0.15 1436.19 v u_dist.pin_data[5]_reg/D (SDFHx1_ASAP7_75t_R)
   482.38 1391.38   clock network delay (propagated)
   -97.16   slack (VIOLATED)

The budgets count from the mean arrival at the port registers, through a
-reference_pin. For setup the reference register's clock is taken late
(644.7 ps) and the pin register's early (482.4 ps), and for hold the other
way, with no common-path credit, so the input's setup check keeps 292 ps
of its 454 ps before uncertainty and setup time, and the hold check asks
for about as much delay as the two branches differ. The hold buffers that
FF asks for are 2.5 times as slow at SS, so the window between the two
checks closes on the inputs. This is the cause of F31's 78 setup misses
on the inputs. The derate grows with the insertion at the port registers,
so only a shorter tree to them narrows it; that was not tried.

Run T15: the input window on both corners
-----------------------------------------

Run T15 is the top's part of sign-off run F32 (the RTL of 6a6b855 and the
flow of 2e76b2e, on run P25's partition views). Its global-routing stage
added 885 hold buffers at SS in the functional mode, 86 at SS in shift
mode, 496 at FF in the functional mode and 106 at FF in shift mode. Read
again on that stage's database with OpenSTA (global-route parasitics, one
corner a session, as the flow's sessions), setup at SS is -115.0 ps (TNS
-7.87 ns), every one of the worst endpoints a feature pin register. The
path from feat_tdata[14] to u_dist.pin_data[14]_reg carries eleven hold
buffers and its input buffer, 405.2 ps at SS and 160.5 ps at FF. Its
checks:

.. list-table::
   :header-rows: 1

   * - check
     - reference register (clock taken)
     - pin register (clock taken)
     - difference
     - slack
   * - setup at SS
     - u_merge.fifo[32][17]_reg, column 3, tap 6_3 (late, 586.2 ps)
     - u_dist.pin_data[14]_reg, column 0, tap 2_7 at the end of a
       two-buffer feed (early, 477.0 ps)
     - 109.2 ps
     - -115.0 ps
   * - hold at SS
     - the same (early, 469.7 ps)
     - the same (late, 592.8 ps)
     - 123.0 ps
     - +200.3 ps
   * - hold at FF
     - part_feat_halo[3]_reg, column 2, tap 5_5 behind three BUFx4 delay
       stages (early, 349.7 ps)
     - the same (late, 462.1 ps)
     - 112.4 ps
     - +39.5 ps

Each corner's session picks its own reference, the register nearest that
corner's mean arrival. What closes the window:

- The shared trunk from clk to the spine root counts against both checks:
  setup at SS takes it late for the reference (242.8 ps) and early for the
  pin register (190.8 ps), 52.0 ps apart, and hold at FF 41.5 ps the
  other way. The reports give 0.00 ps of clock reconvergence pessimism on
  these paths, so the common path earns no credit.
- At SS the two registers' clocks, each taken halfway between early and
  late, lie 7 ps apart, so the derates alone take 109 ps from setup and
  123 ps from hold there. SS alone leaves room: hold asks for about 117 ps
  of data delay and setup allows about 290.
- At FF the hold check finds 112.4 ps between the reference taken early
  and the pin register taken late, and asks for 121 ps of data delay on
  the input. Buffers that give it cost 2.5 times as much at SS (405.2
  against 160.5 ps on this path), so FF hold and SS setup cannot both be
  met with buffers. The FF session sees no SS setup and buffers until FF
  hold is met.

Not tried: less insertion at the port registers, or a reference and pin
registers on branches of the same make-up, so that the derates and the
difference between the corners shrink together.

Runs T19, T19a and T20: the clock-path slew limit
-------------------------------------------------

The top's SDC limits clock paths to 70 ps of transition. The timer holds a
pin to a clock's clock-path limit only while that clock is ideal, so with
propagated clocks the flow's reports and the sign-off command's electrical
check held the tree's pins to the 150 ps data limit, and run F34 passed.
Measured against 70 ps, the routed tree of T18 (commit 58a36bb, built
again from a clean checkout) had 18 pins over at SS and 16 at TT and FF in
the functional mode, the worst clkbuf_spine_column_1/A at 114.2 ps at SS
and 107.8 ps at FF. The slews barely change with the corner, so the wire,
not the driver, sets them. checks/clock_slew.tcl now holds every pin of
each level's clock network to the SDC's clock-path limit on sign-off's
exported layout and extraction, in both modes at SS, TT and FF.

The old spine had a single root node and a single node for each half of
the array, each driving two legs, and each half node drove two 85 um legs
into two CKINVDCx16 inputs. T19a (a scratch run of the old flow/cts_top.tcl
on T19's placement) read, on the placement estimate at SS::

   clkbuf_spine_column_0 to _3/A   78.5 to 78.6 ps
   clkbuf_feed_2_0_1_0/A           77.5 ps (a BUFx16f feed every 150 um)
   clkbuf_spine_middle_0, _1/A     73.5, 74.2 ps
   clkbuf_spine_half_0, _1/A       67.1, 67.6 ps
   clkbuf_trunk_1 to _5/A          48.2 to 49.5 ps

The new spine has one inverter for each direction at the root and at each
half, legs repeated at half a trunk step, and a branch inverter halfway to
each column node, so that each inverter drives one leg into one or two
loads; the trunk's last inverter stands at its end, so that the root pair
and the divider's gate hang on a short net, and the control clock's return
trunk is repeated at half a trunk step.

T19 built the top with it through detailed routing (TRUNK_STEP 80 um,
FEED_STEP 90 um). Every spine, trunk and return pin read at most 46.0 ps on
the placement estimate, but after routing, on the flow's extraction at SS
(route.odb and route.spef), the feeds and the half inverters read half as
much again or more::

   clock pins 9311, over 70 ps: 2
   clkbuf_feed_1_0_0_0/A    75.9 ps
   clkbuf_feed_1_2_0_0/A    74.3 ps
   clkbuf_spine_half_0/A    68.0 ps
   clkbuf_spine_half_1/A    66.3 ps
   clkbuf_trunk_5/A         66.2 ps

T20 therefore has TRUNK_STEP 60 um (spine and return legs 30 um or less)
and FEED_STEP 60 um. On its placement estimate the spine, trunk and return
pins read 41.2 ps at most (clkbuf_return_0/A), the column nodes 34.2 to
34.6 ps and every feed under 31 ps; the highest clock pins are three leaf
clock gates' outputs (_31812__leaf3/GCLK 51.5 ps) and their registers,
which the tree builder makes.

T20 was routed with 4 router violations left for the routed repair
(setup -8.2 ps at SS at global routing, against T19's -42.1 ps). On the
flow's extraction of its routed database at SS, in both modes::

   clock pins 9333, over 70 ps: 0
   u_regs.log_entry[80]_reg/CLK            58.3 ps (a leaf of the tree builder)
   clkbuf_leaf_12_clkbuf_tap_3_2_net/A     55.8 ps
   clkbuf_spine_branch_1/A                 54.9 ps
   clkbuf_return_6/A                       54.0 ps
   clkbuf_trunk_6/A                        47.8 ps
   clkbuf_spine_column_1/A                 46.8 ps

This is the flow's extraction, not sign-off's, before the top's ECO stages,
and TT and FF were not read; no sign-off and no checks/clock_slew.tcl ran
on a top with the new spine.

The extra stages cost insertion. The partition branches' pin arrival with
the view's insertion read 491.8 ps in T19a's first balancing round, 493.0 ps
in the first trial of the new spine (TRUNK_STEP 80 with legs of a whole
step), 510.9 ps in T19 and 533.3 ps in T20, which moves the flat insertion
figure (656.7 ps in X5, against 600 ps) the wrong way.

T19 also read setup at SS of -164.2 ps after routing and -14.4 ps after
the threshold-voltage ECO, against -114.6 and +19.1 ps for T15 with the old
spine; which paths lost it was not traced. T19 was stopped in its routed
repair for T20.

T20's ECO stages and run F36q: hold at the input ports and one port register
----------------------------------------------------------------------------

T20 went on through every remaining stage at commit fd60c85. The
threshold-voltage ECO took setup at SS from -153.15 to +1.44 ps with 1,543
SLVT twins; the routed repair took 3,541 s and the last ECO's two rounds
2,639 s. After the third round (eco_fix3) the flow read setup -23.29 ps at
SS (TNS -98.96 ps), hold -18.39 ps at FF in the functional mode and
-19.93 ps in the shift mode, and +1.30 ps at TT.

Run F36q is ``signoff run signoff/conv_top.toml --only
slack,electrical,clocks`` on T20's finished layout (its own output
folder)::

   setup func SS   -23.3 ps  wgt_tdata[49] to u_dist.u_wgt.pin_data[49]_reg, 9 endpoints
   hold  func FF   -18.4 ps  rst_n to core_pin_rst_n_reg, 82 endpoints
   hold  shift TT   -0.1 ps
   hold  shift FF  -19.9 ps  93 endpoints
   electrical      13 of 13 items pass (pins of a propagated clock held to 150 ps)
   clocks          port_skew/func/SS: ctrl_phase_reg/CLK 55.45 ps from the mean
                   (0.6322 against 0.5767 ns; limit 45.45 ps); port_skew/func/TT 46.3 ps

checks/clock_slew.tcl was not run on F36q's exports before the session
that held them ended.

Hold: in debug sessions on T20's databases that read the extraction before
the constraints, as sign-off does, the routed repair left FF hold at
-0.87 ps (u_dist.pin_data[47]) and core_pin_rst_n_reg at -22.0 ps of setup
and +4.22 ps of hold. The last ECO's first round gave SLVT twins to the
input ports' paths, which took them to +60 ps of setup at SS and -18.1 ps
of hold at FF, because its FF step gives a twin back only where a path did
not already miss the 8 ps hold target before the twins. On T20's chains an
SLVT BUFx2 gave about 9.3 ps of hold at FF for 21 ps of setup at SS and an
RVT BUFx2 12.5 ps for 33 ps, against 3.3 ps of setup for each ps of hold
when a twin is given back. Commit 4721837 therefore adds a chain of hold
buffers at each endpoint pin under the target at FF in either mode, the
cheapest mix of the two that reaches it within the setup room at SS.

Port register: ctrl_phase_reg stands at the southwest corner on the tap at
the end of the five-repeater feed from column 0, under two levels of the
tree builder (about 20 ps each at SS) that drive only it and
u_dist.pw_shift_q[1]_reg. On T20 it kept +41.2 ps of setup at SS on its D
pin and +29.6 ps (SI) and +120 ps (D) of hold at FF, so one stage less
clock delay fits. Commit 4721837 moves its clock pin one stage up the tree
after the tree builder (CTS_LIFT_PINS).

Run T21 took T20's routed database through a first version of these
changes; it ended with the session in the last ECO's first round, whose
plan had put 93 hold buffers on 69 endpoints and left 84 endpoints short of
the 8 ps target within their setup room. It gave no result.

Run T18b and X8: the check on the old spine
-------------------------------------------

Run T18b is the top's clock tree of commit 58a36bb (the old spine:
TRUNK_STEP 80 um, FEED_STEP 150 um, flow/cts_top.tcl of that commit) on the
placement of run T22, which the flow of the present commit builds with
the same content as at 58a36bb, since no file that the stages up to
placement read has changed. It ran the tree stage, global routing with the
three hold sessions, and detailed routing (three threads, 4,538 s, 0
violations), by hand in a scratch folder, not through make. At the tree
stage the partition branches read 491.8 to 492.3 ps with the view's
insertion (533.3 ps with the new spine, T22); global routing read setup
-0.29 ps at SS (-17.72 ps in T22).

Run X8 is checks/clock_slew.tcl on T18b's routed netlist and the flow's
extraction of it (route.odb and route.spef; not sign-off's extraction,
and before the ECO stages), in both modes at SS, TT and FF. It fails in
all six, as the sign-off of T18's finished layout did::

   clock_slew conv_top func  SS pins 9170 over 17 worst_ps 113.0 limit_ps 70 FAIL
   clock_slew conv_top func  TT pins 9170 over 16 worst_ps 105.9 limit_ps 70 FAIL
   clock_slew conv_top func  FF pins 9170 over 16 worst_ps 106.6 limit_ps 70 FAIL
   clock_slew conv_top shift SS pins 9170 over 17 worst_ps 113.0 limit_ps 70 FAIL
   clock_slew conv_top shift TT pins 9170 over 16 worst_ps 105.9 limit_ps 70 FAIL
   clock_slew conv_top shift FF pins 9170 over 16 worst_ps 106.6 limit_ps 70 FAIL

   at SS, both modes:
   clkbuf_spine_column_1/A 113.0 ps     clkbuf_spine_middle_0/A 85.0 ps
   clkbuf_spine_column_0/A 108.6 ps     clkbuf_spine_middle_1/A 84.9 ps
   clkbuf_delay_tap_8_0_0_0/A 104.6 ps  clkbuf_return_2/A 82.7 ps
   clkbuf_spine_half_0/A 100.6 ps       clkbuf_return_0/A 81.8 ps
   clkbuf_delay_tap_2_2_0_0/A 98.4 ps   clkbuf_trunk_4/A 81.6 ps
   clkbuf_tap_2_3/A 95.8 ps             clkbuf_spine_half_1/A 78.9 ps
   clkbuf_spine_column_2/A 93.4 ps      clkbuf_spine_root/A 75.8 ps
   clkbuf_spine_column_3/A 91.1 ps      u_clkrst.u_ctrl_gate.u_icg/CLK 75.2 ps
                                        clkbuf_feed_3_0_0_0/A 72.7 ps

At TT and FF the same pins are over but clkbuf_return_0/A (16 pins, worst
clkbuf_spine_column_1/A 105.9 ps at TT and 106.6 ps at FF). The figures lie
within 1.2 ps of those of the sign-off of T18's finished layout (18 pins at
SS, worst 114.2 ps), and they give the shift mode at TT and FF, which that
report failed without figures, the same pins as the functional mode.

Runs T22, F38 and X9: the new spine finished
--------------------------------------------

Run T22 is the top's stages of ``make signoff`` in an empty build folder,
after the partition's (P27) and beside its sign-off run (F37): the new
spine (TRUNK_STEP and FEED_STEP 60 um), ctrl_phase_reg's clock pin moved
one stage up its tap's tree after the tree builder (the log reads "lifted
ctrl_phase_reg/CLK from clknet_1_1__leaf_clkbuf_tap_0_0_net to
clknet_0_clkbuf_tap_0_0_net" and the removal of the buffer left without
loads), and the last ECO with hold-buffer chains. The stages took 216
minutes (global routing 1,585 s, routing 3,160 s, routed repair 3,412 s,
last ECO 2,651 s and 1,049 s). Up to the tree stage T22 is T20 with the
moved pin: the partition branches read 533.3 ps, as in T20.

Flow figures at SS (setup) and FF (hold), each read on the stage's own
extraction::

   global routing          setup  -17.72 ps  (T20: -8.2)
   routing                 setup -135.89 ps, 7 router violations
   threshold-voltage ECO   setup  +13.43 ps, FF hold -23.69 ps
   routed repair           0 router violations
   last ECO, two rounds    setup  -61.81 ps, FF hold -6.53 (func) -9.12 (shift)
   third round             setup  -60.59 ps, FF hold -6.55 / -9.18
   finishing               setup  -67.12 ps

The last ECO's first round gave 488 twins and 93 hold buffers on 76 of
107 endpoints under the 8 ps hold target at FF, the second 174 twins and
67 buffers on 50 of 115, the third 25 twins and 10 buffers. The first
round's buffers gave less than planned: the SLVT pairs on
u_dist.u_wgt.pin_data[41] and [42] took FF hold from -19.3 and -18.7 ps to
-4.6 and -3.5 ps and setup at SS from +57.5 and +56.4 ps to +24.0 and
+21.9 ps, about 7.3 ps of hold for 17 ps of setup a buffer, against the
9.3 and 21 ps of T20's chains with which the round planned; the third
round plans with the measured figures (commit 88adcce). After the second
round the input ports' pin registers held both ends of the window:
core_pin_rst_n_reg at -61.8 ps of setup at SS with nine hold buffers of
the routed repair's FF round on its path, none of which could be taken
off while FF hold kept 8 ps, and u_dist.pin_data[43] at -9.1 ps of FF hold
with 14.2 ps of setup at SS. The figures of the third round's plan are in
the stage's eco_fix/holdbuf_short.txt (97 endpoints short of the 8 ps
target).

Run F38 is ``signoff run signoff/conv_top.toml -j 10 --record`` on T22, as
``make signoff-top`` runs it but with ten jobs and the record. Its items,
as far as it had run when this record was written::

   FAIL slack        setup/func/SS -60.6 ps  rst_n to core_pin_rst_n_reg/D, 75 of 14,140 endpoints
                     hold/func/FF   -6.6 ps  feat_tdata[43] to u_dist.pin_data[43]_reg/D, 11 endpoints
                     hold/shift/FF  -9.2 ps  the same path, 16 endpoints
   FAIL electrical   slew/func and slew/shift at SS, TT and FF: 6, 6 and 5 pins over 150 ps,
                     worst u_part3/wgt_data[14] 240.1 ps at SS, slewfix3_422457/A 225.3 ps
   PASS clocks 13 of 13, routing, lvs, ir, mutants, gatesim 24 of 24, placement, parasitics,
        corners, grid, power, macros, exceptions, constrained, sdc, equiv, rtl, structure,
        crossings, coverage, size, design, bench, lock
   not ended: drc, goals, levels, record

Run X9 is checks/clock_slew.tcl on F38's exported layout and extraction,
and flow/report_spine.tcl on the same at SS::

   clock_slew conv_top func  SS pins 9332 over 0 worst_ps 59.3 limit_ps 70 PASS
   clock_slew conv_top func  TT pins 9332 over 0 worst_ps 53.6 limit_ps 70 PASS
   clock_slew conv_top func  FF pins 9332 over 0 worst_ps 54.8 limit_ps 70 PASS
   clock_slew conv_top shift SS pins 9332 over 0 worst_ps 59.3 limit_ps 70 PASS
   clock_slew conv_top shift TT pins 9332 over 0 worst_ps 53.6 limit_ps 70 PASS
   clock_slew conv_top shift FF pins 9332 over 0 worst_ps 54.8 limit_ps 70 PASS

   spine inputs at SS, highest: clkbuf_spine_branch_1/A 56.3 ps, clkbuf_return_6/A 55.6 ps,
   clkbuf_trunk_6/A 53.6 ps, clkbuf_return_0/A 50.9 ps, clkbuf_spine_half_0/A 48.0 ps,
   clkbuf_spine_column_1/A 47.8 ps (T18b: 113.0 ps)

The new spine meets the clock-net limit with 10.7 ps to spare at SS, and
ctrl_phase_reg no longer fails the port-register check. What it costs is
the input window: the top's registers and the partitions sit 41.5 ps later
in the tree, and on T22 the pin registers' paths miss setup at SS and hold
at FF together after three ECO rounds. Not tried: less insertion at the
port registers (a tap fed from the trunk before the H-tree), or settling
whether the missing reconvergence credit on the shared trunk is right for
a reference-pin input delay.
