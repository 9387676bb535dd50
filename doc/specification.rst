Specification
=============

Elderberry-CONV computes a fused int8 depthwise 3x3 and pointwise layer over
an image 240 columns wide, and checks every result with checksums that
detect a fault, locate it and, where they can, have it recomputed. The
design has two levels. The partition conv_part is hardened once and placed
eight times as u_part0 to u_part7, and partition k computes output columns
30k to 30k + 29. The top conv_top holds the shared logic, the spine that
joins it to the partitions, and the pins. Ports, stream formats, registers
and arithmetic are given in Interface and are not repeated here.

Sizes use C = 12 pointwise columns per partition, G channel groups of eight
channels (G = 1 to 4, CIN = 8G) and the pixel period T = max(CIN, C) core
cycles. The unit finishes one pixel group, eight output pixels of C
channels, every T cycles. At CIN = 32 this is 8 x (9 + 12) = 168
multiply-adds a cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - level
     - module
     - function
   * - conv_top
     - conv_regs
     - AXI4-Lite slave on ctrl_clk, registers, error log, recompute queue,
       irq
   * -
     - conv_dist
     - feature and weight intake, stripe routing, scheduler, weight packet
       parser, verdict notices, forward spine stages
   * -
     - conv_merge
     - result beats from the eight partitions' bytes, hold until the
       verdict, result stream
   * -
     - conv_check
     - group verdicts, replay orders, tile records, log entries
   * -
     - conv_clkrst
     - pin registers and reset trees of both domains, clock divider
   * - conv_part
     - part_seq
     - command queue, epochs, channel steps
   * -
     - part_linebuf
     - early store, line buffer, retires, window fetch
   * -
     - part_dwconv
     - nine-tap multiply-add, requantization, residue check, segment
       term, tap check
   * -
     - part_pwconv
     - C accumulators and the weight-sum column, row check,
       requantization
   * -
     - part_check
     - pending store and commit, checksum register files, tile column
       sums, column and segment engine, tile syndromes
   * -
     - part_wload
     - weight intake, tap sums, weight sums, memory writes

SRAMs stand behind the wrappers mem_lbuf, mem_tap, mem_wgt and mem_csum,
and every clock gate is a cell_clkgate. The top owns all sequencing. The
partition is a slave that executes the commands it is sent, in order.

Spine
~~~~~

Every signal from the top to a partition (feat\_, wgt\_ and rpl\_ ports)
passes two pipeline stages (SPINE_OUT) between conv_dist and every
partition, and then the partition's own input register. A command therefore
reaches all eight partitions three cycles after it leaves conv_dist, in the
same cycle and in the order it was sent. Every partition output leaves from
an output register inside the partition and passes one stage (SPINE_IN)
before the top's input register. The balancing stages that make every
partition's latency equal stand in conv_dist's spine, so no partition lags
another and all eight finish a pixel in the same cycle.

Normal operation
----------------

Feature stream
~~~~~~~~~~~~~~

Every image column is sent once, eight channels a beat, interleaved by
partition so that each partition receives its stripe in column order
(Interface, section Feature stream). The 30 steps of a row carry
30 x 8 x G beats less the G beats of image column -1, and the tail adds the
G beats of column 239:

.. code-block:: text

   30 x 8 x G - G + G = 240 x G beats a row

In the same row each partition computes 30 pixels of 8G channel steps,
which also takes 240 x G cycles when CIN >= C. A stream of one beat a cycle
therefore keeps every partition computing one pixel-channel a cycle, and a
step (one column to each partition, 8G beats) lasts exactly one pixel
period when CIN >= C. At CIN = 8 the pixel period is C = 12 cycles, so the
stream needs only two thirds of its rate.

The beats of steps 0 and 1 for partition k >= 1 are also stripe columns 30
and 31 of partition k - 1, and conv_dist raises both partitions' feat_valid
for them (feat_halo for the left one). Partition 7 takes its column 30 from
the tail. Stripe column 0 of partition 0 and column 31 of partition 7 are
padding, marked by cfg_pad_left and cfg_pad_right, and padding rows are
marked in each command. No padding is sent.

A frame starts at the feature port. Between frames feat_tready rises only
when the previous frame has passed its last verdict and the 31-cycle guard,
CTRL.EN is 1 and no packet into one of LAYER's sets is under way, so the
beat it takes is always the first beat of a frame. On the next edge, when
that beat leaves the pin register, conv_dist raises frame_busy (STATUS.BUSY)
and loads the frame registers with LAYER and HEIGHT as they stood on the
edge that took the beat. A port counter then passes exactly 240 x G x H
beats and holds feat_tready low after the last one until the frame guard
of this frame has passed. CTRL.EN is tested for the first beat only, so a
frame whose first beat has been taken completes after CTRL.EN is cleared or
a control reset.

Weight and result streams
~~~~~~~~~~~~~~~~~~~~~~~~~

A weight packet is one header beat and two beats a channel, so a full set
of 32 channels is 65 beats. conv_dist parses the header, holds a packet
whose set is in use by the frame in flight, and passes the payload beats to
all partitions with wgt_tap, wgt_set, wgt_chan and wgt_half.

Each pixel group leaves as C result beats, one output channel a beat, so
the result stream is busy for C / T of the time, fully at CIN = 8, three
quarters at CIN = 16 and three eighths at CIN = 32.

Commands
~~~~~~~~

The scheduler in conv_dist issues pixel (r, j), r = 0 to H - 1 and
j = 0 to 29, as one command to all partitions when all of the following
hold:

* row r + 1 of the stream has delivered steps 0 to j + 2 of every group to
  every partition (the whole row with its tail when j >= 28), or r = H - 1,
* the merge has room for C more beats, counting every issued group that has
  not yet left,
* at least T cycles have passed since the last pixel command, plus one for
  every tap-write command sent in between.

The first condition keeps the stream at least two steps ahead of the
window. Each command carries its frame's configuration (feat_go_groups,
feat_go_tap_set, feat_go_pw_set, feat_go_dw_shift and feat_go_pw_shift, the
last clamped to 23), the padding flags feat_go_pad_top (r = 0) and
feat_go_pad_bot (r = H - 1), and the epoch. The partition takes its
configuration from each command and keeps no frame state of its own, so a
new frame's setting can never reach a pixel of the previous frame.

A partition queues up to four commands. A pixel command runs CIN channel
steps, one channel a cycle. A tap-write command (feat_go_kind = 1) takes one
cycle in which no tap word is read and writes the pending tap channel.

Early store
~~~~~~~~~~~

The line buffer keeps two rows, selected by row parity. Row r + 1 arrives
while the pixels of row r are computed, and its words belong in the slot
that row r - 1 still occupies. Row r - 1 at stripe column c is read last by
pixel (r, c), and a replay may go back to any pixel that has not passed its
verdict. Each word of row r + 1 therefore waits in the partition's early
store until pixel (r, c) has passed, and is written to the line buffer
(retired) only then.

