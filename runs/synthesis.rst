Synthesis of conv_part and the choice of C
==========================================

Runs S1 and S2 synthesised conv_part alone (flow/synth.tcl, Yosys with
read_slang, clock gating before flip-flop mapping, RVT and LVT cells) from
the same RTL with only C changed in rtl/conv_pkg.sv.

.. list-table::
   :header-rows: 1

   * - run
     - C
     - cells
     - flip-flops
     - clock gates
     - cell area (um2)
   * - S1
     - 16
     - 71,397
     - 15,548
     - 302
     - 12,554
   * - S2
     - 12
     - 65,173
     - 14,476
     - 300
     - 11,689

The plan sets C within 12 to 16 to bring the partition nearest 30,000 cells.
Both counts lie far above that, so C is set to 12, the end of its range
nearest the goal. The counts stay within the locked planned size of 60,000
cells times the allowed 1.5.

The excess comes from stores that the protocol needs, most of them flops.
A generic synthesis of the units gave part_check 16,000 cells (5,100
flops), part_pwconv 15,800, part_linebuf 12,000 (4,600 flops), part_dwconv
9,200 and part_wload 7,900 (2,200 flops). The largest flop stores are the
early store (3,072), the pending checksum FIFO (1,984), the raw-sum ring
(1,536 at C = 16), the weight-sum store (1,536) and the double-buffered
window (1,152). None of these was in the plan's estimate of 30,000 cells,
except the weight-sum store.

Not done: a per-unit count after ASAP7 mapping, and any attempt to move
stores into the SRAMs' free bits (at C = 12 the 64x256 word has 64 spare
bits, enough for two 12-bit weight sums).
