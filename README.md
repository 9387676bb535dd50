# Elderberry-CONV

Elderberry-CONV is the checksum-protected depthwise-pointwise convolution
unit of a camera SoC's safety NPU. It computes a fused int8 depthwise 3x3
and pointwise layer over a 240-column image in eight identical partitions,
checks every result with row, residue, column and segment checksums, and
recomputes a pixel group that fails its verdict. The target is ASAP7 at the
automotive grade, 1.1 GHz at SS (0.63 V, 100 C). The hardened partition
`conv_part` is placed eight times in the top `conv_top`, which holds the
AXI4-Lite registers, the stream distributor, the result merge and the
checker.

![conv_top after its finishing stage in run T22: eight partitions, the top's logic in the spine and channels](runs/conv_top_t22.png)

## State on the present RTL (runs T18, F34, P27, F37, T22 and F38)

**The top is not signed off.** Its last layout that passed the sign-off
command, T18 (commit 58a36bb, run F34, SIGNOFF PASS), misses the
requirements' 70 ps limit on clock nets, which the command does not judge
(Known issues), so it is not a signed-off layout. The present flow builds a
new clock spine; its layout, run T22, meets the 70 ps limit on every clock
pin but misses setup, hold and the data slew limit in sign-off (run F38).
The partition is signed off (run F37). Nothing was released from these
runs; release 1.1 (tag v1.1, run F22) and release 1.0 are unchanged.

Run P27 and T22 are the stages of `make signoff` in an empty build folder:
the partition's stages at commit fd60c85 (its flow unchanged since
97431dc) and its sign-off run at 4721837, the top's
stages up to the routed repair (eco_route) with the flow of commit
4721837, the last ECO's first two rounds (eco_fix) with that of 4048bdd,
and its third round (eco_fix3), finishing, GDS and views with that of
88adcce. Run F38 is `signoff run signoff/conv_top.toml -j 10 --record` on
T22, as `make signoff-top` runs it; it had not ended when these figures
were written (DRC, drop and the record were still running), so no verdict
of F38 stands. The records are in runs/runs.rst, runs/conv_top_clock.rst
and runs/signoff.rst.

- **conv_part is signed off**: SIGNOFF PASS, 29 checks, in run F37 on P27,
  the same layout as P25 and P26: setup +7.4 ps at SS, hold +8.0 ps at FF
  in both modes, 0 router and DRC violations, LVS clean, bench 15 of 15,
  mutants 28 of 30, gate-level bench 24 of 24. checks/clock_slew.tcl on
  its exports: 0 of 18,240 clock pins over 70 ps in both modes at SS, TT
  and FF, worst 59.6 ps at SS (run X7).
- **conv_top, T22 (the present flow)**: checks/clock_slew.tcl on F38's
  exported layout and extraction finds 0 of 9,332 clock pins over 70 ps in
  both modes at SS, TT and FF, worst 59.3 ps at SS, 53.6 ps at TT and
  54.8 ps at FF (run X9). In F38 the clocks check passes all 13 items
  (port registers within the limit; ctrl_phase_reg's clock pin now hangs
  one tree stage higher), and routing, LVS, static drop, gate-level bench
  (24 of 24), mutants, placement, parasitics, corners, grid, power, macros,
  exceptions, constrained, sdc, equiv, rtl, structure, crossings, coverage,
  size, design, bench and lock pass. It misses:
  - setup at SS in the functional mode, -60.6 ps, rst_n to
    core_pin_rst_n_reg/D, 75 of 14,140 endpoints (TNS -1,551 ps), all on
    the input ports' pin registers;
  - hold at FF, -6.6 ps in the functional mode (11 endpoints) and -9.2 ps
    in the shift mode (16), feat_tdata[43] to u_dist.pin_data[43]_reg/D;
  - the data slew limit of 150 ps: 6 pins over at SS and TT, 5 at FF, in
    both modes, worst u_part3/wgt_data[14] at 240.1 ps (SS) and
    slewfix3_422457/A at 225.3 ps, on nets that the last ECO's third round
    buffered or routed again.
  The input ports' window is the cause of both timing misses: with the new
  spine the top's registers and the partitions' pins sit 41.5 ps later in
  the tree than with the old one (533.3 against 491.8 ps at the tree stage,
  runs T22 and T18b), and the pin registers' paths need about 2.3 ps of
  setup at SS for each ps of hold at FF that a buffer gives
  (runs/conv_top_clock.rst).