The early store has a ring of eight column slots (slot = column mod 8) for
stripe columns 0 to 29, and four halo slots ({row parity, column - 30}) for
columns 30 and 31. A slot holds four group words with a valid bit each and
a tag of column and row mod 4. The data flops have no reset. conv_dist
keeps a 12-bit busy mask for each partition, sets a bit on the slot's
group-0 word, clears it on feat_free, and accepts a beat only when every
partition that takes it has its slot free.

The ring size follows from the time L from a pixel's issue until its column
slot is free again. Column c of row r + 1 frees slot c mod 8 about L cycles
after pixel (r, c) was issued. Column c + 8 needs the same slot, and it
must be complete before pixel (r, c + 6) issues, 6T after pixel (r, c). A
column takes one step (8G cycles) to arrive, so full rate holds while

.. code-block:: text

   L <= (8 - 2) x T - 8G

L is the command path (3), the channel steps (CIN), the pipeline to the
syndrome (about 8), the verdict (at most 12, 4 as built), the notice back to
the partition (3), the retire write (up to 4) and the credit back to
conv_dist (3). With the verdict at its limit of 12, L is about CIN + 33.

.. list-table::
   :header-rows: 1

   * - G
     - CIN
     - T
     - limit 6T - 8G
     - L (estimate)
     - margin
   * - 1
     - 8
     - 12
     - 64
     - 41
     - 23
   * - 2
     - 16
     - 16
     - 80
     - 49
     - 31
   * - 3
     - 24
     - 24
     - 120
     - 57
     - 63
   * - 4
     - 32
     - 32
     - 160
     - 65
     - 95

G = 1 is the tightest case. Six slots would give a limit of 4T - 8G = 40 at
G = 1, below L, and eight also lets the slot be the column's low three bits.

Halo columns 30 and 31 of row r + 1 arrive in steps 0 and 1 of that row but
are read last by pixel (r, 29), almost a row later. By then the stream has
started row r + 2, whose halo columns arrive while pixels (r, 28) and
(r, 29) are still waiting for their verdicts. Two pairs of halo slots,
selected by row parity, hold both rows. A third row cannot arrive, because
the ring stops the stream eight columns ahead.

The early store holds (8 + 4) x 4 x 64 = 3,072 bits of data.

Line buffer and window
~~~~~~~~~~~~~~~~~~~~~~

A retire notice (rpl_valid) names stream row rpl_row and column rpl_col,
and with rpl_halo also columns 30 and 31. For each of those slots that is
valid with a matching tag, part_linebuf writes the group words that the
slot received to mem_lbuf at {rpl_row[0], column, group}, clears the valid
bits and pulses feat_free with the slot number. A slot that is not valid
(padding) is skipped without a feat_free. Retires queue in order, at most
12 slots, and use line-buffer cycles that the window fetch leaves free.

A notice for a pixel of row H - 1 (sent with feat_go_pad_bot) commits
without a retire. Row H is never sent, and when H is a multiple of 4 the
next frame's row 0 may already be arriving with the same tag.

For pixel (r, j) and group g the window holds stripe columns j to j + 2 of
three rows:

* row r - 1 from the line buffer at slot (r - 1) mod 2, or zero with
  feat_go_pad_top,
* row r from the early store when its word is still there with a matching
  tag (near the start of a frame), otherwise from the line buffer,
* row r + 1 from the early store, where it must be (an assertion checks
  it), or zero with feat_go_pad_bot.

Column 0 with cfg_pad_left and column 31 with cfg_pad_right are zero in
every row. That is at most six line-buffer reads a group. Groups are
fetched one group ahead of the compute into a window of nine words, double
buffered.

During stream row 0 of a frame no pixel has a verdict to wait for, so
conv_dist sends retire-only notices (rpl_commit = 0) for each column once
all its groups have reached every partition, and for columns 30 and 31
after the tail.

Depthwise and pointwise
~~~~~~~~~~~~~~~~~~~~~~~

Each channel step reads the channel's three tap words, forms the nine
products and D, requantizes it to d, and forms the residue check, the
segment term E and the tap check. The pointwise array adds W[o][c] x d[c]
into each of the C 24-bit accumulators and Ws[c] x d[c] into the weight-sum
accumulator, one channel a cycle. The accumulate is a one-cycle loop. At
the pixel's end part_pwconv runs the row check, requantizes the
accumulators and sends y[o] one byte a cycle, channel 0 first, with syn_pix
in the first cycle.

Merge
~~~~~

conv_merge forms one result beat from the eight bytes that the partitions
send in the same cycle, drops bytes whose epoch is not current, and holds
each group in a FIFO until its verdict. A group that passes is released to
the result stream, and a failure drops every beat not yet released.

Because the partitions cannot be stopped once a group is issued, the
scheduler reserves C beats at issue and the reservation ends only when the
group's last beat has left. Full rate therefore needs room for every group
between its issue and its last beat out. That time D is the command path
(3), queue (1), channel steps (CIN), pipeline (about 8), output register and
spine (2), verdict (4 more), the C beats themselves and the pin register
(1), about CIN + 31 cycles.

.. list-table::
   :header-rows: 1

   * - CIN
     - T
     - D (estimate)
     - groups in flight, D / T rounded up
   * - 8
     - 12
     - 39
     - 4
   * - 16
     - 16
     - 47
     - 3
   * - 24
     - 24
     - 55
     - 3
   * - 32
     - 32
     - 63
     - 2

The merge FIFO holds MERGE_GROUPS x C beats, with MERGE_GROUPS = 3 (36
beats at C = 12, 2,304 bits). That covers the groups in flight at 24 and
32 channels. At 16 channels a group stays in flight for about 59 cycles,
not the 47 of the estimate, because the scheduler issues a row only once
the merge can reserve its beats, so three groups limit the period to 19.8
cycles (Interface, section Throughput). At 8 channels the estimate asks
for four, so such a layer runs at one group every 17 cycles instead of 12,
which the specification allows because the rate goal is set at 32
channels. At 32 channels D is only one cycle short of two periods. With
two groups the measured period at CIN = 32 was 37.5 cycles, and with three
it is 32.0 (test=workload).

Weight loading
~~~~~~~~~~~~~~

part_wload assembles the nine taps of a channel, adds them into the 12-bit
tap sum and forms one 28-bit word for each tap macro, which waits in a
two-entry buffer. The tap macros are read in every channel step, so they
have no free cycle while a pixel runs. conv_dist therefore opens one tap
slot with each pixel command and follows the slot's channel with a tap-write
command, which costs the running frame one cycle per tap channel (32 cycles
for a full set). A channel whose second beat comes after the next pixel
command takes that command's slot, and the first pixel command after a
replay opens none, because it can follow the previous one within a few
cycles. When no pixel is running and no command is queued, a pending tap
channel is written at once.

