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

![conv_top after its finishing stage in run T15: eight partitions, the top's logic in the spine and channels](runs/conv_top_t15.png)

## State on the present RTL (run F32)

Run F32 is `make signoff` in an empty build folder, on the RTL of commit
6a6b855 and the flow of commit 97431dc, so both levels are laid out again
on the mended RTL (RTL freeze below). Release 1.1 (tag v1.1, run F22) and
release 1.0 are unchanged; nothing was released from F32. The records are
in runs/signoff.rst, runs/conv_part_route.rst and runs/conv_top_clock.rst.

- **conv_part is signed off**: SIGNOFF PASS, 29 checks, in run F32c, the
  sign-off command on F32's partition (run P25) after run F32b had written
  its figures to runs/signoff.csv (F32's own run of the partition passed
  every check but the record, which still held release 1.1's figures,
  bench_group_cycles 33 where the RTL now gives 32). Setup +7.4 ps at SS,
  hold +8.0 ps at FF in both modes, insertion 197.9 ps with 38.0 ps of
  skew, 0 router and DRC violations, LVS clean, drop 0.793% (5.55 mV,
  within the partition's 6.3 mV share), bench 15 of 15, mutants 28 of 30,
  gate-level bench 24 of 24.
- **conv_top is not signed off**: its sign-off run in F32 had not ended
  when this state was written (its DRC takes about two hours). Of its
  checks, LVS, the gate-level bench (24 of 24), static drop, parasitics,
  corners, power, constraints, exceptions, SDC, grid, placement,
  equivalence, RTL, structure, bench, coverage and mutants (survivors 6
  and 93, as in run B5) had passed, and clocks passed on every item, so
  its pending row is gone. Open:
  - setup at SS, -102.4 ps on 125 of 14,140 endpoints (TNS -5.97 ns),
    115 of them from the feature, weight and reset inputs to their pin
    registers and 8 from res_tready; hold is met at every corner in both
    modes (F29: -2.2 ps at FF; F31: -22.3 ps at FF in shift mode);
  - 35 pins over the slew limit at SS, 23 at TT, 22 at FF (worst
    255.8 ps);
  - routing: one M4 corner-spacing violation between two nets in the spine,
    which the flow's router did not report (cause not traced);
  - DRC, the levels check and the record had not ended.
  Run T15 traces the input misses: the port budgets count from each
  corner's mean arrival through a reference pin, the shared trunk earns
  no reconvergence credit, and the FF hold check asks for 121 ps of data
  delay on the inputs, which its buffers pay 2.5 times over at SS, so the
  window between the two checks closes. Reopening it would take a change to the port registers'
  clocking (less insertion, or branches of the same make-up as the
  reference's); that was not tried.
- **Flow changes with F32**: the partition's second hold round pads its
  new cells by two sites and routes again only the nets of the cells that
  touch them; with the nets of every cell within 2 um it left 31 router
  violations, and as many after a full reroute (run P25). Earlier since
  release 1.1: the placement gate fails on any unconstrained endpoint at
  both levels (runs G2, G3), the kit's graded libraries time the clock
  gates' rising arc in every mode (F32's top meets hold in shift mode,
  where F31 missed by 22.3 ps at FF), and the partition's second hold
  round keeps 8 ps of margin (run P23).
- The project's own checks (`make checks-layout`: flat timing, flat clock
  insertion and skew, clock layers, floorplan figures, SLVT share) and
  `make handoff` have not run on F32's layouts; in F32 the scan shift of
  the partition's 12 chains and the four-state run passed, and the top's
  scan shift (100 chains) was running. The Targets below give F32's
  figures where it measured them and name the older run elsewhere.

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
| setup, conv_top | met at every corner | func SS -102.4 ps (feat_tdata[49] to u_dist.pin_data[49]_reg, 125 of 14,140 endpoints, TNS -5.97 ns; 115 from the feature, weight and reset inputs, 8 from res_tready), TT +53.9 ps, FF +139.0 ps; shift met; F29: -46.9 ps on 7; F31: -66.9 ps on 92; release 1.1: -53.6 ps (F22) | F32 |
| hold, conv_top | met at every corner | SS +24.4 ps, TT +16.3 ps, FF +3.2 ps, both modes; F29: FF -2.2 ps; F31: FF -22.3 ps in shift mode; release 1.1: FF -33.6 ps (F22) | F32 |
| flat timing across the hierarchy | met at SS and FF, both modes | func SS setup -47.5 ps (TNS -541.0), hold +23.1 ps; func FF setup +102.7 ps, hold -2.2 ps (1 endpoint); shift SS met (hold +23.1 ps in run J1, which times the registers behind clock gates; F29's check read +21.8 ps without them); shift FF hold -2.2 ps; best before: L3, setup -36.8 ps | F29 (not run on F32's layouts) |
| derated timing (cells 1.092/0.95, nets 1.05/0.95, memories 1.144/0.90) | met at SS and FF, both modes | conv_part met (setup +11.0 ps, hold +12.5 ps); conv_top func SS setup -46.9 ps (7 endpoints), FF hold -2.2 ps (1); flat func SS setup -47.5 ps (42), FF hold -2.2 ps (1); release 1.1: -54.0 ps and -33.6 ps (F22) | F29 (not run on F32's layouts) |
| routing, DRC and LVS, conv_top | no violation, no marker beyond a stock block, no short | LVS clean and the top routed with 0 violations in its flow (T15), sign-off's routing and DRC checks not ended (F32); F29: 0 router violations, 0 DRC markers in judged rules, LVS clean; release 1.1: 5,556 violations, 741 markers, 114 shorts (F22) | F32 |
| other checks, conv_top | pass | lock, design, size, structure, equiv, bench, grid, parasitics, placement, crossings, corners, coverage, rtl, macros, power, ir, exceptions, constrained, sdc, lvs, gatesim and mutants pass in F32; drc, levels, goals and record had not ended | F32 |
| clock insertion, flat at SS | 600 ps (700 through the divider) | core clock 723.6 ps, control clock 729.1 ps (L3: 698.9 and 696.8 ps; F22: 771.7 and 749.9 ps); partition alone 180.5 to 266.1 ps from its pin | F29 (not run on F32's layouts) |
| clock skew, flat at SS | 100 ps across the hierarchy | core clock 113.5 ps, control clock 134.5 ps (L3: 101.6 and 131.2 ps); partition alone 81.1 ps (its 60 ps share in the specification) and port registers 24.2 ps from the mean | F29 (not run on F32's layouts) |
| clocks, conv_top | port registers within 45.5 ps of the mean, clock slew 60 ps at TT | every item passes (F29: 80.9 ps at TT and 109.5 ps at FF; F31: 45.8 ps at SS) | F32 |
| slew and capacitance | within the limits | conv_part: 0 pins over (F32b); conv_top: 35 pins over at SS, 23 at TT, 22 at FF, worst 255.8 ps at place13626/A (F32; F29: 53, 37 and 31; E10 trial: 9, F30) | F32 |
| clock slew, conv_part | 60 ps at TT | 42.7 ps; insertion 197.9 ps, skew 38.0 ps, port registers 15.0 ps from the mean | F32b |
| clock wires over 25 um on trunk layers | every one | conv_part 0 of 10 off M5 and M6; conv_top 0 of 73 off M6 and M7 | F29 (not run on F32's layouts) |
| static IR drop | 3% of 0.63 V per rail, shared as 1% partition (6.3 mV) and 2% top (12.6 mV) | conv_part 5.55 mV (0.793%, F32b, within its share); conv_top passes sign-off's drop check in F32, its figure not yet read; F29: 12.7 mV on VDD and 12.9 mV on VSS at the partitions' supply pins, 0.3 mV over the top's share | F32b, F32 |
| throughput at 32 channels | at most 32 cycles a group (eight 16-channel output pixels every 32 cycles) | 32.0 (19.68 at 16 channels) | B5, F32b |
| verdict latency | at most 12 cycles | 4 cycles by design, RTL assertion held in every run | B2 |
| bench, coverage | all runs pass, 90% of lines and branches | 15 of 15 runs at both levels; lines and branches 100% (1,789 and 691 at the top, 986 and 377 in the partition) | B5 |
| mutants, conv_top | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20; survivors 6 (the retire mask, proved equivalent in Q2) and 93 (proved again on the new sequencer) | B5 |
| mutants, conv_part | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20; survivors 17, 24, 91, 95, 109 and 110, the earlier 17, 24, 90, 94, 107 and 108 (runs/bench.rst) | B5, F32b |
| gate-level bench | all runs pass | 24 of 24 at each level | F32b, F32 |
| netlist against RTL | equal | equal at both levels (equiv and rtl pass) | F22 |
| SLVT share | at most 32% of cells | 2.5% conv_part, 8.6% conv_top, 2.8% over the hierarchy | F29 (not run on F32's layouts) |
| top channels | at most 12 um | 11.88 um between partitions, 5.94 um margins | F29 (not run on F32's layouts) |
| partition utilization at global placement | 53% | 54.1% (check band 53 to 60) | F29 (not run on F32's layouts) |
| scan chains | at most 1,500 flops, each shifts | 12 a partition (1,211 or 1,212 flops), 4 at the top (1,438 or 1,439); the routed netlists shift through 12 of 12 and 100 of 100 chains | F29 |
| four-state run after reset | no control output unknown | 20 of 20 checks pass | F32 |
| cells | corrected plan: 69,256 a partition, 19,725 of the top's own, 573,773 in all at synthesis (S6) | a partition 65,828 at synthesis and 78,670 placed after routing (F32b; F22: 82,054); the top 30,902 after routing and 687,334 over the hierarchy (F22, not measured on F32's layouts) | F32b, F22 |
| die | 2:1 rectangle, at most 234,100 um2 (partition 25,300) | 676.56 x 338.28 um (228,866 um2), partition 157.14 um square (24,693 um2) | F22 |
| power at TT, workload | estimate | 67.9 mW a partition (F32b); the top with the partitions 575.7 mW in F29 (553.9 mW of it in the partitions, each SRAM taken at 2 mW), not read on F32's top | F32b, F29 |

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
  skew (`make checks-layout`) follow both sign-off runs. Each part's exit
  status is kept in build/signoff/status, and the target fails at the end
  if any part missed. From an empty build folder it routes both levels
  in full: in run F32 the partition's stages took 72 minutes and the
  top's 106 minutes, and the top's sign-off run, most of it DRC, about two
  hours more. Each stage is skipped while its inputs are unchanged.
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
  and the whole top after two DRT-1231 stops. The
  finishing stage swaps the drivers of any pin still over the slew limit
  to their SLVT twins, which changes no wire (flow/slew_twins.tcl).
- runs/signoff.csv holds the partition's figures that `signoff run
  --record` wrote in run F32b; the sign-off command's record check compares
  later runs with it.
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
