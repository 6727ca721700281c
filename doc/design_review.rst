Maseru-CRU design review
========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Each finding below held for the plan and
is fixed in the Maseru-CRU specification and the Maseru-CRU interface, except
R3, which is defined instead. R1 to R8 come from the first pass and R9 to R14
from a second pass over the revised plan. The last column names the testbench
runs (``+test=NAME``) that cover the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 4, 8 entries. Nine separate photons stamped T to T+4 in one
       partition, each followed one count later by a neighbour hit. The ninth
       hit finds no entry and stalls the merge, and the entries can only close
       on a hit that is queued behind the stall, so the partition and then its
       neighbours stop. Treating the stall as idle instead closes all eight
       entries early and counts each photon twice.
     - high
     - Entries close on the released time at the table input (R4). A full
       table with no match closes its oldest entry at once and counts it as
       evicted in the trailer.
     - ``+test=cluster`` (that sequence, evicted count checked)
   * - R2
     - Partition 1 is backed up, so bus 8 holds a hit that partition 0 has
       already taken. A photon at t = 200 gives (15,10) on bus 7 and (16,10)
       behind it on bus 8. Partition 0 closes (15,10) alone with E = 20 and
       later gets (16,10), while partition 1 counts E = 50. One photon counts
       twice.
     - high
     - The top shows each partition the next hit of each bus that it has not
       taken, with a hold flag, and the merge never releases past it.
     - ``+test=boundary`` (one partition back-pressured, clusters across
       the boundary, against the model)
   * - R3
     - (14,10) E = 5 and (15,10) E = 10 at t = 100, then (16,10) E = 20 at
       t = 101. Partition 0 sees all three and drops the cluster as its
       neighbour's. Partition 1 never sees column 14 and bins 30, not 35. With
       40, 20, 30 on columns 14, 15, 16, column 15 counts in both partitions.
     - high
     - No change. The calibration memory holds 18 x 32 pixels, so a partition
       cannot calibrate the far column of a guard bus. The result is defined
       as the owning partition sees it, and the model follows that.
     - ``+test=boundary`` (both cases, specified outcome)
   * - R4
     - W = 4, (5,10) at t = 100 and (5,11) at t = 104, released at 105 and
       109. With the merge idle at 110, frame_time - W passes 104 and the
       entry closes while (5,11) is still in calibration, so it opens a second
       cluster.
     - medium
     - Hits carry their timestamp down the pipeline, an idle merge sends a
       time marker, and the table closes on the time at its own input.
     - ``+test=cluster`` (that pair, and a chain spaced by W at each W)
   * - R5
     - A gain of boundary pixel (16,10) changes between the two partitions'
       handling of one hit, so they find different maxima. A threshold
       written in frame N applies at once, but frame N's last clusters close
       about 14 cycles after the close and are binned with the new value.
     - medium
     - W and thresholds in two sets selected by the frame bit of each hit and
       entry. Calibration loads wait until the shutter is low and the
       partitions are idle.
     - ``+test=malformed``, ``+test=config``
   * - R6
     - Every cluster maximum in an even row (a slit). Bank 0 is updated every
       cycle and the readout got one cycle in nine. Read partition by
       partition that is 4 x 256 x 9 x 8.5 ns = 78 us against 60 us.
     - medium
     - All four partitions are read at once and the word order alternates
       row parity, so a bank needs one pixel per 23.5 cycles. The readout is
       forced after 16 refusals, one cycle in 17.
     - ``+test=readout`` (full rate, drain time measured)
   * - R7
     - ``rst_core_n`` alone held for 3,000 cycles while bus 5 holds a hit
       stamped 100. A signed compare reads it as 1,086 cycles in the future,
       blocks FIFO 5 for about 9 us and then releases it as current.
     - medium
     - Ages are unsigned, (frame_time - timestamp) mod 4096, so a stale hit is
       late at once.
     - ``+test=reset_core`` (that reset, late count checked)
   * - R8
     - W = 15 with single-pixel hits at one per cycle keeps 12 to 16 entries
       open, so 8 entries give 0.5 to 0.67 hits per cycle.
     - medium
     - W is limited to 1 to 7. The table sustains min(1, CLUSTER_ENTRIES /
       (W + 1)) single-pixel hits per cycle, as specified.
     - ``+test=workload`` (default W), ``+test=window7`` (rate at W = 7)
   * - R9
     - A threshold written in frame N went to the set of frame N+1 only. The
       set of frame N+2 kept the old value, so the write took effect in every
       second frame.
     - medium
     - Writes go to a staging copy, which is copied into the set of a
       frame when that frame opens (``frame_open`` at the first rise of
       ``shutter`` after a close or after reset).
     - ``+test=config`` (a write in each of several frames, each frame
       checked against its own settings), ``+test=malformed``
   * - R10
     - Partitions 0 and 1 each have a full guard FIFO. Bus 7 shows partition
       0 a held late hit that waits for partition 1, and bus 8 shows partition
       1 a held late hit that waits for partition 0. Every FIFO head is
       younger than the held hit, so neither merge releases and neither guard
       FIFO drains.
     - high
     - A shown hit older than the last released hit takes no part in the
       merge. It is processed as late when it arrives.
     - ``+test=boundary`` (late hits on both guard buses of a boundary
       under back-pressure)
   * - R11
     - A held hit becomes valid and is taken. In the cycle of the transfer it
       is neither shown nor a FIFO head, and the merge released a younger hit
       from another bus.
     - high
     - A shown hit takes part from its first appearance until it is a FIFO
       head, which covers the transfer cycle.
     - ``+test=boundary``, ``+test=cluster`` (hold released with a
       younger head waiting)
   * - R12
     - Updates of bin 0 and bin 2 of one pixel in back-to-back cycles. The
       second read the pixel word before the first was written, and the
       forward matched only the same count, so the second write put back the
       old bin 0.
     - high
     - The whole 64-bit pixel word is forwarded between back-to-back updates
       of one pixel.
     - ``+test=cluster`` (same pixel, every pair of bins, back to back),
       ``+test=workload``
   * - R13
     - After power-up, or a core reset in mid-frame, the histogram memories
       held random or old counts, and the first frame read them out.
     - high
     - Every core reset is followed by a 512-cycle clear of both frames, and
       ``hit_ready`` stays low until it ends.
     - ``+test=reset_core`` (first frame after reset, ``hit_ready`` during
       the clear)
   * - R14
     - A core reset after 1,000 words of a readout frame. The link stopped
       short of 4098 words and the serializer counted the next header as a
       count word. A link reset in mid-frame left the serializer in the middle
       of a frame as well.
     - medium
     - The link domain counts frame words, pads an interrupted frame with
       zeros and flags it in the trailer. After a link reset it discards words
       until the next header.
     - ``+test=reset_core``, ``+test=reset_link``, ``+test=reset_sweep``

The budget checks that were recomputed and found to close are the partition
pitch, channel and margins, the side column and its Metal4 room after the
reserved tracks, the pins on each edge, the partition size at 48%, the 3.4 ns
and 5.6 ns port budgets, the macros' read path and input hold with the early
macro clock, and the 14 + 2W latency. The Maseru-CRU specification derives
each of them.

Later work that changes the architecture is reviewed in the same way and added
to this table.