- **conv_top, T18 (commit 58a36bb)**: SIGNOFF PASS in F34 (setup +15.7 ps
  at SS, hold +2.9 ps at FF, routing, DRC and LVS clean, drop 9.95 mV), but
  17 to 18 clock pins over 70 ps at SS and 16 at TT and FF in both modes
  (Known issues), so it does not meet the requirements.
- **Flat figures on T22** (checks/clock_insertion.tcl on F38's and F37's
  exports, run X9): the core clock's insertion at SS is 727.8 ps with
  138.1 ps of skew (requirement 600 and 100; T18: 656.7 and 121.4 ps in
  X5), and the control clock's 700.6 ps with 96.8 ps (700 and 100; T18:
  606.4 and 41.9 ps), both worse than on T18, as the new spine's extra
  stages predicted (pending row clock_insertion). Flat timing across the
  hierarchy on T22 was started and had not ended, so it is not measured;
  the pending row flat_timing keeps X5's figures of T18 (func SS setup
  -22.8 ps).
- Scan and four-state run beside T22's views (`make sims`): the
  partition's routed netlist shifts through 12 of 12 chains and the
  four-state run passes 20 of 20 checks; the top's scan shift simulation
  (100 chains) had not ended when these figures were written.

## Known issues

The sign-off command's electrical check holds the pins of a propagated
clock to the 150 ps data limit, not to the SDC's 70 ps clock-path limit,
because the timer applies a clock-path limit only to an ideal clock. The
project's check checks/clock_slew.tcl (`make checks-layout`) stands in: it
holds every pin of each level's clock network to the SDC's clock-path
limit on sign-off's exported layout and extraction, in both modes at SS,
TT and FF.

The top's last layout that passed the sign-off command is T18 (commit
58a36bb, run F34). It misses the requirements' 70 ps clock-net limit. The
first four figures are those of a sign-off of commit 58a36bb from a clean
checkout; the shift mode at TT and FF, which that report failed without
names or figures, comes from run X8, checks/clock_slew.tcl on T18b (the
clock tree of 58a36bb on the same placement, routed, the flow's
extraction), which reads the functional mode within 1.2 ps of those
figures:

| item | figure | state |
|---|---|---|
| conv_top:electrical:slew/func/SS | 18 pins over 70 ps, worst clkbuf_spine_column_1/A 114.2 ps, clkbuf_spine_column_0/A 109.1 ps | open on T18; met on T22 (59.3 ps, X9) |
| conv_top:electrical:slew/func/TT | 16 pins over, worst clkbuf_spine_column_1/A 107.1 ps, clkbuf_spine_column_0/A 101.8 ps | open on T18; met on T22 (53.6 ps) |
| conv_top:electrical:slew/func/FF | 16 pins over, worst clkbuf_spine_column_1/A 107.8 ps, clkbuf_spine_half_0/A 103.7 ps | open on T18; met on T22 (54.8 ps) |
| conv_top:electrical:slew/shift/SS | 18 pins over, worst clkbuf_spine_column_1/A 114.2 ps, clkbuf_spine_column_0/A 109.1 ps | open on T18; met on T22 (59.3 ps) |
| conv_top:electrical:slew/shift/TT | 16 pins over, worst clkbuf_spine_column_1/A 105.9 ps, clkbuf_spine_column_0/A 101.5 ps (X8) | open on T18; met on T22 (53.6 ps) |
| conv_top:electrical:slew/shift/FF | 16 pins over, worst clkbuf_spine_column_1/A 106.6 ps, clkbuf_spine_column_0/A 102.3 ps (X8) | open on T18; met on T22 (54.8 ps) |