Pointwise beats fill a pair word (two channels), which is written to
mem_wgt in a free cycle after the odd channel. mem_wgt has no write mask,
so a packet that ends on an even channel must rewrite the odd half of its
last pair as it was. From the first beat of that channel the pair word is
read back in a free cycle into the odd half of the pair register, and the
word is written once the channel is complete. The read data pass through
that register, so no path runs from the macro's read data to its write
data. The read and the write fall at most four cycles after the channel's
last beat. conv_wgt holds wgt_tready low for two cycles more after such a
packet, so the next payload beat reaches the partitions no sooner than five
cycles after that last beat and never meets a write still pending.

Each channel's weight sum Ws[c] is formed as its bytes arrive and kept in a
flop store of 4 sets x 32 channels x 12 bits, so the row check compares
against sums that never pass through the weight memory.

A packet into a set that the frame in flight uses waits after its header
until that frame has passed every verdict. Packets into other sets load
while the frame runs. The hold applies to any packet whose payload has not
begun when a frame starts, including a header taken on the edge of the
frame's first beat. A header taken one edge before a possible first beat
cannot be seen in time, so its payload waits one cycle, which lets the hold
act first.

Memories
--------

Each partition has seven macros, 56 in the unit. Their views are
typical-only, so every figure that rests on their timing or power is an
estimate.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - address
     - word
   * - mem_lbuf
     - fakeram_256x64
     - 1
     - {row slot (1), column (5), group (2)}
     - eight int8 channels of one pixel
   * - mem_tap
     - fakeram7_64x28
     - 3
     - {tap set (1), channel (5)}
     - macro a: [7:0] tap 3a, [15:8] tap 3a + 1, [23:16] tap 3a + 2,
       [27:24] tap sum bits 4a + 3 to 4a
   * - mem_wgt
     - fakeram7_64x256
     - 1
     - {pointwise set (2), channel pair (4)}
     - [127:0] even channel, [255:128] odd channel, byte o of a channel at
       [8o + 7:8o], bytes o >= C zero
   * - mem_csum
     - fakeregfile_32x46 (1R1W)
     - 2
     - channel (5)
     - [12:0] V, [45:13] segment accumulator (33 bits)

The two register files alternate between tiles. One is active and takes the
commits of the current tile, and the other is idle and serves the column
and segment engine of the tile just closed. Read data appears the cycle
after the request and is held until the next read. A read and a write of
the same register-file address in one cycle return the old word. A channel
comes back to the same address only CIN >= 8 cycles later, and the
read-add-write of a commit takes two, so no bypass is needed.

.. list-table:: Access budget per pixel
   :header-rows: 1

   * - memory
     - used by the pixel
     - free
     - free cycles serve
   * - mem_lbuf
     - at most six reads a channel group, 6G in all
     - T - 6G, at least 2G
     - retires, one column of G words (at most four) a pixel, three columns
       at a row's end
   * - mem_tap (each)
     - CIN reads
     - T - CIN, none at CIN >= C
     - tap-write commands
   * - mem_wgt
     - CIN / 2 reads, every second cycle
     - at least T / 2
     - pair-word writes (at most one in four cycles) and the read-back
       of the last pair of a packet with an odd NCH, then the engine
   * - mem_csum, active
     - CIN reads and CIN writes (commit)
     -
     -
   * - mem_csum, idle
     -
     -
     - engine reads (CIN a tile) and clearing writes (32 a tile)

The line buffer takes retires at about 1.07G writes a pixel against at least
2G free cycles. The row's last notice retires three columns at once, and the
retire queue absorbs that burst. The engine needs CIN / 2 weight words a
tile, and weight writes take priority over it.

Checks
------

Five checks run on every pixel and tile. Their equations are in Interface,
section Checks, and the widths below are the ranges of the clean values and
the registers that hold them. The fault sites of FAULT act in part_dwconv
(0), part_pwconv (1), part_wload (2 and 3) and part_check (4 and 5).

.. list-table::
   :header-rows: 1

   * - value
     - range
     - held in
   * - D, nine int8 x int8 products
     - abs(D) <= 9 x 2^14 = 147,456
     - 20 bits (19 needed, a fault may set bit 19)
   * - d[c]
     - int8
     - 8 bits
   * - tap sum, nine taps
     - abs <= 1,152
     - 12 bits
   * - R[a], one kernel row
     - abs <= 384
     - 10 bits
   * - Ws[c], C weights
     - -1,536 to 1,524
     - 12 bits
   * - A[o], CIN products
     - abs <= 32 x 2^14 = 2^19
     - 24 bits, modulo 2^24
   * - V[c], 30 values of d
     - -3,840 to 3,810
     - 13 bits
   * - E, segment term
     - abs <= 147,456 + 147,456 + 98,304 = 393,216
     - 22 bits (21 needed with any 20-bit D)
   * - segment accumulator, 30 terms
     - abs < 30 x 2^20 with any 20-bit D
     - 33 bits, never wraps

Row check. Sum over o of A[o] equals sum over c of Ws[c] x d[c] exactly, and
both are compared modulo 2^24. A flipped bit b of any A[o] changes one side
by 2^b, which is never 0 modulo 2^24. A flipped bit of a weight byte
changes A[o] by 2^b x d[c] while Ws[c] stays as loaded, so it is found
whenever d[c] is not zero.

Residue check. D mod 3 is compared with the sum over the nine taps of
(w mod 3) x (p mod 3), reduced modulo 3, with residues of negative values
taken in 0 to 2. The products are of 2-bit residues. A flipped bit b
changes D by 2^b, and 2^b is never a multiple of 3, so every single-bit
fault of D fails the pixel's verdict.

Column check. Summed over a tile, sum over j of A[o] = sum over c of
W[o][c] x V[c]. Both sides are taken modulo 2^24 because the accumulators
are.

Segment check. Let p_a(z) be the input of kernel row a at stripe column z,
and M_j[a] = p_a(j + 1) the centre input of pixel j. Pixel j multiplies tap
3a + b with p_a(j + b). Summing over the tile's 30 pixels, the inputs under
each kernel column are the centre inputs shifted by one place:

.. code-block:: text

   sum_j p_a(j)     = sum_j M_j[a] - M_29[a] + p_a(0)
   sum_j p_a(j + 1) = sum_j M_j[a]
   sum_j p_a(j + 2) = sum_j M_j[a] - M_0[a]  + p_a(31)

   sum_j D_j = sum_a sum_b w[3a+b] sum_j p_a(j + b)
             = sum_j sum_a R[a] M_j[a]
               + sum_a (w[3a]   p_a(0)  - w[3a+2] M_0[a])
               + sum_a (w[3a+2] p_a(31) - w[3a]   M_29[a])

The products w[3a] p_a(0) and w[3a+2] p_a(31) are P[a][0] of pixel 0 and
P[a][2] of pixel 29. Moving every term to one side gives the sum over the
tile of E as defined in Interface, which is therefore zero for any kernel.
Pixels 1 to 28 need no correction, because their edge products are the
centre products of their neighbours. A single tap sum per channel cannot
make this check, since kernels with equal tap sums give different correct
D. The accumulator never wraps in 33 bits, so zero modulo 2^33 means exactly
zero.

