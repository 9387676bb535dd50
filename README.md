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

![conv_top after detailed routing in run R24: eight partitions, top logic in the spine and channels, piled at the two channel crossings](runs/conv_top_r24.png)

The partition `conv_part` is signed off: SIGNOFF PASS in run F14 on run
R20's layout (commit f3412e9; 28 checks passed, among them setup and hold
at every corner in both modes, the clock checks, static drop 0.933%,
equivalence with the RTL, the gate-level bench, mutants, DRC, LVS and
routing with no marker). Its pins are as wide as their layer's wire
(commit dcf60be), which the top needs; R14 to R20 rebuilt it for that from
an empty build folder, with a second hold round after the ECO and SLVT
twins on setup paths in the finishing stage. The earlier pass, F9, was on
run R11b's layout with 32 nm pins.

The design as a whole is not signed off, and release 1.0 has not been cut.
Run R24 routed the top from the landed RTL (commit fe6d703, after the fix
of design review D4, which samples axil_aresetn on control edges): 5,465
router faults after 13 rounds, 3,346 of them at the east and 2,111 at the
west crossing of a vertical channel and the spine, where global routing
overflows (9,701). Its ECO stage was still running at the last landing.
The top's ECO stage had three faults, each found on R21's routed database
and fixed (runs/conv_top_route.rst): the swap to the partitions' routing
copy crashed the timer, the detailed router routed every net that kept a
global-route guide again, and the extraction for the repair rewrote the
wires that the router then read. Sign-off run F17 judged R21's routed top
(the RTL before D4, no ECO) on the layout, logic and timing checks: grid,
placement, structure, macros and static drop pass (1.22% on VDD, 1.45% on
VSS), while LVS finds 134 shorts, routing the router's faults, setup
misses by 175.2 ps at SS and hold by 71.2 ps at FF. LVS joins VDD and
VSS through two signal nets (_00109_ and _00118_) while the grid check
passes, so that short runs through the router's faults, not the grid. Every
miss is listed in `signoff/pending` and below. The RTL is frozen at the
commit named under RTL freeze.

## Targets

Figures come from the runs named, which runs/runs.rst describes. Partition
timing is sign-off's (extracted parasitics, each corner in its own session)
unless marked as the flow's own. Every timing figure rests on typical-only
SRAM views, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, conv_part | met at SS and FF, func and shift | func SS +11.0 ps, TT +224.8 ps, FF +271.7 ps; shift met | F14 |
| hold, conv_part | met at every corner | SS +29.8 ps, TT +22.2 ps, FF +12.5 ps, both modes | F14 |
| setup and hold, conv_top | met at SS and FF | sign-off on R21's routed top without ECO (RTL and constraints before D4 and commit e6c36c0): setup -175.2 ps SS (scan_in[96] to a ctrl_clk chain head), -112.6 ps at ctrl_pin_rst_n_reg, -58.1 ps at res_tvalid_reg; hold -0.45 ps SS, -71.2 ps FF (229 endpoints); at global routing of the landed RTL (R23): setup -64.2 ps SS (TNS -524.2), hold +10.0 ps SS and +9.4 ps FF, shift +10.1 and +10.0 ps; with the skid register held beside the result pins (P20, commit 81b08fb) -57.1 ps, the weight broadcast and the distributor's scheduler | F17, R23, P20 |
| flat timing across the hierarchy | met at SS and FF, both modes | func SS setup -188.0 ps, hold -128.4; func FF setup +31.1, hold -333.1; shift SS hold -36.7, shift FF hold -68.0 | K3 |
| DRC, routing and LVS, conv_top | none beyond a stock block; no short | 5,465 router faults after 13 rounds from the landed RTL (R24; R21: 3,709), 3,346 at the east and 2,111 at the west channel crossing, 2,011 shorts (867 on M2, 452 on M6), 256 with a supply net; global-route overflow 9,701 (R23); LVS on R21: 134 shorts, VDD to VSS joined through signal nets shorted to both (F17); DRC not run on a new top (F3: 4,239 markers) | R24, F17, F3 |
| other checks, conv_top | pass | on R21's routed top: grid, placement, structure and macros pass, static drop 1.22% VDD and 1.45% VSS (limit 2%), clock slew 51.0 ps at TT, port registers up to 60.8 ps from the mean at SS (limit 45.5, 3 of 212), 268 pins over the slew limit at SS (F17); gatesim, crossings, power, corners, parasitics and sdc last passed on F3 | F17, F3 |
| throughput at 32 channels | at most 33 cycles a group | 33.0 | B2 |
| verdict latency | at most 12 cycles | 4 cycles by design, RTL assertion held in every run | B2 |
| bench, coverage | all runs pass, 90% of lines and branches | 15 of 15 cases at both levels with axil_aresetn driven on control edges; lines and branches 100% | B3 |
| mutants, conv_top | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | M4 |
| mutants, conv_part | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | F14 |
| gate-level bench, conv_part | all runs pass | 24 of 24 on the synthesised and the final netlist | F14 |
| netlist against RTL, conv_part | equal | equal: 53 of 53 outputs, 663 of 663 memory inputs, 14,533 of 14,533 registers' next states, clocks and resets proved | F14 |
| LVS, structure, grid, placement, macros, power, corners, parasitics, crossings, sdc, conv_part | pass | pass, SIGNOFF PASS | F14 |
| DRC and routing, conv_part | none beyond a stock block | 0 router violations, 0 DRC markers | F14 |
| static IR drop, conv_part | 1% | 0.933% (F7: 5.51% on the rail under the pin edge, whose row is now dropped) | F14 |
| slew and capacitance, conv_part | within the limits | 0 pins over, worst 148.5 ps at SS (F8: 2 pins, swapped to SLVT in the finishing stage) | F14 |
| clock slew, conv_part | 60 ps at TT | 44.8 ps | F14 |
| clock insertion | 600 ps (700 through the divider) | 997.5 ps core clock, 834.2 ps control clock, flat at SS on the F3 layout; partition alone now 206.6 ps mean from its pin at SS (F14, was 324.2 in F4); redesigned top about 375 ps to the partition pins on placement parasitics (T11) | K3, F14, T11 |
| clock skew | 100 ps across the hierarchy | 514.4 ps core clock, 133.8 ps control clock, flat at SS on the F3 layout; partition alone 71.6 ps against its 60 ps share in the specification (F9: 60.2), port registers 24.2 ps from the mean (F14); top port registers 62.6 ps (limit 45.5, F3) | K3, F3, F14 |
| clock wires over 25 um on trunk layers | every one | conv_part 0 of 20 off (K4, R9 layout), conv_top 11 of 85 off (K2, F3 layout) | K4, K2 |
| SLVT share | at most 32% of cells | 0.7% conv_part, 1.4% top, 0.7% in all (routed) | K2 |
| top channels | at most 12 um | 11.88 um between partitions, 5.94 um margins | K2 |
| scan chains | at most 1,500 flops, each shifts | 12 of 1,206 or 1,207 a partition, 4 of 1,439 or 1,440 at the top; routed netlists: 12 of 12 partition chains, 100 of 100 at the top | S5 |
| four-state run after reset | no control output unknown | 20 of 20 checks pass; a 5-cycle reset fails as it should | X3 |
| cells | 69,256 a partition, 19,725 of the top's own, 573,773 in all at synthesis; about 746,000 in all after layout (S6) | 84,152 a partition after routing, 24,709 of the top's own at placement, 697,925 in all | S6, F2, R4 |
| die | 2:1 rectangle, at most 234,100 um2 (partition 25,300) | 676.56 x 338.28 um (228,866 um2), partition 157.14 um square (24,693 um2), starting utilization 52.87%; R7 at 156.87 um read 53.05% | R7, R9 |

