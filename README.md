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

![conv_top placed: eight partitions, top logic in the channels](runs/conv_top_place.png)

The design is not signed off. The flow reaches placement at both levels;
clock trees, routing, GDS and the whole sign-off run come next.

## Targets

Timing figures are at SS with the derates, uncertainty and port budgets of
the constraints, on estimated placement parasitics, with scan_en held at 0
in the functional mode. They rest on typical-only SRAM views, so they are
estimates. Runs are described in [runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock at placement, conv_part | WNS no worse than -45 ps at 909 ps | +1.9 ps, TNS 0, hold +11.5 ps | P2 |
| core clock at placement, conv_top | WNS no worse than -45 ps at 909 ps | +8.2 ps, TNS 0, hold +8.2 ps | P3 |
| throughput at 32 channels | at most 33 cycles a group | 33.0 | B1 |
| verdict latency | at most 12 cycles | 4 cycles by design, RTL assertion held in every run | B1 |
| bench, both levels | SIGNOFF lock, design, bench | pass, 12 of 12 runs | B1 |
| mutants, conv_top | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | M2 |
| mutants, conv_part | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | M2 |
| early sign-off (lock, sdc, constrained, exceptions, taps) | pass | pass at both levels | E1 |
| cells, conv_part | about 30,000 (locked plan 60,000) | 65,173 at synthesis, 69,375 placed | S2, P2 |
| cells, conv_top own logic | about 16,000 (locked plan 32,000) | 20,222 at synthesis, 25,357 placed | P3 |
| cells, all | about 256,000 | 580,357 placed | P2, P3 |
| die | 2:1 rectangle | 670.08 x 335.04 um | P3 |
| partition start utilization | 53% | 55.0% at placement (side 155.52 um) | P2 |
| top channels | at most 12 um | 11.66 um between partitions | P3 |
| SLVT share | at most 32% of cells | 0.0% conv_part, 0.1% conv_top | P2, P3 |
| scan chains | at most 1,500 flops | flops swapped, chains not stitched | not run |
| clock insertion, skew | 600 ps (700 through the divider), 100 ps | no clock tree yet | not run |
| static IR drop | 1% partition, 2% top | not run | not run |
| clock wires over 25 um on trunk layers | every one | no clock tree yet | not run |
| DRC, LVS | as a stock block | not routed | not run |

Every open item is listed in `signoff/pending`.

C, the pointwise columns per partition, is 12, the smallest of its range,
because the partition came out at 71,397 cells at C = 16 (run S1). Its
stores of flops, which the replay and checksum protocol needs, are the
reason (runs/synthesis.rst).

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
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | run table, run records and layout pictures |

## Tools and commands

The project needs the machine's EDA set: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 kit in `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off. Python 3 needs
numpy, pytest and docutils.

- `make ci` is the test command, and `.ci/run` calls it: the model's tests,
  a check that the committed cases are the generator's, the documents,
  `signoff run --only lock,design,bench,mutants` at both levels, conv_part
  through global placement held to the floorplan and scan targets
  (`make ci-flow`), and `signoff run --early` at both levels.
- `make place-part`, `make place-top` run the flow through placement.
  Each stage is redone when the content of its inputs changes.
- `make check-floorplan LEVEL=conv_part` holds a placed database to the
  floorplan targets.

`build/` is scratch space and is never committed.