Tap check. At every read of a channel's tap words, R[0] + R[1] + R[2] is
compared with the 12-bit tap sum stored beside the taps. Any single flipped
bit of a tap word changes one side only.

Verdict and replay
------------------

Verdict
~~~~~~~

All partitions report syn_pix for a pixel group in the same cycle. A group
passes when no partition reports syn_row_err or syn_res_err. conv_check
matches the report with its group FIFO (row, column, replayed) and sends
the verdict to the merge and the scheduler. The verdict must come within 12
cycles of the syndrome leaving the farthest partition's output register,
because the merge holds a result no longer than that before it leaves the
unit. An RTL assertion checks this on every group.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - partition output register
     - 1
   * - spine (SPINE_IN)
     - 1
   * - conv_check input register
     - 1
   * - decision, into the verdict register
     - 1
   * - total
     - 4
   * - limit
     - 12
   * - margin
     - 8

One spine stage is expected to cover the longest route, about 440 um from
the west partitions' pins to the checker at the spine's east end. Placed
timing of the spine confirms it.

Notices and commit
~~~~~~~~~~~~~~~~~~

For every group that passes, or is delivered uncorrected, conv_dist sends
one notice in verdict order with rpl_commit = 1, rpl_col = j,
rpl_row = (r + 1) mod 4 and rpl_halo = (j = 29). The partition commits its
oldest uncommitted pixel and retires column j of row r + 1. Notices and
commands share the spine and keep their order.

A pixel's checksums are not applied while it waits for its verdict. Each
channel step pushes {d (8 bits), E (22 bits), tap check (1 bit)} into a
pending store of 64 entries, and each pixel end pushes its C accumulators
into a raw-sum ring of four pixels. A commit adds the pixel's entries, one
channel a cycle, into the active register file (V with fault site 4, the
segment accumulator with site 5), its accumulators into the tile column
sums (C x 24 bits), and its tap-check bits into the tile's tap flag. A pixel
waits about 12 cycles after its end for its notice and commits in CIN
cycles, so at CIN = 32 the store holds at most one pixel and part of the
next, and at CIN = 8 up to three pixels of 8 entries.

Replay
~~~~~~

The first failure of group (r, j) makes the top toggle the epoch, rewind the
scheduler to (r, j), give back the merge reservations of every later group
and issue (r, j) again at once. The merge drops every beat not yet released.
A partition that receives a command of the new epoch first discards
everything of the old one: the pixel in compute, its unsent results, and
the pending entries and raw sums not yet committed. Every input the replay
needs is still present, because row r + 1 stays in the early store and row
r - 1 in the line buffer until the pixel that last reads them has passed.

A replay costs the time from the failed group's issue to its verdict, during
which the feature stream is held, and lengthens the frame by CIN + 28 to
CIN + 38 core cycles (66 at CIN = 32).
Everything issued after the failed group is cancelled, however many groups
that is, so results leave in stream order at any CIN. One
epoch bit suffices, because a second failure can only come from a group of
the new epoch, and its command has already cleared every older one.

A replayed group that fails again is not replayed. Its beats leave with
res_tuser high, it counts in COUNT.UNCORRECTED, its notice commits it as
usual, and its column goes into the tile record as uncorrected.

Tile close
~~~~~~~~~~

A tile is one output row of one partition. The commit of a column-29 pixel
closes it. The active register file and column sums then swap with the idle
pair, and the column and segment engine starts on the closed tile with that
tile's pointwise set and CIN. For each channel pair it reads V and the
segment accumulators of both channels from the idle register file and the
weight word in a free mem_wgt cycle, checks that both accumulators are zero,
and accumulates W[o][c] x V[c] for every o with two multipliers over C
cycles. That is CIN / 2 x C cycles (192 at CIN = 32) and 32 clearing writes,
well within the 30T cycles of the next tile (960 at CIN = 32, 360 at
CIN = 8). The engine then compares each sum with the tile column sum, sends
syn_tile with syn_col_err, syn_seg_err, syn_tap_err and the first failing
channels, and tiles report in order.

A tile's checksums contain only pixels that passed or were delivered
uncorrected, and a tile closes only after its last verdict, so a corrected
fault leaves no trace in them.

Log entries
~~~~~~~~~~~

conv_check keeps a record of each tile (row, tap and pointwise sets, first
and last uncorrected column per partition) and crosses it with the tile's
syn_tile into at most one log entry. Kinds are taken in the order of
Interface, section Verdict and replay. The order runs from cause to symptom.
A bad tap word disturbs every pixel of its channel and so explains any other
failure in the tile. A depthwise fault that survived its replay shows in the
segment check before its effect on the pointwise sums. An uncorrected pixel
crossed with a failing output channel locates one element, and a column or
pixel failure alone is logged last. Entries wait in the core domain until a
control edge takes them into conv_regs.

Resets
------

Both resets are synchronous and active low, registered at the pin and
spread through a register tree of two stages in their own domain. The pin
register of rst_n is on core_clk and that of axil_aresetn on ctrl_clk, so
the control reset is sampled on control edges and has the whole control
period of the AXI4-Lite inputs. The core reset reaches the partitions
through their rst_n port, which each partition registers again. Every
valid bit, counter, pointer and state register takes a reset. Data flops
do not. The divider's toggle flop is loaded with 0 in the first cycle of
either registered reset. If it would have risen in that cycle, the control
cycle in progress lasts three core cycles instead of two. The control
reset's pin register falls on a control edge, so its load always
stretches the control cycle that follows, unless a core reset loaded the
divider in the cycle before. A control edge can be delayed but never
brought forward, so every control path still has at least two core cycles.

A core reset alone clears the core domain and the partitions, drops the
frame in flight and any log entry not yet taken by conv_regs, and leaves the
weight memories and the weight-sum store undefined. A control reset alone
returns conv_regs to its reset values, empties the log and the recompute
queue and disarms FAULT. The core keeps the frame registers of a frame in
flight, which completes, but starts no new frame until CTRL.EN is set again.
Errors met while conv_regs is in reset are dropped. While either reset is
in effect feat_tready and wgt_tready are low, and the AXI4-Lite channels are
idle while the control domain is in reset.

The result port is stopped ahead of the core reset tree. conv_merge
registers the core reset's pin register once more beside the result pins
(port_rst_n, a flop without reset) and clears res_tvalid and the skid
buffer's valid bit while port_rst_n or its core reset is low. When rst_n is
first sampled low on core edge k, port_rst_n is low from edge k + 1 and the
port is cleared on edge k + 2, one edge before the core reset clears the
rest of the merge on edge k + 3. A beat can therefore still transfer on
edges k + 1 and k + 2. On release port_rst_n rises a cycle before the core
reset, which holds the port, so the port leaves reset with the merge. When
rst_n is first sampled high on edge m, edge m + 3 is the first that can load
res_tvalid.