## RTL freeze

The RTL is frozen at commit b981c92 (the last change to rtl/). The first
full pass called for one RTL change, the tap slot rule of design review D3,
which a failing bench case found. The top's timing at global routing (runs
R12, R13 and R15) called for a second, design review D4. axil_aresetn's pin
register moved from clk to ctrl_clk, so the pin is sampled on control edges
and has the whole control period, as the other AXI4-Lite inputs do. The die
outline is 676.56 x 338.28 um, die_area_um2 228,866, with partitions of
157.14 um square at (6.48 + k x 168.912, 5.94) for k = 0 to 3 and
(6.48 + (k - 4) x 168.912, 174.96), mirrored about x, for k = 4 to 7.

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
  build; the clock-layer report, floorplan figures, SLVT share, flat timing
  across the hierarchy at SS and FF in both modes, and clock insertion and
  skew (`make checks-layout`) follow both sign-off runs. Each part's exit
  status is kept in build/signoff/status, and the target fails at the end
  if any part missed. It takes hours.
- `make handoff` collects GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
  and SDC of both levels, both sign-off reports, the clock-layer report of
  each level and the aging-derated timing of each level and flat at SS and
  FF in both modes in build/handoff, with a manifest of every file, the
  stage that made it and the commit. `make signoff` runs it last.
- The partition's layout passes through an ECO stage after detailed
  routing (flow/eco.tcl): hold and slew repair on the extracted wires at
  SS and FF, then routing again, and a second hold round
  (flow/eco_hold.tcl) that adds hold cells on that routed database and
  routes again only their nets. The top's ECO (flow/eco_top.tcl) routes
  again only the nets of the cells that it adds, resizes or moves. The
  finishing stage swaps the drivers of any pin still over the slew limit
  to their SLVT twins, which changes no wire (flow/slew_twins.tcl).
- runs/signoff.csv holds the figures that `signoff run --record` wrote in
  run F14; the sign-off command's record check compares later runs with it.
- `make views-part` and `make views-top` build one level; the top's stages
  depend on the partition's views and GDS. Each stage is redone when the
  content of its inputs or its settings change, not their dates. The flow's
  settings for each level (placement density, global-route derating, the
  router's rounds, the corners for repair) are in the Makefile.
- `make sources` writes the bump feed points of the top's drop analysis
  (signoff/conv_top.sources.toml) from the top's power grid, and
  `make check-sources` compares them.

`build/` is scratch space and is never committed.
