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

Each needs a better test. The mutation check of conv_part has not been
run yet.