Earlier RTL took the stop from the pin register itself, one edge earlier.
The pin register stands at the southwest corner and the port flops at the
east edge, so that path crossed the die through the port's reset logic in
one cycle, and in sign-off run F29 it missed setup at SS by 46.9 ps on 7
endpoints. The path into port_rst_n carries no logic, and the path from
port_rst_n to the port flops is local to the merge.

The minimum length is the time for a reset to reach every flop it clears
and for the paths into those flops to empty, so that its release finds the
whole unit idle.

.. list-table::
   :header-rows: 1

   * - step
     - rst_n
     - axil_aresetn
   * - pin register (for the control reset, the next control edge)
     - 1
     - 2
   * - first tree stage (for the control reset, the first control edge
       after the divider's load)
     - 1
     - 3
   * - second tree stage
     - 1
     - 2
   * - partition input register and reset tree
     - 2
     -
   * - leaf flops take the reset
     - 1
     - 2
   * - paths into those flops emptied (partition output register, SPINE_IN
       stage and top input register for rst_n, one control cycle of
       transfers between the domains for axil_aresetn)
     - 3
     - 2
   * - needed (core cycles)
     - 9
     - 11

The result port takes its stop after three core cycles (pin register,
port_rst_n, port flops) and is held by the core reset from the fourth on,
so it does not lengthen the core reset's figure.

Each reset must be held low for at least 16 core cycles. This covers both,
the control reset with five core cycles in hand, and one figure lets the
SoC drive both resets from the same sequence. The partitions leave reset two cycles after
the top, while a command takes three cycles to reach them, so no command
finds a partition still in reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty setup / hold
     - mode
   * - core_clk
     - port clk
     - 0.909 ns
     - 27 / 8 ps
     - func
   * - ctrl_clk
     - output of the divider's cell_clkgate at the H-tree root, core_clk
       divided by 2
     - 1.818 ns
     - 55 / 8 ps
     - func
   * - scan_clk
     - port clk
     - 10 ns
     - 100 / 8 ps
     - shift

The divider is a toggle flop on core_clk that drives the enable of a
cell_clkgate, whose output is ctrl_clk. The gate passes every second high
phase of core_clk, so ctrl_clk is high for 454.5 ps of its 1,818 ps period
(edges 1, 2 and 5 of clk in the constraints). A clock's uncertainty
applies to every path that it captures. Two more flops, phase for the core
and ctrl_phase at the pin, take the divider's next value on every core edge,
so they equal the divider one edge after power-up whatever state the three
flops come up in. The two domains are synchronous and every path between
them is an ordinary single-cycle path. A core event for conv_regs is held
until a control edge has taken it, and a control strobe is acted on once, in
the core cycle that ends on a control edge.

Clock tree
~~~~~~~~~~

The clock pin is at the southwest corner. A BUFx16f beside it drives the
top trunk up the west margin on M7 (about 169 um) and east along the spine
on M6 (about 334 um) to the die centre, through SLVT inverters (INVx13)
that each drive at most 60 um of the path and come in pairs, the last at
the trunk's end, so that the root inverters and the divider's gate hang on
a short net. The die centre is the root of an H-tree along the spine: a
pair of root inverters, one for each half of the array, each drives a leg
repeated by inverters every 30 um to a pair of half inverters, one for each
column of the half; each half inverter drives a branch inverter halfway to
its column node, a CKINVDCx16 that drives the clock pins of its south and
north partition from the same x. Every inverter of the H-tree drives one
leg of at most 30 um into one or two loads, since the clock nets read half
as much slew again after routing as on the placement estimate, against the
70 ps clock-path limit. The inverters come to an even number, so each
column node drives the true clock, and every branch from the root has the
same length, about 252 um, so the partitions are balanced by wire length and
not by delay cells. The trunk keeps each layer's own width, because the
extraction rules used at sign-off give a wider wire the resistance and
capacitance of a 32 nm one.

The divider's clock gate stands beside the root, on the true clock of the
root's input, so ctrl_clk shares the whole trunk with core_clk. Its return
trunk, of INVx13 every 30 um, runs west along the spine to the
vertical channel nearest the control registers, down that channel, and
west along the south margin to the register port's registers at the
southwest corner.

The top's own registers and clock gates hang on taps. A core register
joins the nearest column node and a control register the nearest node of
the return trunk at which the clock is true. A tap buffer at the centre of
each group of at most 120 clock pins within 40 um roots a tree from the
tree builder. The feed from the node to the tap runs in the channels and
margins, and a feed longer than 30 um starts with a BUFx16f beside its
node, so that the node's own net stays short, with BUFx16f repeaters every
60 um after it. Each column node drives its taps' feeds through a BUFx24 of
its own beside it, so that the node drives its two partition pins alone. The top's clock gates stand at the leaves of the tap
trees, cloned and sized as in the partition (below). After the tree
builder, the clock pin of the port register ctrl_phase_reg moves one stage
up its tap's tree, to the input of the buffer that drove it, because it
stands at the far end of the longest feed and came 55.5 ps after the port
registers' mean arrival at SS, against 45.5 ps (run F36q). Every top register, the pin registers at the southwest corner
included, therefore reaches its clock over the same trunk wire as the
partitions. Each tap is then balanced to the partitions' registers (pin
arrival plus the mean of the partition view's shortest and longest clock
tree path) by whole BUFx4 stages at its root, about 27 ps each. They are
SLVT, as the partition's tree is, so that both sides of a path between the
levels scale alike from SS to FF.

Inside the partition a buffer beside the clock pin takes every load off
the port and drives the trunk to the partition's centre, where one tree
from the tree builder reaches all clock gates and leaf buffers. Synthesis
gives one clock gate to each enable, with up to 576 registers across the
partition, so each gate is cloned once for every group of at most 20
registers that lie together and placed at the group's centre. The free
registers are grouped in the same way, and each group gets a BUFx5 leaf
buffer, about as slow as an ICGx4, so every register sits one cell below
a single tree. A tree buffer whose loads span more than 45 um is cloned
beside itself for each part of them, which adds no stage. A balancing pass
then only slows early cells: each cluster buffer, and then each gate and
leaf buffer below it, gets an SLVT delay buffer while it is early by more
than one, and then a smaller size down to 45 ps of slew, until it is
within a few ps of the 90th percentile of the clusters' arrivals.
The memory clock pins leave the tree while it is
built and then get a buffer each beside the pin, on the side towards the
logic, fed from the net of the nearest leaf buffer.

