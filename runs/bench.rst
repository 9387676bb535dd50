Bench and mutants
=================

Run B1 is ``signoff run signoff/conv_top.toml --only lock,design,bench``
and the same for conv_part (signoff 1.6d, four cores), on the RTL of the
commit that carries this record's first version. Both levels passed all
three checks, and all twelve runs of the bench passed in 12 s together.
The partition level tests the eight copies where they stand in the top.
The workload printed ``FIGURE group_cycles 33.00`` against the goal of 33.

Before it, the first runs on the joined RTL failed, and the failures led to
these changes:

.. list-table::
   :header-rows: 1

   * - bench run
     - failure
     - cause and fix
   * - every run
     - tap-buffer assertion in part_wload during the first tap packet
     - the top sent tap channels faster than an idle partition writes them;
       tap channels are now paced
   * - test=workload
     - 37.5 cycles a group
     - the merge held two groups, and the scheduler waited on its
       reservations; it holds three (33.0)
   * - test=replay16, test=residue
     - feature stream not held for the replay
     - same cause; with three groups the replay holds the stream
   * - test=resets, test=axil
     - AXI4-Lite ready high in the first control cycle of a reset
     - the handshake flops now take the pin register's reset
   * - test=resets
     - feature beats taken while CTRL.EN was 0
     - feat_tready needs EN outside a frame
   * - test=resets under signoff's random start
     - result beat after a core reset, a control cycle of four core cycles
     - res_tvalid takes the pin register's reset, and a divider load is not
       repeated in the next cycle

Run M1 is ``signoff run signoff/conv_top.toml --only mutants`` (default
draw). It passed in 820 s, with six survivors that the bench does not yet
catch:

.. code-block:: text

   rtl/conv_dist.sv:537   fault_q[6] stuck at 1 (FAULT.PART bit 1)
   rtl/conv_regs.sv:165   '~write_fire' stuck at 0 in axil_wready
   rtl/part_linebuf.sv:310  ring_valid bit 0 stuck at 1 in retire_mask
   rtl/part_seq.sv:73     'cin > C' stuck at 0 in the partition's own spacing
   rtl/conv_wgt.sv:141    constant inverted in 'want = 1'b0'
   rtl/conv_check.sv:235  open_unc[2] stuck at 0 in update_first

Run M2 repeats the check at both levels after the bench gained write
bursts on AXI4-Lite (data ahead of the address, bready held low), a
pointwise packet into the set in use during the backpressure run, and
fault cases in partitions 0 and 2. Four of the six survivors are caught.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - time
   * - conv_top
     - 28 of 30
     - 19 of 20
     - 738 s
   * - conv_part
     - 28 of 30
     - 15 of 20
     - 215 s

Survivors that remain, each without a test that catches it:

