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