Clock nets that span more than 25 um take double spacing at the layer's
own width. A wide M5 wire breaks the rule that M5 may not bend at every via
and jog, and a 64 nm M6 or M7 wire end is an even multiple of the width,
which the deck forbids (M6.W.3, M7.W.3), as it forbids a via narrower than
its M7 wire. Clock gates are sized by the registers they drive: ICGx2 up
to 6, ICGx3 up to 12 and ICGx4 up to 20, and the partition's balancing
pass may size them down. In shift mode scan_en holds every
clock gate open, the divider's included. Clock wires longer than 25 um run on M5 and M6 in the partition
and on M6 and M7 at the top. Clock buffers and gates are SLVT.

Budget
^^^^^^

The stage delays below are at SS with the derates. The partition's rows
come from the clock-tree trial T10 on placement parasitics. The top's come
from run T22, the layout that the present flow builds, on sign-off's
exported layout and extraction at SS in the functional mode (run F38;
flow/report_spine.tcl, run X9). A delay is taken from the later of the
input's two edges to the output, a slew at the stage's input, and a span is
half the perimeter of the box of the pins of the net that the stage
drives.

.. list-table::
   :header-rows: 1

   * - stage
     - load
     - delay
     - input slew
   * - partition pin buffer, BUFx16f
     - 80 um of M5 to the tree's root
     - 23 ps
     -
   * - partition tree level, BUFx16f or BUFx24
     - 12 to 47 fF
     - 26 to 36 ps
     -
   * - leaf buffer or clock gate
     - 16 to 25 registers
     - 31 to 44 ps
     -
   * - top pin buffer, BUFx16f
     - the first trunk inverter, 51 um span
     - 24.2 ps
     - 20.1 ps
   * - top trunk inverter, INVx13 (ten)
     - the next inverter over 49 to 51 um of M6 or M7; the last, at the
       trunk's end, the two root inverters and the divider's gate
     - 9.5 to 16.6 ps
     - 27.6 to 53.6 ps
   * - H-tree root inverter, INVx13 (two)
     - one leg, 24 um
     - 12.1 ps
     - 28.8 to 29.1 ps
   * - H-tree leg inverter, INVx13 (twelve)
     - one leg, 24 to 25 um; the last the two half inverters
     - 8.6 to 14.1 ps
     - 21.4 to 33.5 ps
   * - H-tree half inverter, INVx13 (four)
     - the branch inverter, 42 um
     - 10.2 to 10.9 ps
     - 38.0 to 48.0 ps
   * - H-tree branch inverter, INVx13 (four)
     - the column node, 42 um
     - 13.8 to 17.5 ps
     - 35.9 to 56.3 ps
   * - H-tree column node, CKINVDCx16 (four)
     - two partition clock pins and the taps' buffer, 13 um
     - 9.6 to 10.0 ps
     - 38.4 to 47.8 ps
   * - column taps' buffer, BUFx24 (four)
     - the starts of 9 to 20 feeds, 37 to 54 um
     - 31.9 to 35.5 ps
     - 18.1 to 20.4 ps
   * - feed start and repeater, BUFx16f (106)
     - the next repeater or tap, up to 63 um
     - 19.7 to 30.2 ps
     - 10.6 to 48.0 ps
   * - tap buffer, BUFx24 (69)
     - the root of its tap's tree
     - 24.4 to 32.1 ps
     - 9.7 to 34.0 ps
   * - return trunk inverter, INVx13 (eighteen)
     - the next inverter over about 28 um, and tap feeds at every second
     - 6.6 to 16.1 ps
     - 20.0 to 55.6 ps

Every pin of the top's clock network stays under the 70 ps clock-path
limit at SS: the highest is 59.3 ps, and on the spine clkbuf_spine_branch_1/A
at 56.3 ps (run X9).
The budget at SS with the derates is:

.. list-table::
   :header-rows: 1

   * - segment
     - insertion
     - skew share
   * - top, clock pin to every partition clock pin
     - at most 360 ps
     - 40 ps
   * - partition, clock pin to every register, gate and memory
     - at most 240 ps
     - 60 ps
   * - total, clock pin to every register
     - at most 600 ps
     - 100 ps
   * - total through the divider
     - at most 700 ps
     - 100 ps

Neither level is within its share. On T22 the column nodes drive the
partitions' clock pins 424.0 to 448.5 ps after the clock port at SS (the
later edge), against the top's 360 ps share; the partition's registers lie
180.5 to 266.1 ps from its pin after routing (F29), the latest behind clock
gates that drive 20 registers. The flat figures are in the README's
targets.

Size
----

The planned size comes from synthesis with the flow's own settings at C = 12
(run S6). Counts are standard cells. The partition's seven memories are
counted apart, and scan adds no cell at this stage, because every flop is
swapped for a scan flop after floorplanning.

.. list-table:: Planned size (run S6)
   :header-rows: 1

   * - level
     - cells at synthesis
     - flops
     - clock gates
     - cell area (um2)
     - after layout (estimate)
   * - conv_part
     - 69,256
     - 14,541
     - 298
     - 9,504
     - about 90,000
   * - conv_top, own logic
     - 19,725
     - 5,753
     - 69
     - 2,910
     - about 26,000
   * - unit, 8 x conv_part + conv_top's own
     - 573,773
     - 122,081
     - 2,453
     - 78,941
     - about 746,000

The earlier plan took about 30,000 cells a partition and 256,000 for the
unit. The partition is 2.3 times that and the unit 2.2 times. Layout adds
the tap cells, the clock tree and the repair and hold buffers, which took
the partition from 65,526 cells at synthesis to 84,152 after routing in
runs R3 and F2 (28%), and from 64,440 to 86,126 in runs R5 and F4 (34%).
The column on the right adds 30% to the synthesis counts. Hold repair rests
on the typical-only memory views, so these figures are estimates.

By unit
~~~~~~~

A second synthesis of the same sources with the same libraries keeps the
module boundaries and reports every module on its own. No constant or unused
output is then optimized across a port, so the sums stand 4.1% (partition)
and 4.2% (top) above the flat counts. The partition has the same 14,541
flops in both, and the top's flat netlist has 68 flops fewer.

.. list-table:: conv_part by unit (run S6)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - share
   * - part_check
     - 18,499
     - 4,498
     - 25.7%
   * - part_pwconv
     - 16,400
     - 1,845
     - 22.8%
   * - part_linebuf
     - 15,070
     - 4,637
     - 20.9%
   * - part_dwconv
     - 11,870
     - 749
     - 16.5%
   * - part_wload
     - 8,416
     - 2,233
     - 11.7%
   * - part_seq
     - 1,276
     - 316
     - 1.8%
   * - conv_part, port registers and memory wrappers
     - 555
     - 263
     - 0.8%
   * - sum by unit
     - 72,086
     - 14,541
     - 100%
   * - flat synthesis
     - 69,256
     - 14,541
     -