T22, built by the present flow with the new spine, meets the clock-net
limit but not the rest of sign-off (F38, above): setup/func/SS -60.6 ps,
hold/func/FF -6.6 ps, hold/shift/FF -9.2 ps, and slew/func and
slew/shift at SS, TT and FF with 5 or 6 data pins over 150 ps (worst
240.1 ps at SS). Neither layout is therefore signed off. The last ECO's
scripts at commit 88adcce are the flow's, and no ECO script or patch was
set aside.


## State after release 1.1

Run F29 is `make signoff` in a clean checkout of commit 89c9aa8. The top
now routes across the partitions, its grid has M5 straps of its own in the
side margins, and a routed repair stage (flow/eco_route_top.tcl) repairs
the slew limit, setup by sizing and hold on the extracted wires after the
threshold-voltage ECO. The records are in runs/signoff.rst and
runs/conv_top_route.rst.

- **conv_part is signed off**: SIGNOFF PASS, 29 checks, in F29 on R20's
  layout, which the changes leave as it was.
- **conv_top is not signed off**: SIGNOFF OPEN, 26 checks passed, in F29.
  Routing, DRC and LVS find nothing, the static drop passes at 1.82% on
  VDD and 1.84% on VSS (F27: 2.10% on VSS in the west margin), and hold
  passes at SS and TT. Open, each on its row in `signoff/pending`:
  - setup at SS, -46.9 ps on 7 endpoints, on the core reset's path to
    res_tvalid_reg, where the repair's FF round put three hold buffers;
  - hold at FF, -2.2 ps on one endpoint of the same reset path;
  - 53 pins over the slew limit at SS (F26: 181), on nets that the repair
    routed again with long runs on M2 to M4;
  - two port registers 80.9 ps from the mean at TT and 109.5 ps at FF,
    behind the delay line of tap 2_0;
  - the record, which needs a passing run.
- A trial of the repair on branch eco-guides (E10, sign-off run F30 with
  `--only`) meets hold at every corner and leaves 9 slew pins, but misses
  setup by 61.7 ps on the res_tready paths, whose resized cells' nets the
  global router left on M2 to M4. It is not merged.
- `make signoff` ended with both sign-off runs, the scan and four-state
  simulations and `make handoff` at status 0, and `make checks-layout` at
  2: flat timing and flat clock insertion miss (Targets below). The
  hand-off of F29 (35 files and manifest.json at commit 89c9aa8) is in its
  build and was not released; release 1.1's views remain those of F22.

## Release 1.1

Release 1.1 is cut from run F22, `make signoff` in a clean checkout of
commit 41f7d14. Every figure below comes from F22 unless the table names
another run, and runs/signoff.rst records it. Release 1.0 (run F20, commit
b6fb442, tag v1.0) differs in the top's ECO stage, which was off there,
and in `make signoff`, which now starts the top's sign-off run after the
partition's. The commits after release 1.1 change the top's flow, as the
section above says.

- **conv_part is signed off**: SIGNOFF PASS in F22 on run R20's layout (29
  checks, among them setup and hold at every corner in both modes, the
  clock checks, static drop 0.933%, equivalence with the RTL, the
  gate-level bench, mutants, DRC, LVS and routing with no marker), and
  SIGNOFF PASS with the release bars (`signoff run --release` on F22's build, run F23).
- **conv_top is not signed off**: SIGNOFF OPEN in F22 on run R24's routed
  top. The router left 5,556 violations with 1,620 shorts at the two
  crossings of the vertical channels with the spine, where the top's own
  logic is piled and about 500 horizontal tracks must carry twice as many
  nets (runs/conv_top_route.rst, run N1). LVS finds 114 shorts, VDD to VSS
  among them through those router shorts, and DRC 741 markers at the same
  places. The top's ECO now swaps cells only for their twins in another
  threshold voltage and moves no wire (flow/eco_top.tcl): setup at SS
  went from -106.5 ps on 97 endpoints (F20) to -53.6 ps on one, res_tready
  to res_tvalid_reg. Hold still misses by 12.8 ps at TT on the merge
  store's scan paths and by 33.6 ps at FF on the core reset's pin
  register, and 291 pins exceed the slew limit at SS. A routed repair
  stopped with DRT-1231 in run F18. With the release bars the top read
  SIGNOFF FAIL on the same items in F21 (release 1.0). F24, the same on
  F22's build, reads SIGNOFF FAIL on the same items and its record.
- `make handoff` in F22 collected the hand-off views of both levels
  (35 files and a manifest naming commit 41f7d14), the clock-layer
  reports and the aging-derated timing at SS and FF in both modes, and
  failed on the top's clock wires, its only failing gate (the derated
  timing is reported, not judged).
