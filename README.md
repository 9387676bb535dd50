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

![conv_top after its finishing stage in run T18: eight partitions, the top's logic in the spine and channels](runs/conv_top_t18.png)

## State on the present RTL (runs F32 to F35, T19 and T20)

The top is not signed off on the present flow. Its layout of runs T18 and
F34 (below) misses the SDC's clock-path slew limit, which the sign-off
command does not judge (Known issues), and the flow now builds a new clock
spine for it (flow/cts_top.tcl, runs T19 and T20), with which no top has
yet been through sign-off. The partition is unchanged: run F35 is the
sign-off command on the rebuilt partition (P26, the same layout as P25)
and gives SIGNOFF PASS with F32c's figures.

Run F32 is `make signoff` in an empty build folder, on the RTL of commit
6a6b855 and the flow of commit 97431dc, so both levels are laid out again
on the mended RTL (RTL freeze below). The top's layout of F32 (run T15)
missed setup and the slew limit in sign-off; the top's last ECO
(flow/eco_fix_top.tcl, stages eco_fix and eco_fix3, runs T16 to T18)
mends it on the routed database, and run F34 is `signoff run
signoff/conv_top.toml --record` on T18. Release 1.1 (tag v1.1, run F22)
and release 1.0 are unchanged; nothing was released from these runs. The
records are in runs/signoff.rst, runs/conv_top_route.rst,
runs/conv_part_route.rst and runs/conv_top_clock.rst.

- **conv_part is signed off**: SIGNOFF PASS, 29 checks, in run F32c, the
  sign-off command on F32's partition (run P25) after run F32b had written
  its figures to runs/signoff.csv. Setup +7.4 ps at SS, hold +8.0 ps at FF
  in both modes, insertion 197.9 ps with 38.0 ps of skew, 0 router and DRC
  violations, LVS clean, drop 0.793% (5.55 mV, within the partition's
  6.3 mV share), bench 15 of 15, mutants 28 of 30, gate-level bench 24 of
  24.
- **conv_top is signed off**: SIGNOFF PASS, 29 checks, in run F34 on
  T18's layout (the top with the partition as its Liberty views). Setup
  +15.7 ps at SS, +120.7 ps at TT, +172.1 ps at FF; hold +24.9 ps at SS,
  +15.7 ps at TT and +2.9 ps at FF in both modes; no pin over the slew or
  capacitance limit; clocks pass (port registers 45.4 ps from the mean
  against 45.5, clock slew 44.6 ps); routing and DRC without a violation,
  LVS clean; static drop 9.95 mV (1.42%, within the top's 12.6 mV share);
  gate-level bench 24 of 24; mutants 29 of 30 and 19 of 20 in control
  logic (survivors 6 and 93); levels and goals pass. Power at TT on the
  workload reads 565.0 mW with the partitions, an estimate (the memories
  have typical views only). `--record` wrote its figures to
  runs/signoff.csv beside the partition's.
- **What the last ECO does** (runs/conv_top_route.rst): each step is a
  session of one corner that reads the extraction before the constraints,
  as sign-off does. The port budgets take the register nearest the mean
  clock arrival when the constraints are read; the flow's other stages read
  them before their parasitics, took another reference, and so saw 21 ps
  less hold at FF and 11 ps more setup at SS than sign-off on
  feat_tdata[49] (F32's layout). The ECO gives SLVT twins to the cells of paths under
  15 ps of setup slack at SS, gives one back a path where FF hold would
  fall under 8 ps, takes hold buffers off the paths that still miss while
  FF hold keeps 8 ps, puts a buffer halfway to each pin over 140 ps of slew
  at SS, and routes again only what it changed. Three rounds: T16's first
  round (956 twins, 42 hold buffers off, 105 slew buffers) met setup
  (+9.4 ps) and hold in sign-off's checks (F33) and cleared the routing
  fault, but left 16 pins over the slew limit, none of them over 140 ps
  before the round; the second round (T17) and a third in a stage of its
  own (T18) took them to none.
- **Project's own checks on T18** (run X5, `make checks-layout` on F34's
  exported layouts and extraction): clock layers, floorplan figures and
  SLVT share (3.2% partition, 15.3% top, 3.7% over the hierarchy) pass;
  flat timing across the hierarchy passes at FF and in shift mode (hold
  +2.9 ps at FF, +24.0 ps at SS) but misses setup in the functional mode at
  SS by 22.8 ps (TNS -330.7 ps), on paths from the top's spine registers
  into partition registers (part_wgt_data[46]_reg to
  u_part3/u_wload.wgt_data[46]_reg), which the top alone, with the
  partition's Liberty view, reads with room (cause not traced; pending row
  flat_timing). Flat clock insertion at SS: the control clock 606.4 ps with
  41.9 ps of skew, within 700 and 100; the core clock 656.7 ps with
  121.4 ps of skew, against 600 and 100 (pending row clock_insertion; X4
  on A7 read 714.0 and 145.9 ps).
- Scan: the top's routed netlist of T18 shifts through 100 of 100 chains
  (run Z1, `make scan-sim-top`); the partition's 12 chains and the
  four-state run (20 of 20) passed in F32.
- `make handoff` (run H2) collected 35 files and the manifest from the
  layouts of P25 and T18; its derated timing reads conv_top's func SS
  setup at +14.6 ps and FF hold at +2.9 ps, and the flat func SS setup at
  -22.8 ps on 36 endpoints, as X5.

## Known issues

Misses that the sign-off command does not show. Each stays here with its
figure until a sign-off run on the present flow shows it met.

The command's electrical check holds the pins of a propagated clock to the
150 ps data limit, not to the SDC's 70 ps clock-path limit, because the
timer applies a clock-path limit only to an ideal clock. The project's
check checks/clock_slew.tcl (`make checks-layout`) stands in: it holds
every pin of each level's clock network to the SDC's clock-path limit on
sign-off's exported layout and extraction, in both modes at SS, TT and FF.

| item | figure | state |
|---|---|---|
| conv_top:electrical:slew/func/SS | 18 pins over, worst clkbuf_spine_column_1/A 114.2 ps and clkbuf_spine_column_0/A 109.1 ps (at most 70 ps), all on clock paths | open |
| conv_top:electrical:slew/func/TT | 16 pins over, worst clkbuf_spine_column_1/A 107.1 ps and clkbuf_spine_column_0/A 101.8 ps | open |
| conv_top:electrical:slew/func/FF | 16 pins over, worst clkbuf_spine_column_1/A 107.8 ps and clkbuf_spine_half_0/A 103.7 ps | open |
| conv_top:electrical:slew/shift/SS | 18 pins over, worst clkbuf_spine_column_1/A 114.2 ps and clkbuf_spine_column_0/A 109.1 ps | open |
| two more items of conv_top:electrical | reported as failing, without names or figures | open |

The figures are those of a sign-off of commit 58a36bb (T18's layout) from
a clean checkout. conv_part meets the limit: checks/clock_slew.tcl passes
in all six mode and corner pairs on F35's exports (run X6, worst 59.6 ps at
SS). The top's spine is rebuilt so that each inverter drives one leg of
30 um or less into one or two loads, the trunk's and the tap feeds'
repeaters stand 60 um apart, and the trunk's last inverter stands at its
end (runs/conv_top_clock.rst).
Run T20 built the top with this spine through detailed routing (setup
-8.2 ps at SS at global routing, 4 router violations left for the routed
repair). On the flow's own extraction of its routed database at SS, none of
its 9,333 clock pins is over 70 ps in either mode: the worst is a leaf
register at 58.3 ps (u_regs.log_entry[80]_reg/CLK) and the worst of the
spine 54.9 ps (clkbuf_spine_branch_1/A). That is not sign-off's extraction,
it precedes the top's ECO stages, and TT and FF were not read, so the items
stay open until the sign-off command and checks/clock_slew.tcl have run on
a finished layout.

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
| setup, conv_top | met at every corner | func SS +15.7 ps, TT +120.7 ps, FF +172.1 ps; shift met; T15 before the last ECO: -102.4 ps on 125 of 14,140 endpoints (F32); F29: -46.9 ps on 7; release 1.1: -53.6 ps (F22) | F34 |
| hold, conv_top | met at every corner | SS +24.9 ps, TT +15.7 ps, FF +2.9 ps, both modes; F32: FF +3.2 ps; F29: FF -2.2 ps; release 1.1: FF -33.6 ps (F22) | F34 |
| flat timing across the hierarchy | met at SS and FF, both modes | func SS setup -22.8 ps (TNS -330.7 ps, spine registers into partition registers; the top alone reads +15.7 ps), hold +24.0 ps; func FF setup +170.5 ps, hold +2.9 ps; shift SS and FF met (hold +24.0 and +2.9 ps); F29: func SS setup -47.5 ps, FF hold -2.2 ps | X5 |
| derated timing (cells 1.092/0.95, nets 1.05/0.95, memories 1.144/0.90) | met at SS and FF, both modes | conv_part met (setup +7.4 ps, hold +8.0 ps, F32b); conv_top met (setup +15.7 ps, hold +2.9 ps, F34); flat func SS setup -22.8 ps, the rest met (X5); release 1.1: -54.0 ps and -33.6 ps (F22) | F32b, F34, X5 |
| routing, DRC and LVS, conv_top | no violation, no marker beyond a stock block, no short | routing and DRC pass, LVS clean; the flow's router left 0 violations in each ECO round (T16 to T18); F32 on T15: one M4 corner-spacing violation; release 1.1: 5,556 violations, 741 markers, 114 shorts (F22) | F34 |
| other checks, conv_top | pass | lock, design, size, structure, equiv, bench, coverage, crossings, rtl, placement, parasitics, corners, power, gatesim, exceptions, constrained, sdc, macros, ir, mutants, lvs, drc, levels and goals pass | F34 |
| clock insertion, flat at SS | 600 ps (700 through the divider) | core clock 656.7 ps, control clock 606.4 ps (X4 on A7: 714.0 and 661.0 ps; F29: 723.6 and 729.1 ps) | X5 |
| clock skew, flat at SS | 100 ps across the hierarchy | core clock 121.4 ps, control clock 41.9 ps (X4: 145.9 and 39.6 ps; F29: 113.5 and 134.5 ps); partition alone 38.0 ps (F32b; its 60 ps share in the specification) | X5, F32b |
| clocks, conv_top | port registers within 45.5 ps of the mean, clock slew 60 ps at TT | every item passes: port registers 45.4 ps from the mean, clock slew 44.6 ps (F29: 80.9 ps at TT and 109.5 ps at FF; F31: 45.8 ps at SS) | F34 |
| slew and capacitance | within the limits (the command's electrical check; see clock-path slew for clock pins) | conv_part: 0 pins over (F32b); conv_top: 0 pins over at every corner in both modes (F34; F32 on T15: 35 at SS, 23 at TT, 22 at FF, worst 255.8 ps; F33 on T16: 16, 15 and 15) | F32b, F34 |
| clock-path slew | 70 ps on every pin of a clock network (the SDC) | conv_part: 0 pins over in both modes at SS, TT and FF, worst 59.6 ps at SS (X6 on F35); conv_top: 18 pins over at SS on T18's layout, worst 114.2 ps (Known issues); T20 after detailed routing, before its ECO stages: 0 of 9,333 clock pins over at SS in both modes, worst 58.3 ps (flow's extraction, not sign-off's) | X6, T20 |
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