.. list-table:: conv_top's own logic by unit (run S6)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - share
   * - conv_merge, with its spine stage
     - 6,838
     - 2,563
     - 33.3%
   * - conv_dist, with the spine stages, intake buffer and weight parser
     - 5,577
     - 1,547
     - 27.1%
   * - conv_regs
     - 4,800
     - 621
     - 23.4%
   * - conv_check, with its spine stages
     - 3,302
     - 1,078
     - 16.1%
   * - conv_clkrst
     - 33
     - 12
     - 0.2%
   * - conv_top, ties and buffers
     - 6
     - 0
     - 0.0%
   * - sum by unit
     - 20,556
     - 5,821
     - 100%
   * - flat synthesis
     - 19,725
     - 5,753
     -

By store
~~~~~~~~

The flat netlists are divided into groups of registers named after the RTL.
A group's cells are its flops and clock gates, the logic whose every load is
one of its flops, and the logic fed only by its flops and its read address.
Any other cell goes to the group whose flops are the majority of its inputs,
and a cell with no such group is shared. The boundary between a store's read
path and the arithmetic behind it is therefore a convention, and the figures
below hold to the nearest few hundred cells.

.. list-table:: conv_part by store and function (run S6)
   :header-rows: 1

   * - group
     - flops
     - cells
     - share
   * - early store (ring and halo slots, tags, retire queue)
     - 3,269
     - 6,846
     - 9.9%
   * - pending store
     - 2,002
     - 5,171
     - 7.5%
   * - weight-sum store
     - 1,614
     - 2,974
     - 4.3%
   * - raw-sum ring
     - 1,494
     - 2,910
     - 4.2%
   * - window and fetch
     - 1,291
     - 3,062
     - 4.4%
   * - tile column sums
     - 291
     - 4,968
     - 7.2%
   * - column and segment engine
     - 702
     - 5,178
     - 7.5%
   * - row check
     - 396
     - 4,115
     - 5.9%
   * - pointwise multipliers (C + 1)
     - 500
     - 7,591
     - 11.0%
   * - pointwise accumulators
     - 336
     - 3,068
     - 4.4%
   * - depthwise (nine multipliers, requantization, residue, segment and
       tap terms)
     - 788
     - 10,852
     - 15.7%
   * - other control, pipeline and port registers
     - 1,858
     - 8,051
     - 11.6%
   * - shared
     -
     - 4,470
     - 6.5%
   * - total
     - 14,541
     - 69,256
     - 100%