- The project's own checks in F22: the partition's clock wires, the
  floorplan figures, the SLVT share, the scan shift of every chain of both
  levels and the four-state run pass; flat timing, flat clock insertion
  and skew, and the top's clock wire layers miss.

Every miss is listed in `signoff/pending` with its figure, its cause and
the attempts made, and below.

## Targets

Partition and top timing is sign-off's (extracted parasitics, each corner
in its own session, the grade's derates). Every timing figure rests on
typical-only SRAM views, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, conv_part | met at SS and FF, func and shift | func SS +7.4 ps, TT +233.0 ps, FF +283.4 ps; shift met (F29: SS +11.0 ps) | F32b |
| hold, conv_part | met at every corner | SS +27.8 ps, TT +16.3 ps, FF +8.0 ps, both modes (F29: FF +12.5 ps) | F32b |
| setup, conv_top | met at every corner | T22: func SS -60.6 ps on 75 of 14,140 endpoints (TNS -1,551 ps, rst_n to core_pin_rst_n_reg, the input ports' pin registers), TT and FF met, shift met (F38, not ended); T18: SS +15.7 ps, TT +120.7 ps, FF +172.1 ps (F34) | F38, F34 |
| hold, conv_top | met at every corner | T22: FF -6.6 ps on 11 endpoints (func) and -9.2 ps on 16 (shift), feat_tdata[43] to u_dist.pin_data[43]_reg; SS and TT met (F38, not ended); T18: SS +24.9 ps, TT +15.7 ps, FF +2.9 ps (F34) | F38, F34 |
| flat timing across the hierarchy | met at SS and FF, both modes | func SS setup -22.8 ps (TNS -330.7 ps, spine registers into partition registers; the top alone reads +15.7 ps), hold +24.0 ps; func FF setup +170.5 ps, hold +2.9 ps; shift SS and FF met (hold +24.0 and +2.9 ps); F29: func SS setup -47.5 ps, FF hold -2.2 ps | X5 |
| derated timing (cells 1.092/0.95, nets 1.05/0.95, memories 1.144/0.90) | met at SS and FF, both modes | conv_part met (setup +7.4 ps, hold +8.0 ps, F32b); conv_top met (setup +15.7 ps, hold +2.9 ps, F34); flat func SS setup -22.8 ps, the rest met (X5); release 1.1: -54.0 ps and -33.6 ps (F22) | F32b, F34, X5 |
| routing, DRC and LVS, conv_top | no violation, no marker beyond a stock block, no short | routing and DRC pass, LVS clean; the flow's router left 0 violations in each ECO round (T16 to T18); F32 on T15: one M4 corner-spacing violation; release 1.1: 5,556 violations, 741 markers, 114 shorts (F22) | F34 |
| other checks, conv_top | pass | lock, design, size, structure, equiv, bench, coverage, crossings, rtl, placement, parasitics, corners, power, gatesim, exceptions, constrained, sdc, macros, ir, mutants, lvs, drc, levels and goals pass | F34 |
| clock insertion, flat at SS | 600 ps (700 through the divider) | T22: core clock 727.8 ps, control clock 700.6 ps (X9); T18: 656.7 and 606.4 ps (X5); X4 on A7: 714.0 and 661.0 ps | X9, X5 |
| clock skew, flat at SS | 100 ps across the hierarchy | T22: core clock 138.1 ps, control clock 96.8 ps (X9); T18: 121.4 and 41.9 ps (X5); partition alone 43.1 ps in the flat run (its 60 ps share in the specification) | X9, X5 |
| clocks, conv_top | port registers within 45.5 ps of the mean, clock slew 60 ps at TT | T22: every item passes, 13 of 13 (F38); T20: ctrl_phase_reg 55.45 ps from the mean at SS and 46.3 ps at TT (F36q); T18: every item passes (F34) | F38 |
| slew and capacitance | within the limits (the command's electrical check; see clock-path slew for clock pins) | conv_part: 0 pins over (F37); conv_top T22: 6 data pins over 150 ps at SS and TT and 5 at FF in both modes, worst u_part3/wgt_data[14] 240.1 ps at SS (F38); T18: 0 pins over (F34) | F37, F38 |
| clock-path slew | 70 ps on every pin of a clock network (the SDC) | conv_part: 0 of 18,240 pins over in both modes at SS, TT and FF, worst 59.6 ps at SS (X7 on F37); conv_top T22: 0 of 9,332 pins over in both modes at SS, TT and FF, worst 59.3 ps at SS, 53.6 ps at TT, 54.8 ps at FF (X9 on F38's exports); T18: 17 to 18 pins over at SS, worst 114.2 ps (Known issues) | X7, X9 |
| clock slew, conv_part | 60 ps at TT | 42.7 ps; insertion 197.9 ps, skew 38.0 ps, port registers 15.0 ps from the mean | F32b |
| clock wires over 25 um on trunk layers | every one | conv_part 0 of 9 off M5 and M6; conv_top 0 of 65 off M6 and M7 | X5 |
| static IR drop | 3% of 0.63 V per rail, shared as 1% partition (6.3 mV) and 2% top (12.6 mV) | conv_part 5.55 mV (0.793%, F32b); conv_top 9.84 mV on VDD and 9.95 mV on VSS (1.41% and 1.42%, F34), each within its share; F29: 12.7 and 12.9 mV at the top | F32b, F34 |
| throughput at 32 channels | at most 32 cycles a group (eight 16-channel output pixels every 32 cycles) | 32.0 (19.68 at 16 channels) | B5, F32b |
| verdict latency | at most 12 cycles | 4 cycles by design, RTL assertion held in every run | B2 |
| bench, coverage | all runs pass, 90% of lines and branches | 15 of 15 runs at both levels; lines and branches 100% (1,789 and 691 at the top, 986 and 377 in the partition) | B5 |
| mutants, conv_top | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20; survivors 6 (the retire mask, proved equivalent in Q2) and 93 (proved again on the new sequencer) | B5, F34 |
| mutants, conv_part | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20; survivors 17, 24, 91, 95, 109 and 110, the earlier 17, 24, 90, 94, 107 and 108 (runs/bench.rst) | B5, F32b |
| gate-level bench | all runs pass | 24 of 24 at each level | F32b, F34 |
| netlist against RTL | equal | equal at both levels (equiv and rtl pass) | F22 |
| SLVT share | at most 32% of cells | 3.2% conv_part, 15.3% conv_top (4,813 of 31,499 cells), 3.7% over the hierarchy | X5 |
| top channels | at most 12 um | 11.88 um between partitions, 5.94 um margins | X5 |
| partition utilization at global placement | 53% | 54.3% (check band 53 to 60) | X5 |
| scan chains | at most 1,500 flops, each shifts | 12 a partition, 4 at the top, 100 over the hierarchy, the longest 1,447 flops (T18); the routed netlists shift through 12 of 12 (F32) and 100 of 100 chains (Z1, on T18) | F32, Z1 |
| four-state run after reset | no control output unknown | 20 of 20 checks pass | F32 |
| cells | corrected plan: 69,256 a partition, 19,725 of the top's own, 573,773 in all at synthesis (S6) | a partition 65,828 at synthesis and 78,670 placed after routing (F32b; F22: 82,054); the top 19,797 at synthesis and 31,499 placed after routing, 519,245 over the hierarchy (F34) | F32b, F34 |
| die | 2:1 rectangle, at most 234,100 um2 (partition 25,300) | 676.56 x 338.28 um (228,866 um2), partition 157.14 um square (24,693 um2) | F22 |
| power at TT, workload | estimate | 67.9 mW a partition (F32b); the top with the partitions 565.0 mW (543.4 mW of it in the eight partitions, clock 15.0 mW, leakage 0.15 mW; F34) | F32b, F34 |

## RTL freeze

The RTL is frozen at commit 6a6b855 (the last change to rtl/).
The first full pass called for one RTL change, the tap slot rule of design
review D3, which a failing bench case found. The top's timing at global
routing (runs R12, R13 and R15) called for a second, design review D4.
axil_aresetn's pin register moved from clk to ctrl_clk, so the pin is
sampled on control edges and has the whole control period, as the other
AXI4-Lite inputs do. The die outline is 676.56 x 338.28 um, die_area_um2
228,866, with partitions of 157.14 um square at (6.48 + k x 168.912, 5.94)
for k = 0 to 3 and (6.48 + (k - 4) x 168.912, 174.96), mirrored about x,
for k = 4 to 7.

Sign-off run F29 called for a third change. Its setup at SS missed by
46.9 ps on 7 of 14,124 endpoints (TNS -179.9 ps), worst from
core_pin_rst_n_reg/QN to res_tvalid_reg/D. The result port's reset stop
came straight from the pin register at the southwest corner, so the path
had one cycle to cross the die to the result pins at the east edge, and no
placement or repair closed it. Since b88020b conv_merge takes the stop
from its own copy of the pin register (port_rst_n) beside the result pins.
res_tvalid now falls one core cycle later, still a cycle before the core
reset tree reaches the merge (Specification, section Resets).

Simulation against the interface specification then found four defects
and one missed requirement, mended in commits f54972b, 8148083 and
6a6b855, each with bench scenarios that fail before the mend (runs/bench.rst,
run B5):

- A frame now starts at the feature port. Between frames feat_tready opens
  only after the previous frame's last verdict and the 31-cycle guard,
  with CTRL.EN set and no packet under way into LAYER's sets, and the frame
  registers, STATUS.BUSY and the hold of the frame's weight sets follow on
  the next edge. A port counter passes exactly 240 x G x H beats, and a
  frame whose first beat has been taken completes after a control reset or
  CTRL.EN cleared.
- ctrl_phase and the core's phase flop take the divider's next value, so
  they agree with the divider one edge after power-up from any state.
- The AXI4-Lite port takes no read address while a read response waits and
  no write while a write response waits.
- A pointwise packet that ends on an even channel reads its last pair word
  back and keeps the odd channel (the weight memory has no write mask), and
  the weight port holds two more cycles after it (proof in
  tests/formal/wload_odd.sv, run Q3).
- A pixel starts every CIN cycles, not CIN + 1, so 32 channels run at 32.0
  cycles a group, the requirement's figure (33.0 before).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface (ports, registers, streams, checks), integration notes, design review |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM models |
| model/ | bit-exact reference model and the generator of the bench's cases |
| tests/cases/ | generated case files (model/make_cases.py) |
| tb/ | top-level testbench |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the kit grading script |
| checks/ | the project's own checks of the targets that the sign-off command does not measure |
| tests/scan, tests/xprop | scan shift simulation of a gate-level netlist, four-state run after reset |
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | run table, run records and layout pictures |

## Tools and commands

The project needs the machine's EDA set: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 kit in `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off. Python 3 needs
numpy, pytest and docutils.

- `make ci` is the test command, and `.ci/run` calls it: the model's tests,
  a check that the committed cases are the generator's, the four-state run,
  the documents, `signoff run --only lock,design,bench,coverage,mutants` at
  both levels, conv_part through global placement and scan stitching held
  to the floorplan and scan targets (`make ci-flow`), and `signoff run
  --early` at both levels.
- `make signoff` builds both levels from the sources to GDS and the hand-off
  views, runs the sign-off command on each level and then the project's own
  checks. The partition's sign-off run and the scan shift simulations of
  both levels and the four-state run (`make sims`) go alongside the top's
  build, and the top's sign-off run starts when the partition's has
  ended, since its levels check reads the partition's report. The
  clock-layer report, floorplan figures, SLVT share, flat timing
  across the hierarchy at SS and FF in both modes, and clock insertion and
  skew, and the clock-path slew of each level (`make checks-layout`)
  follow both sign-off runs. Each part's exit
  status is kept in build/signoff/status, and the target fails at the end
  if any part missed. From an empty build folder it routes both levels
  in full: in run F32 the partition's stages took 72 minutes and the
  top's 106 minutes (without the last ECO, which took 50 minutes for its
  first two rounds and 16 for the third in runs T17 and T18), and the
  top's sign-off run, most of it DRC, about two hours more. Each stage is skipped while its inputs are unchanged.
- `make handoff` collects GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
  and SDC of both levels, both sign-off reports, the clock-layer report of
  each level and the aging-derated timing of each level and flat at SS and
  FF in both modes in build/handoff, with a manifest of every file, the
  stage that made it and the commit. `make signoff` runs it last.
- The partition's layout passes through an ECO stage after detailed
  routing (flow/eco.tcl): hold and slew repair on the extracted wires at
  SS and FF, then routing again, and a second hold round
  (flow/eco_hold.tcl) that adds hold cells on that routed database, keeps
  two sites free beside each, routes again only the nets of the new cells
  and of the cells that touch them, and stops on any router violation
  left. The top's ECO (flow/eco_top.tcl) moves no wire. It
  swaps cells for their SLVT twins to repair setup at SS, puts the clock
  buffers that serve one failing register alone in RVT for useful skew,
  and swaps the cells of FF hold misses to RVT where SS setup has 120 ps
  of room, in five sessions that apply one swap list to the routed
  database. The top's routed repair (flow/eco_route_top.tcl) follows: a
  round at SS for the slew limit, setup by sizing and hold, and one at FF
  for hold, each on the extraction of the database before it, routing
  again only the nets of the changed cells and of the cells beside them,
  and the whole top after two DRT-1231 stops. The top's last ECO
  (flow/eco_fix_top.tcl; stages eco_fix, two rounds, and eco_fix3, one)
  follows on the routed repair's database, in sessions of one corner that
  read the extraction before the constraints, as sign-off does: SLVT twins
  on the paths under 15 ps of setup slack at SS, kept where FF hold stays
  at 8 ps, hold buffers taken off the paths that still miss within the
  same hold slack, a buffer halfway to each pin over 140 ps of slew at SS,
  and the nets of the changed cells routed again; the stage stops on any
  router violation left. The finishing stage swaps the drivers of any pin
  still over the slew limit to their SLVT twins, which changes no wire
  (flow/slew_twins.tcl).
- runs/signoff.csv holds the figures that `signoff run --record` wrote,
  the partition's in run F32b and the top's in run F34; the sign-off
  command's record check compares later runs with it.
- `make views-part` and `make views-top` build one level; the top's stages
  depend on the partition's views and GDS. Each stage is redone when the
  content of its inputs or its settings change, not their dates. The flow's
  settings for each level (placement density, global-route derating, the
  router's rounds, the corners for repair) are in the Makefile.
- `make cuts-top` counts the top's signal nets across each vertical cut of
  the spine in one stage's database (flow/spine_cuts.tcl, CUTS_STAGE,
  default groute) and classes them by the register, port or partition pin
  that drives them.
- `make sources` writes the bump feed points of the top's drop analysis
  (signoff/conv_top.sources.toml) from the top's power grid, and
  `make check-sources` compares them.

`build/` is scratch space and is never committed.