* conv_top 6 (rtl/part_linebuf.sv:310, ring_valid bit 0 stuck at 1 in
  u_part1's retire mask): a retire then writes a group-0 word that never
  arrived. Partition 1 has no padding column, group 0 of a column always
  arrives first, and a probe saw the condition in none of the twelve runs.
* conv_top 93 (rtl/part_seq.sv:73, 'cin > C'): the partition's own pixel
  spacing. The top already spaces commands and the window fetch takes
  CIN + 1 cycles, so the start signal is the same in every cycle. This was
  argued from the code, not proved.
* conv_top 10 (rtl/conv_check.sv:336): COL_FIRST bit 0 of a PIXEL entry in
  partition 7; no case gives an odd first uncorrected column.
* conv_part 17, 24, 90, 94, 99, 107 and 108: a halo slot's reset value, the
  tap flag cleared with the other bank, a group valid bit in the mid-row
  lookup, window updates without a step, the spacing counter, a spurious
  tap-write on a flush, and the notice queue's write pointer. For each the
  argument that no port can see it was made from the code and from probes in
  the twelve runs; for 99 (notice queue) it is the weakest, because a model
  of the queue loses a notice when notice traffic nearly saturates the
  retire engine.

Run C1 is ``bash .ci/run`` in a fresh clone with an empty HOME. It passed
in 21.5 minutes: the model's tests, the regeneration of the cases, the
documents, lock, design, bench and mutants at both levels (about 5 and 12
minutes, side by side), conv_part through global placement with the
floorplan check (about 13 minutes with synthesis), and the early sign-off
of both levels. The aim of 20 minutes is missed by 1.5 minutes.

Second cases, coverage and the tap slot fault
---------------------------------------------

The bench holds twelve runs. Three of them now play a second case after a
fresh power-up (+then=NAME): the column run a persistent accumulator fault
(element: ELEMENT log entries, HEIGHT 0 and 1, a PW_SHIFT of 31 clamped to
23), the segment run a fault on an even channel (segment_even), and the
back-pressure run two frames on pointwise set 3 with new weights for the
second frame sent after the first frame's first beat (reload, finding D1).
The weights waited 309 cycles after frame 0's last result, against a bound
of 180, and frame 1's results match the model. Each new case was seen to
fail on a scratch copy of the RTL with its feature removed.

Run C2 (signoff --only lock,design,bench,coverage, build/signoff/cov_top and
cov_part) gave line and branch coverage of 99.9% and 99.9% at conv_top and
99.8% and 99.7% at conv_part. Three exclusions carry their reasons in the
configurations. The one line left uncovered (rtl/part_seq.sv:148, a flush
that finds a tap write still queued) is reached only by the tap slot fault
below.

A case that loads a tap set across a replay (replay_taps) made a partition
receive a third tap channel while two still waited, so the assertion in
part_wload fired and one channel was never written (29 of 60 seeds). A
scratch bench with gaps in the weight stream hit the same assertion in 7
of 40 seeds with no replay. conv_wgt and conv_dist now give a straddling
channel the next pixel's slot and open none on the first pixel after a
replay (design review D3). Run B2 then passed all fifteen cases at both
levels, with group_cycles 33.0, and replay_taps in 0 of 60 seeds failed.
The argument that the two-entry buffer never overflows rests on a pixel
starting at the partition within its command period less 3 cycles of
arriving. A probe measured at most 25 to 26 cycles at CIN 32 (period 32),
so the margin is 3 to 4 cycles, and nothing in the RTL enforces it. No
bench run has a slow weight source.

Run M3 (mutants after these changes): conv_top 29 of 30 and 19 of 20,
conv_part 28 of 30 and 16 of 20, both with the tap slot change in (the top
also passed lock, design, bench and coverage in the same run). The partition's survivors are 17, 24, 90,
94, 107 and 108, as argued above.

Run X1, the four-state run (tests/xprop, Icarus, 520 core cycles with 13
reads, 2 writes and 400 idle cycles after both resets held for 16 core
cycles), passed 20 of 20 checks. It failed as it should with a reset of 6
cycles (irq unknown) and with a register left without reset. Icarus takes
an unknown if condition as false, so the check is optimistic, and 8 reset
cycles also pass although the specification asks for 16.

Run S3, the scan shift simulation (tests/scan, Icarus with the kit's cell
models and a 10 ps flop output delay in a run-time copy), passed 12 of 12
chains of the placed partition in 4 minutes 38 seconds, with resets held
high and again held low, and on the partition after its clock tree. A top
netlist stitched by a scratch script passed 100 of 100 chains in 53 minutes.
It failed as it should on a chain report with a wrong length, a netlist
with two SI pins swapped and the unstitched netlist. Verilator 5.046 shifted
a three-flop chain as two and is not used.

Bench change for gate-level runs
--------------------------------

Sign-off's gate-level bench starts the netlist from all ones and from
three random fills. In F1 every case failed at its first one to three
edges, at assertions of conv_check and conv_merge (for example "verdict
without a syndrome"), on the synthesised and on the final netlist alike.
The assertions are enabled by the internal core reset, which comes out of
three flops without a reset of their own, so from a random fill they were
live while the design still held random state. The same binaries passed
from an all-zero start, and the RTL bench failed from the random fills in
the same way, so the netlist was not at fault. The bench now turns
assertions off until its first reset has passed the reset trees
(``$assertoff`` at time 0, ``$asserton`` after 32 core cycles of reset).
Run G1, a scratch build with that change, passed 48 of 48 runs (12 cases,
all ones and three seeds) on the synthesised netlist, and F2 passes
gatesim.

After the change, runs C3 and M4 (``signoff run --only
lock,design,bench,coverage,mutants`` at both levels) gave lines and
branches of 100% at both levels, and the same mutant scores as M3: top 29
of 30 and 19 of 20, partition 28 of 30 and 16 of 20.

Survivors, weight_odd and the period at 16 channels
---------------------------------------------------

Run M5 repeats the mutant draw before any change (``signoff run
signoff/conv_part.toml --only lock,design,bench,mutants -j 3``, then the
same for conv_top). The draw numbers the retire-mask survivor of partition
1 as 7 (6 in M1), no longer draws the COL_FIRST mutant of M1 (10), and
catches mutant 99 of the partition, ``notice_wr[1]`` inverted, in
test=cin8, where the retire engine takes notices that were never written
and the stream stops for 20,000 cycles:

.. code-block:: text

   BENCH FAIL no transfer for 20000 cycles: features 146 of 960 (valid 1 ready 0), ...

The bench gained two checks:

* Case weight_odd follows the weight run. The bench already has the twelve
  runs that sign-off allows, so it plays the case after weight without a
  plusarg. A weight fault in
  partition 7 (CHAN 13, COL 5, BIT 2) on a CIN 16 frame of two rows gives
  two PIXEL entries, the first with the uncorrected span 7 to 22. The
  weight case spans 6 to 23, so a COL_FIRST bit 0 held at 0 went unseen.
  On a scratch copy of conv_check that holds bit 0 of COL_FIRST of a PIXEL
  entry at 0 in partition 7, the run fails with
  ``ERR_LOG0 entry 0: register 10 reads 9e0000d6, expected 9e0000f6``.
* The fault-free play of test=replay16 (CIN 16, four rows, no stall and
  res_tready high) prints ``FIGURE group_cycles_cin16`` the way the
  workload prints group_cycles, with a limit of 20 cycles. With
  MERGE_GROUPS = 2 in a scratch copy of the package it printed 29.50 and
  failed the limit.

At CIN 16 the unit takes 19.70 cycles a group, not the 16 of the pixel
period. A probe in a scratch copy of the bench showed the scheduler waiting
on the merge reservation before every issue of row 2 (reservation 36 beats,
issue only at 24), so three groups stay in flight for about 59 cycles
each. The specification's merge table estimates 47 cycles at 16 channels
and expects three groups to cover them, which this run does not bear out.
Interface, section Throughput, now gives both measured periods and the
frame guard.

Finding D1 already has its directed test, the reload case after
test=backpressure. Without the pointwise-set guard of conv_check (the
``pw_sets_checked`` term removed in a scratch copy of conv_wgt) it fails
as it should:

.. code-block:: text

   BENCH FAIL payload taken -9 cycles after the last result, while the column engines need 180
   BENCH FAIL ERR_LOG0 after the log is emptied: register 10 reads b000801d, ...

The backpressure case fails on the same copy with false COLUMN entries.

Run Q1 is ``tests/formal/run_equiv.py``. It compares each survivor's
module with a copy that carries the mutant, in a miter from a start of
zeros (Yosys miter, SymbiYosys with abc pdr for a proof and with a bounded
check for a trace). An unchanged copy of part_linebuf gives no trace in 8
cycles, and on mutant 107 the proof fails as it should.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - Q1
     - Q2
     - outcome
   * - top 93
     - 'cin > C' held at 0 in the partition's own spacing
     - proved equivalent (part_seq, 12 s)
     - equivalent
     - equivalent: the window fetch keeps starts CIN + 1 cycles apart, so
       the spacing counter never decides at 16 channels and above
   * - top 7
     - ring_valid bit 0 held at 1 in the retire mask of partition 1
     - trace at step 6 (part_linebuf)
     - holds under the notice rules (top7_retire)
     - equivalent: the forced bit is already set whenever the engine reads
       a ring slot whose tag matches
   * - part 17
     - halo slot 0 leaves reset with group 0 valid
     - trace at step 5 (part_linebuf)
     - equivalent under the reset rules (part17_reset)
     - equivalent: the slot's first word arrives before any notice or
       fetch names it
   * - part 24
     - the engine's clear of bank 1 also clears the tap flag of bank 0
     - not run (the engine needs two tile closes, over 150 cycles)
     - not run
     - miss: every pixel of a tile with a bad tap channel sets the flag
       again, and the other bank's engine takes CIN / 2 x (C + 5) cycles
       (272 at CIN 32), well inside the 30 pixel periods of the tile
   * - part 90
     - group bit 0 held at 0 in the early-store lookup
     - trace at step 5 (part_linebuf)
     - equivalent under the arrival rules (part90_arrived)
     - equivalent: a middle-row fetch that still finds its column in the
       early store finds all its groups there
   * - part 94
     - window registers load and shift in cycles without a step
     - trace at step 5 (part_linebuf, the window output)
     - window equivalent where read (part94_window), part_dwconv and
       part_pwconv not finished
     - miss: equivalent at conv_part only if the depthwise and pointwise
       stages ignore the window and d outside valid steps, which is not
       proved
   * - part 107
     - space counter counts down in twos
     - trace without and with the scheduler's spacing rule
       (tests/formal/seq_spacing.sv)
     - not run
     - miss: timing only; a tap-write command queued at a replay delays the
       re-issued pixel, and at CIN 8 the next pixel then starts two cycles
       earlier
   * - part 108
     - a flush counts queue entry 2 as a tap write
     - trace at step 2 (part_seq)
     - not run
     - miss: timing only; each replay re-issue starts one cycle later in all
       eight partitions alike (at the top, in one partition, the bench
       catches it)

At Q1 the misses changed nothing that the ports show while the top drives
the partitions as the specification says, or only the cycle in which a
result leaves, which the specification does not fix. None had a proof,
since each differs at its own module. The Q2 column gives the outcome of
the proofs in section Proofs for the survivors.

Run M6 is ``signoff run signoff/conv_part.toml --only
lock,design,bench,coverage,mutants -j 3`` and the same for conv_top, after
these changes. Lines and branches stayed at 100% at both levels, and the
bench printed ``bench_group_cycles=33 bench_group_cycles_cin16=19.7`` at
both levels. Its simulation time (rtl_simulation_s) rose from 6.1 s in M5
to 9.5 s at conv_part (6.9 s to 9.2 s at conv_top). Timed alone, every run
had become about a quarter slower, not only the weight run: the second
case was played through a task that called play_test again, and Verilator
inlines each call. The bench now
plays a run's cases from one loop with a single call, and its twelve runs
took 7.5 s against 10.1 s before weight_odd (one core, same outcomes). The
checks above were repeated on that bench and failed as before. Run M7 is
M6 repeated on it, with the same figures, coverage and survivors, and a
simulation time of 3.5 s at conv_part and 4.3 s at conv_top.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules
     - control logic
     - survivors
     - mutant time
   * - conv_part
     - M5
     - 28 of 30
     - 16 of 20
     - 17, 24, 90, 94, 107, 108
     - 327 s
   * - conv_part
     - M6
     - 28 of 30
     - 16 of 20
     - 17, 24, 90, 94, 107, 108
     - 373 s
   * - conv_top
     - M5
     - 29 of 30
     - 19 of 20
     - 7, 93
     - 791 s
   * - conv_top
     - M6
     - 29 of 30
     - 19 of 20
     - 7, 93
     - 811 s
   * - conv_part
     - M7
     - 28 of 30
     - 16 of 20
     - 17, 24, 90, 94, 107, 108
     - 304 s
   * - conv_top
     - M7
     - 29 of 30
     - 19 of 20
     - 7, 93
     - 791 s

The scores did not move. Mutant 93 of the top is proved equivalent by Q1,
which signoff's own analysis does not reach within its minute, so it still
counts as a survivor there. Times come from a machine shared with other
runs and vary by some tens of seconds.

The control reset on control edges
----------------------------------

The interface asks for axil_aresetn to be driven on control edges, like the
other AXI4-Lite inputs, since its pin register is on ctrl_clk (design
review D4). The bench changed it on any core edge, in the power-up, in
``reset_both`` and in the reset scenarios. It now drops and releases the
pin only on control edges: the power-up and ``reset_both`` move both resets
together, and the scenarios start on a control edge, so that rst_n falls
one core edge after the start in phase 1. Scenarios 0, 1, 3, 4 and 5 give
the design the same timing as before, checked against a trace of the old
bench; scenario 2's release comes one control
cycle later (17 core cycles low). A new bench check fails whenever the pin
changes at any other time. A throwaway edit that released the pin one core
edge late failed all 12 runs with::

   BENCH FAIL axil_aresetn changed to 1 at 31.395 ns, not on a control edge (cycle 35)

and the check also flags the old schedule (six changes in test=resets).

The four-state bench released axil_aresetn with rst_n on any core edge. It
now releases it on the first control edge from rst_n's release on, so the
control reset may last one core cycle longer than the core reset.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - B3
     - ``signoff run --only lock,design,bench,coverage`` for conv_top and
       conv_part, at commit d73d683
     - bench 15 of 15 at each level; lines and branches 100%; 87 s each
   * - X3
     - ``make xprop`` at commit b44d382
     - 20 of 20 with 16 reset cycles. With 5 cycles it fails (irq unknown
       in 2 of 522 cycles); with 6 it now passes, where run X1 failed,
       because the control reset rises one core cycle later

Sign-off run F20 ran the mutants on the new bench at both levels, with
the same draw and the same survivors as before: conv_part 28 of 30 and 16
of 20 control (17, 24, 90, 94, 107 and 108 survive, 93 set aside),
conv_top 29 of 30 and 19 of 20 control (7 and 93 survive, 15 set aside,
92 and 105 proved equivalent by the sign-off command). The new check cannot see a blocking
change in the same time step just before a control edge, since the
simulator's order there is undefined.

Proofs for the survivors
------------------------

No bench case was added for the survivors of F20. For 17, 90 and top 7,
run Q2 proves that nothing at the module's outputs changes while the
partition is driven by the rules that the specification sets, so a case
could catch them only by breaking such a rule. Mutant 94 is proved in
part, and 24, 107 and 108 stay misses. Sign-off's own analysis still
counts all of them as survivors, because it stops after about a minute and
knows none of the rules.

Run Q2 is ``python3 tests/formal/run_equiv.py`` with all its entries, at
commit d0ae971 (SymbiYosys, pinned to three cores). Its new entries differ
from those of Q1 in three ways:

* The line buffer's macro (mem_lbuf, and mem_csum for part_check) is cut
  out of both copies. Both copies read the same free data, and the macro's
  inputs are compared like outputs. A proof therefore also shows that both
  copies write the same words to the same addresses, so that the real
  macros hold the same contents. With the macro in place a proof would
  have to relate two copies of 16,384 bits. ABC's signal correspondence
  (scorr) runs before pdr on the entries that pdr proves, and merges the
  registers that both copies hold alike, such as the early store's data.
* An environment module watches the module's inputs, and the unchanged
  copy's outputs where a rule depends on them, and states the rules with
  assume. Every rule names the section of the specification or of the
  interface that guarantees it.
* A harness replaces the miter where the comparison must be narrower (the
  window of 94), where an unchanged module must ignore an input in some
  cycles (part_check), or where one property of the unchanged module
  proves the mutant equivalent (top 7, and the step order of part_seq).

Q2 ran for 33 minutes, with its work folder outside the repository, and
every entry came out as expected. Only comments in linebuf_retire and
run_equiv.py changed after it:

.. code-block:: text

   top93            equivalent   expected equivalent     10 s
   part107          differs      expected differs         3 s
   part107_spaced   differs      expected differs        41 s
   part108          differs      expected differs         1 s
   linebuf_same     no trace     expected no trace       81 s
   part17           differs      expected differs        64 s
   part90           differs      expected differs        69 s
   part94           differs      expected differs        63 s
   part17_reset     equivalent   expected equivalent    302 s
   part17_slot1_reset differs      expected differs       100 s
   part90_arrived   equivalent   expected equivalent     75 s
   part90_one       differs      expected differs        44 s
   top7_retire      holds        expected holds        1012 s
   top7_cleared     differs      expected differs         3 s
   part94_window    equivalent   expected equivalent     11 s
   part94_steps     holds        expected holds           0 s
   part94_early     differs      expected differs        12 s
   part94_check     holds        expected holds          68 s
   top7             differs      expected differs        55 s
   equiv: 19 as expected, 0 not

Every environment was shown to let a real change through. The same rules
on a neighbouring mutant give a trace: halo slot 1 in place of slot 0 for
17, group bit 0 held at 1 in place of 0 for 90, bit 0 of the retire mask
held at 0 for top 7, and a window loaded on step_valid for 94. Two checks
were made by hand on scratch copies: the step-order assertion of
seq_steps, weakened to "every step follows a step", gives a trace, and so
does check_idle when the push data is free in every cycle.

.. list-table::
   :header-rows: 1

   * - entry
     - scope
     - rules and claim
     - Q2
   * - part17_reset
     - part_linebuf
     - After a reset, no halo notice and no fetch of columns 30 and 31
       comes before group 0 of column 30 of an even row. Miter
       (linebuf_halo_reset).
     - equivalent, 302 s
   * - part90_arrived
     - part_linebuf
     - The groups of a column arrive in order. No group arrives in the
       cycle of its column's retire or after its slot's free. A middle-row
       fetch of the column whose tag its slot holds finds the fetched group,
       and group 0 or 2 below it, arrived. Miter (linebuf_arrival).
     - equivalent, 75 s
   * - top7_retire
     - part_linebuf, unchanged
     - Partition 1 has no padding column. Groups 1 to 3 keep their column's
       tag. A slot takes a new column only after its free. Each column is
       named by one notice, while its slot is busy, and the queue never
       overflows. No group 0 arrives while a notice that named a column not
       in its slot is still queued or in the engine. Claim: whenever the
       engine reads a ring slot whose tag matches, group 0 is valid, so the
       bit that the mutant forces is already set. k-induction (depth 3) with
       supporting invariants (linebuf_retire).
     - holds, 1,012 s
   * - part94_window
     - part_linebuf
     - A step of byte 1 to 7 follows the step before it. The window is
       compared in the cycle after each window step, in which part_dwconv
       reads it, and every other output in every cycle (linebuf_window).
     - equivalent, 11 s
   * - part94_steps
     - part_seq, unchanged
     - The step order that part94_window assumes (seq_steps).
     - holds, 0 s
   * - part94_check
     - part_check, unchanged
     - Push data that is free while push_valid is low leaves every output
       unchanged (check_idle).
     - holds, 68 s

The rule on stale notices of top 7 reads the read pointer and the busy
flag of the module's notice queue, because whether a queued notice has
been handled shows at no port. It stands for the frame guard (Interface,
section Throughput). The last row's notices name row H, which is never
sent, and when H is a multiple of 4 the next frame's row 0 carries the
same tag, so it must not arrive while such a notice waits. The other rules
read only ports. The claim proves the mutant equivalent because the forced
bit enters only the retire mask, which the engine uses only while it reads
a ring slot whose tag matches.

Three other forms were tried for top 7 and did not finish: a miter under
the same rules with a mirror of the notice queue (abc pdr, 30 minutes),
and the single-copy claim without the supporting invariants (abc pdr with
and without scorr, about 30 minutes each).

For 94 the window proof does not reach the partition's ports on its own.
part_dwconv multiplies every window into its pipeline and part_pwconv
every d, whether or not the step is valid, and only their valid flags keep
those values out of the results. The matching harnesses for part_dwconv
and part_pwconv, which give each a free input outside its valid cycles,
did not finish. abc pdr ran about 25 minutes on part_dwconv and timed out
after 50 minutes on part_pwconv, and k-induction on part_dwconv stalled in
the solver (yices 5 minutes, z3 14 minutes). A second harness for
part_dwconv that also compares every pipeline stage in the cycles that
carry a step, so that induction needs only one step, stalled at that step
for over 20 minutes with yices and with z3. ABC's dprove followed by pdr
proved 34 of its 64 assertions in 14 minutes, but none of those behind the
multipliers. Part 94 therefore stays a miss, with its window, its step
order and part_check proved.

Misses that remain
~~~~~~~~~~~~~~~~~~

* Part 24 (the clear of bank 1's tap flag also clears bank 0's). No proof
  was attempted. It needs two rules that part_check's ports do not carry.
  Every pixel of a tile must report the same bad tap channels, which holds
  because a tap set in use is never written (Interface, section Weight
  stream). The engine of the closed tile must also reach its compare
  before the last commit of the next tile, which rests on its CIN / 2 x
  (C + 5) cycles against the 30 pixel periods of a tile and on free
  weight-memory cycles. Under both, the next pixel sets again the flag and
  the first failing channel that the mutant clears.
* Part 94 (window registers load and shift in cycles without a step), for
  the reasons above.
* Part 107 (the space counter counts down in twos) and part 108 (a flush
  counts queue entry 2 as a tap write). Only the cycle in which a pixel
  starts changes, so the results leave in another cycle. The
  specification fixes no such cycle, so no case may demand it. A proof that
  only the cycle changes would compare the two result streams with a lag
  that varies, and was not attempted.

Run M8
~~~~~~

Run M8 is ``signoff run signoff/conv_part.toml --only
lock,design,bench,coverage,mutants -j 3`` and the same for conv_top,
pinned to three cores, at commit 772bd39. This work changed only
tests/formal and the records, so the RTL and the bench are those of F20. A
first run at 2fe108e, before these changes, gave the same scores and
coverage. The draw and the scores are those of F20. The lines below are
the tool's summary lines, with the two mutant items of each report.

.. code-block:: text

   conv_part
   PASS  bench        15 of 15 items passed, 63 s
   PASS  coverage     7 of 7 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 291 s
   all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
   figures: bench_group_cycles=33 bench_group_cycles_cin16=19.7

   conv_top
   PASS  bench        15 of 15 items passed, 84 s
   PASS  coverage     7 of 7 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 782 s
   all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   figures: bench_group_cycles=33 bench_group_cycles_cin16=19.7

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
     - lines
     - branches
   * - conv_part
     - 28 of 30
     - 16 of 20
     - 17, 24, 90, 94, 107, 108 (93 set aside)
     - 100%
     - 100%
   * - conv_top
     - 29 of 30
     - 19 of 20
     - 7, 93 (15 set aside, 92 and 105 proved equivalent)
     - 100%
     - 100%

Run B4: the result port's reset copy
------------------------------------

The merge now stops the result port on its own copy of the pin reset,
registered beside the result pins, so a beat may still transfer on core
edges k+1 and k+2 after the edge k that first samples rst_n low, and
res_tvalid is low from k+3 until the first beat of a new frame (interface
specification, Clocks and resets). The bench's reset entry check armed the
result port after two edges and failed on the new RTL (14 of 15, "result
beat fbecf9231a48d7fd left after a core reset"). The result port now has
its own entry figure of three edges; the feature and weight readies keep
two. A stalled beat must keep res_tvalid and its data through k+2, and
res_tvalid must be low on every edge from k+3 until a new frame. New
scenarios: rst_n with the beat stalled until k+2 (taken exactly on k+2),
both resets with it stalled until k+3 (dropped), and axil_aresetn alone
(held through the reset and delivered); the random start also drives
res_tready at random. axil_aresetn alone can be held for 17 core cycles at
the least, since it changes only on control edges.

.. list-table::
   :header-rows: 1

   * - change in a scratch copy of the RTL
     - first failure
   * - the port stops on the pin register (one edge early)
     - res_tvalid fell before the beat was taken on core edge k + 2
   * - one more flop after the copy (one edge late)
     - res_tvalid high on core edge k + 3 of a reset
   * - res_tvalid loaded at release
     - res_tvalid high after a core reset, before a new frame started
   * - res_tready ignored
     - no result beat stalled on the first core reset edge
   * - the control reset also clears a stalled port
     - stalled result beat lost to the control reset

Scenarios 0 to 5, with res_tready always high, caught neither the early
nor the late stop; only the stalled scenarios do. Run B4 (signoff
--only lock,design,bench,coverage,mutants on the final bench): bench 15 of
15, coverage 1,764 of 1,764 lines and 671 of 671 branches, mutants 29 of
30. The survivors are 7 (part_linebuf.sv:310) and 93 (part_seq.sv:73),
outside the reset path, which runs Q1 and Q2 proved equivalent earlier;
those proofs were not run again. The gate-level simulation was not run on
the new bench.

Run B5: frame start, power-up phase, AXI4-Lite order, odd pointwise packets and the group rate
-----------------------------------------------------------------------------------------------

New bench scenarios, written from the interface specification:

.. list-table::
   :header-rows: 1

   * - scenario (run)
     - first failure on the RTL before the mend
   * - frame B queued behind frame A (layers, then frame_start)
     - B's first beat taken 631 cycles before A's last result beat;
       STATUS.BUSY read 0 after B's first beat was taken
   * - LAYER or HEIGHT written after B's first beat
     - 1,080 result beats differ from the model; with HEIGHT, the run stops
       at result beat 1,800 of 2,160
   * - a tap packet into B's set after B's first beat
     - 65 beats of it taken before half of B's results
   * - control reset or CTRL.EN cleared after B's first beat (CIN 16)
     - no transfer for 12,000 cycles at feature beat 1,444 of 2,880
   * - tap header on a lone frame's first beat, or one edge later
     - the packet loads into the frame's set (three of four variants)
   * - power-up with both resets low from time 0 for 16 to 24 cycles and
       random flop states (six runs, seeds 2, 20, 39, 45, 70 and 145)
     - seeds 45, 70 and 145: an AXI4-Lite output changed on a core edge that
       is not a control edge, and a read was lost
   * - a read and a write offered while a read response waits, writes while
       a write response waits (axil, then axil_order)
     - the LAYER read returned the value just written; a write address was
       taken while the write before still waited for its response
   * - a 32-channel pointwise set overwritten by packets of 5, 3 and 1
       channels (cin8, then pointwise_odd)
     - 720 of 720 result beats differ from the model
   * - group rate at CIN 32, limit 32.0 (workload)
     - 33.00 cycles a group

The random power-up states come from Verilator's own random
initialisation (+verilator+rand+reset+2 with a fixed seed); 8 of 150
seeds failed on the old RTL, and the runs keep three that fail and three
that pass. Bench run bench_m1 on the RTL with the frame, phase and
AXI4-Lite mends (f54972b) passed 13 of 15; the odd pointwise packets and
the group rate failed until their own mends. Run B5 (signoff --only
lock,design,bench,coverage,mutants at 6a6b855):

.. code-block:: text

   conv_top
   PASS  bench        15 of 15 items passed, 123 s
   PASS  coverage     7 of 7 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 986 s
   all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   figures: bench_group_cycles=32 bench_group_cycles_cin16=19.68

Lines 1,789 of 1,789 and branches 691 of 691 are covered. The survivors
are 6 (part_linebuf.sv:310, the retire mask, numbered 7 in B4) and 93
(part_seq.sv:73). With a pixel starting every CIN cycles, survivor 93's
spacing is also held by the window fetch; tests/formal/run_equiv.py top93
proved it equivalent again on the new part_seq (25 s), and the sequencer's
other entries (part107, part107_spaced, part108, part94_steps) gave their
expected results. The retire-mask proof was not run again, since
part_linebuf did not change.

Run Q3 is the new entry pw_odd of tests/formal/run_equiv.py
(tests/formal/wload_odd.sv): conv_wgt drives part_wload through a copy of
part_pwconv's port arbitration, with pointwise reads and engine requests
free but for the rule that pointwise reads never take two cycles in a row
(Specification, Memories). It proves (pdr, 115 s) that every completed
pair is written within 4 cycles and that the odd half written with a
packet's last even channel is the one that the macro held. It watches one
word (pair 1 of set 2) and 14 of the 64 bits of each lane; with a free
address pdr did not finish in 10 minutes, and a bounded check of depth 30
passed. pw_odd_zero (the old zeroing) fails at step 23 and pw_odd_unpaced
(no pacing in conv_wgt) at step 11.

The partition's own configuration (designs/conv_part.json) still listed
the old runs, so its first run on the new RTL (cov_p3) covered 976 of 986
lines: the read-back of part_wload was never reached. With the same runs
as the top (cov_p4):

.. code-block:: text

   conv_part
   PASS  bench        15 of 15 items passed, 173 s
   PASS  coverage     7 of 7 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 777 s
   all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)

Lines 986 of 986 and branches 377 of 377. The survivors are 17, 24, 91,
95, 109 and 110, the earlier 17, 24, 90, 94, 107 and 108 under the new
draw's numbers, and 96, new: rtl/part_wload.sv:194, last_beat inverted.
That mutant sets last_valid on every other beat of a pointwise packet, so
it writes the last pair as soon as the read-back returns; it differs from
the RTL only when the stream stalls between the two beats of the packet's
last channel, which no run did.

The new scenario pointwise_stall (after replay16) loads two pointwise sets
with 32 channels and then 7, 5, 3 and 1, one of them while a frame runs,
with wgt_tvalid held low after the header, inside the first channel,
before the last channel and for 3 to 12 cycles between the last channel's
two beats, and runs a frame on each set. On a scratch RTL with last_beat
inverted it fails ("result beat 8 is 06cd1b0cbfa925f0 last 0, expected
ffe819e1e2ed122b", 480 of 1,440 result beats differ); pointwise_odd passes
there. The partition's run after it (mut): bench 15 of 15, lines 986 of
986, branches 377 of 377, mutants 28 of 30 and 16 of 20 control (94 set
aside), survivors 17, 24, 91, 95, 109 and 110, with 96 caught by
pointwise_stall.

Runs B6, B6a and B6b: bits outside the register fields
------------------------------------------------------

The bench compared each register read under the mask of its fields, so a
read with a bit set outside them passed. A fault that sets bit 10 of
RECOMPUTE (rtl/conv_regs.sv, the six zero bits between PART and ROW made
6'd1) passed every case. A monitor on the read channel now takes each
accepted read address in order, pairs it with the response and fails on
any bit outside the fields of the Interface's register table; an unmapped
offset must read 0, and address bits [1:0] select nothing. Reads made
outside the register tasks (power-up, reset scenarios) are covered the
same way. Addresses are dropped in a control reset, whose open reads are
lost.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - conv_top bench
     - conv_part bench
   * - B6
     - as is
     - 15 of 15
     - 15 of 15
   * - B6a
     - RECOMPUTE bit 10 set
     - 10 of 15 (5 of 12 runs fail)
     - 10 of 15 (5 of 12 runs fail)
   * - B6b
     - ERR_LOG1 bit 2 set
     - 10 of 15 (5 of 12 runs fail)
     - not run

Every failure line of B6a and B6b comes from the new check, for example::

   BENCH FAIL RECOMPUTE (1c) reads 80020400, bits 00000400 set outside its fields (cycle 5819)

The failing runs are column, segment, weight, tap and axil, the ones that
read a valid recompute or log entry. No fault was tried on a read made
outside the register tasks. The runs were `signoff run --only
lock,design,bench` at each level; gate-level benches, coverage and
mutants were not run on the new bench.