.. list-table:: conv_top's own logic by store and function (run S6)
   :header-rows: 1

   * - group
     - flops
     - cells
     - share
   * - merge FIFO
     - 2,304
     - 3,709
     - 18.8%
   * - merge control
     - 177
     - 1,886
     - 9.6%
   * - error log and recompute queue
     - 188
     - 2,930
     - 14.9%
   * - tile entries (checker, spine and register copies)
     - 696
     - 2,269
     - 11.5%
   * - other registers of conv_regs
     - 99
     - 873
     - 4.4%
   * - conv_dist
     - 1,302
     - 4,340
     - 22.0%
   * - conv_check, other
     - 566
     - 1,222
     - 6.2%
   * - other registers (unit outputs that the flat netlist names after the
       top's nets)
     - 421
     - 1,628
     - 8.3%
   * - shared
     -
     - 868
     - 4.4%
   * - total
     - 5,753
     - 19,725
     - 100%

The estimate counted the datapath and the memories but, of the
register-based stores, only the weight-sum store. The flops alone, 14,541 a
partition, are half of the old estimate. The five stores (early store,
pending store, weight-sum store, raw-sum ring and window) hold 9,670 of them
and take 20,963 cells, 30% of the partition. The checks cost about as much
again: the three stores that serve only them, the tile column sums, the
column and segment engine and the row check come to 25,316 cells (37%).
The 22 multipliers of the depthwise and pointwise arrays with their adders
take 18,443 (27%). In the top, the merge FIFO of MERGE_GROUPS x C beats,
the error log, the recompute queue and the tile entries take 8,908 of the
19,725 cells (45%).

Floorplan
---------

Die
~~~

The partitions form a 4x2 array of squares of side P, with stripes 0 to 3
in the south row and 4 to 7 in the north row, west to east. The partition
side follows from its starting utilization of 53%:

.. code-block:: text

   macros = 702 + 3 x 88 + 1,556 + 2 x 102 = 2,726 um2
   P      = sqrt((cell area + 2,726 um2) / 0.53), rounded up to whole rows (0.27 um)

The plan's estimate of about 4,200 um2 of cells gave P of about 115 um.
The utilization is taken on the netlist that enters global placement:
the synthesized cells with their flops swapped for scan flops, the tap
and end cells, and the memories. In the netlist that keeps a flop for
every RTL register (Size), these come to 10,329 um2 of cells and 2,726 um2
of memories, which fill 53.05% of a side of 156.87 um, 581 rows (run R7).
The row count must be even: with 581 rows the topmost rail is VSS, only 3
via stacks reached it, and its cells dropped 5.5% (sign-off run F6). The
flow uses P = 157.14 um, 582 rows, filled to 52.9% (PART_SIDE in the
Makefile). Placement then adds its
repair buffers, about 2 points. The floorplan check in continuous
integration holds the starting utilization to 53% within half a point.
The earlier side of 155.52 um, derived from the first synthesis, read
53.63% on the netlist of run R3 and fails that check.

With channels of 12 um between partitions and margins of 6 um at the die
edges, the die is exactly twice as wide as it is high.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at P = 157.14 um
   * - die width
     - 4P + 3 x 12 + 2 x 6 = 4P + 48
     - 676.56 um
   * - die height
     - 2P + 12 + 2 x 6 = 2P + 24
     - 338.28 um
   * - die area
     - (4P + 48)(2P + 24)
     - 228,866 um2 (partition 24,693 um2)
   * - partition k, k = 0 to 3
     - at (6 + k (P + 12), 6), R0
     - x = 6.48, 175.39, 344.30, 513.22 (pitch rounded down to 0.432 um), y = 5.94
   * - partition k, k = 4 to 7
     - at (6 + (k - 4)(P + 12), P + 18), MX
     - y = 174.96 (pitch rounded down to whole rows)
   * - spine channel
     - y = P + 6 to P + 18
     - 163.08 to 174.96 um

The central east-west channel is the spine. conv_dist stands at its west
end beside the feature and weight pins, and conv_merge and conv_check at its
east end beside the result pins. conv_regs and the pin registers of
conv_clkrst stand at the southwest corner with the AXI4-Lite, interrupt,
reset and clock pins, and the divider at the die centre. Top logic sits only
in the channels and margins.

Pins
~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - pins
     - edge
   * - feat\_*, wgt\_*, scan_en, scan_in
     - west, centred on the spine
   * - res\_*, scan_out
     - east, centred on the spine
   * - clk, rst_n, axil_aresetn, axil\_*, irq, ctrl_phase
     - southwest corner, on the south edge and the lower west edge

All 288 signal pins of the partition (223 inputs including
clk, 65 outputs) stand on the spine edge, grouped by prefix, with clk at
the edge's centre. They are on M5, and at one pin every four tracks
(0.192 um) they take 55 um of the edge. The north row uses the same
abstract mirrored about the x axis (MX), which turns its pin edge to the
spine and keeps every pin at the same x as in the south row.

Macros
~~~~~~

Every kit macro has its signal pins on its own west side. The
macros stand on the partition's three outer edges, flush with the core
boundary, with their pins towards the logic:

* mem_lbuf and the three mem_tap macros in a column on the west edge, MY,
  beside the window and depthwise logic,
* mem_wgt on the east edge, R0, beside the pointwise array,
* the two mem_csum register files back to back at the middle of the south
  edge, one R0 and one MY, beside the check logic.

Each macro keeps a placement halo of 2 um, widened to 5 um in front of its
pin edge so that the pin fan-out and hold buffers (about 50 ps at every
corner) have free rows.

Routing
~~~~~~~

The partition routes its signals on M2 to M6 and its clock trunks on M5 and
M6. The top routes on M2 to M7, its clock trunks on M6 and M7. A partition
uses little of its M6: the straps, at a 5.4 um pitch, take 12% of the
layer, and its signal wires on M6 come to about 5,100 um. Its abstract
therefore blocks M1 to M5 whole but M6 only under the partition's own M6
shapes, each grown by one spacing, so that the top's horizontal wires
cross the partitions on M6 between them, and its vertical wires on M7.
Without that, every horizontal top net had to pass along the spine and
the margins. The spine is 12 um high and holds about 760 horizontal tracks
on M2, M4 and M6, while up to 1,159 top nets cross one of its cuts (run
N1), so global routing overflowed at the crossings of the spine and the
vertical channels (9,701 in run R24). On the same placement the overflow
fell from 11,399 to 2,886 with the partition's M6 opened (run L1).

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - use
   * - conv_part
     - M1, M2
     - rails along the rows
   * - conv_part
     - M5, M6
     - straps, with M5 also over the macros down to their M4 supply pins,
       and the supply pins on M6
   * - conv_top
     - M1, M2, M5, M6
     - rails and straps for the top's own cells in channels and margins
   * - conv_top
     - M7
     - straps over the partitions, down to their M6 supply pins
   * - conv_top
     - M8, M9
     - main mesh, fed from the bumps

The top's M5 straps end short of the partitions' pin edges, one row short
of the cell-free strip of 1.08 um in front of each, and clear of the top's
own M5 pins on the south edge, so that the router can reach every pin on
M5. A strap that ended beside a pin left no way to it (run L2), and one
that ended at the strip's edge left the first row's VDD rail without a
via (run F26). The rows of the 6 um side margins end at the partitions, so
the regular M5 pitch crosses them with one pair only, at the die edge; each
side margin carries two more M5 pairs, a third and two thirds of the way
across it. Without them the clock tap buffers in the west margin drew
their current along 4 um of rail, and VSS dropped 14.7 mV there (run
F27); with them the top's worst points on both nets lie at the partitions'
supply pins, 12.7 mV on VDD and 12.9 mV on VSS (run F29).

The static IR-drop limit of 3% at 0.63 V is shared between the levels,
because their drops add. The partition gets 1% (6.3 mV) from its M6 pins to
its cells, and the top 2% (12.6 mV) from the bumps to the partition pins and
its own cells. Each SRAM is taken at 2 mW, 14 mW a partition and 112 mW in
all.

Bumps
~~~~~

No power run exists yet and the SRAM views
are typical-only, so the following figures are estimates. Logic is taken
at about 0.75 uW a cell at 1.1 GHz, clock tree included:

.. code-block:: text

   partition   7 x 2 mW + 69,400 x 0.75 uW = 66 mW on 155.5 x 155.5 um = 2.7 W/mm2
   unit        8 x 66 mW + 25,400 x 0.75 uW = 547 mW on 670 x 335 um = 2.4 W/mm2

M9 is thin (about 0.4 ohm a square), so the spreading of each bump's
current into the mesh dominates the drop. The sign-off tool's notes on
closing report, for an ASAP7 mesh of this kind with bumps 50 um apart per
rail at 1.6 W/mm2, a drop of about 2.7% when each bump is
a single source point and about 1.3% when the source points lie along the
straps under a 16 um pad. The drop scales with power density times the
square of the pitch (slightly less, since the spreading term shrinks with
the pitch), so at 2.7 W/mm2 with pad sources:

.. code-block:: text

   pitch 50 um   1.3% x 2.7/1.6 x (50/50)^2 = 2.2%
   pitch 40 um   1.3% x 2.7/1.6 x (40/50)^2 = 1.4%

Bumps of each rail are placed on a 40 um grid, VDD and VSS offset by half a
pitch in both directions, about 140 a rail and 6 mA a bump. This leaves 0.5%
of the top's share for M7 and the vias down to the partition pins. The IR
analysis enters each bump as source points on its rail's M9 straps under
the 16 um pad, since a single point would give about 3.0% at this pitch.

Port budgets
------------

Every partition port is registered inside the partition and, at the top,
driven or taken by a spine register. The path across the boundary runs
between two registers, and each side gets half of the 909 ps period. Every
partition port therefore has 455 ps of input delay and 455 ps of output
delay in func mode, counted from the mean clock arrival at the port
registers. In shift
mode every port gets 3 ns. The top's own port budgets are listed in
Integration notes, section Constraints by mode, and also count from the
mean clock arrival.

Scan and modes
--------------

Flops are replaced by scan flops and stitched by location after synthesis.
Each partition has 12 chains and the top's own logic has 4, each of at most
1,500 flops, which allows 18,000 flops a partition and 6,000 at the top.
The partition declares scan_in[11:0] and scan_out[11:0] in its RTL (scan_out
tied to 0 until stitching), so its RTL and its abstract agree. At the top
chain i of partition k runs from scan_in[12k + i] to scan_out[12k + i], and
the top's chains use bits 96 to 99. Every cell_clkgate takes scan_en as its
test enable, the divider's included.

Chains are stitched after global placement. In the partition the flops are
cut by x into one strip a chain, of equal count, and each chain runs away
from the spine edge down the west half of its strip and back up the east
half, so that both of its ends lie near the scan pins. The top's own flops
are ordered along a serpentine over a 20 um grid and cut into four equal
chains. The scan flop has only an inverted output, so a chain of odd length
inverts. scan_en is held constant in each mode and is never timed as data. A
tester changes it only with the scan clock stopped, between shift and
capture.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
     - use
   * - func
     - core_clk, ctrl_clk
     - 0
     - operation, timed at SS and FF
   * - shift
     - scan_clk on clk, every gate on, so the control flops shift on it
       too
     - 1
     - scan shift, timed at SS and FF

Both modes use extracted parasitics, a late derate of 1.092 on cells (5%
OCV and 4% aging) and 0.95 early, 1.05 and 0.95 on nets, 1.144 and 0.90 on
the typical-only macros, and maximum transitions of 150 ps on data and
70 ps on clock nets.
