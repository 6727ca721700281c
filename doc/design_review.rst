Maseru-CRU design review
========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Each finding below held for the plan and
is fixed in the Maseru-CRU specification and the Maseru-CRU interface, except
R3, which is defined instead, and the rows marked open. R1 to R8 come from the
first pass and R9 to R14 from a second pass over the revised plan. R15 to R22
come from the review of the later architecture changes described below, R23
to R27 from the review of the plan of release 1.1, R28 to R36 from the
review of its implementation, R37 to R40 from the review of the plan of
release 1.2, R41 to R48 from the review of its implementation and R49 to
R52 from the review of the plan of release 1.3. The last column names the
testbench runs (``+test=NAME``) and the runs that cover the case.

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
   * - R15
     - THRESHOLD0 is written to 1000 during frame 0, and frame 0 closes at core
       cycle 2848. A single hit of sum 203 at (37,10), stamped 50 cycles after
       the close, belongs to frame 1. It is binned at cycle 2914 against the
       set of frame bit 1, which still holds THRESHOLD0 = 64, and counted.
       Frame 1 opens at cycle 3150 and its set takes THRESHOLD0 = 1000, so the
       same hit stamped inside frame 1 is dropped. Frame 1 reads a count of 1
       at (37,10) bin 0 under settings that drop it. Clusters in that gap also
       join and close with the W of the last frame that used the set.
     - medium
     - At each accepted ``frame_close`` the partitions also copy the staging
       settings into the set of the next frame bit, whose previous frame has
       been read out by then, and ``frame_open`` copies them again. Hits
       between frames use the settings staged at the close, and the frame
       those staged at its open (interface, Registers). The top needs no
       second copy, because it reads its W only at the close. The reference
       model scores such hits by the same rule.
     - ``+test=config`` (W and THRESHOLD0 written in the open frame, hits
       between frames before and after a second write, and a hit after the
       open)
   * - R16
     - Frame 0 closes and frame 1 opens. During frame 0's readout the shutter
       falls at cycle 3022, which is an overrun, so frame 1 stays open. A
       calibration load for word 20 of partition 0 is applied at cycle 3054
       with the frame still open, because the load gate looks at the
       registered shutter and not at the frame state. Hits of frame 1 before
       and after the load are calibrated with different gains. A load aimed at
       one partition makes the two copies of a boundary pixel disagree inside
       the frame. The same gate also lets loads in between a close and the
       next open, where the hits of R15 are processed.
     - medium
     - The load gate of the top also waits for the frame state of the
       frame control, so a load is applied only while no frame is open,
       ``shutter`` is low and every partition is idle. After the ignored fall
       of that case the load is applied at cycle 9101, after frame 1 closes.
     - ``+test=overrun`` (a load after the ignored fall between two hits of
       the open frame on one pixel, and a hit after the next open)
   * - R17
     - W = 4. From T, partitions 0 and 1 each get 56 backlog hits stamped T to
       T+7 on their own buses (top buses 0 to 6 and 9 to 15). Bus 7 then
       carries 16 hits of column 14 stamped T+20 followed by (15,3) stamped
       T+15, and bus 8 carries 16 hits of column 17 stamped T+20 followed by
       (16,3) stamped T+15. Partition 1 drops the column 14 hits and partition
       0 the column 17 hits, so each leads on one bus by 12 and is shown the
       T+15 hit with ``hit_hold``. Neither held hit is late, since neither
       partition has released anything after T+7. Partition 0 holds its FIFO
       of bus 7 at T+20 behind the held (16,3), and partition 1 its FIFO of
       bus 8 behind the held (15,3). Neither merge releases for about 4,100
       cycles, until the ages wrap, and frame 0 then reads 33 wrong counts,
       26 late hits and 22 dropped updates. With 2-entry buffers the same
       case needs only 6 hits on each bus, so the 12-entry buffer lengthens
       the case but did not bring it in. The fix of R10 misses it because
       the dropped hits that pass the held hit on its bus are never released.
     - high
     - Each input FIFO keeps the stamp of the last hit taken from its port,
       kept or dropped. A shown hit older than it takes no part in the merge,
       which is decided as the candidate is registered and stays out of the
       select loop. It is processed when it arrives, and counted as late if
       it is older than the last released hit. In that case both merges now
       drain within 200 cycles, and the two T+15 hits are late in both
       partitions (4 late hits), since each lies behind T+20 hits in one
       partition's own FIFO.
     - ``+test=boundary`` (that case against the model, 4 late hits and no
       dropped update)
   * - R18
     - The specification sizes the top strip for 132,000 um2 at 48% (21 rows,
       die 1995.84 um). The synthesized top has 380,200 um2 of standard cells,
       of which the six 12-entry buffers take 175,500 um2 and the 26 2-entry
       buffers 125,600 um2. Placed, the strip above the partitions holds
       14,900 cells and 386,700 um2, about 73% of its area, the die is
       2165.94 um high, and the buffer of bus 7 lies at x = 249 to 651 um,
       up to 520 um from its columns at 770 to 880 um. At 48% the strip would
       need 229 um, or 61 rows. The partition's top edge also has 304 pins
       now, with ``frame_open``, against 303 in the pin table.
     - medium
     - Specification corrected (Die height, Pins). The strips and the die
       height are derived from the placed top. The top strip stays at 44
       rows and 74%, since 48% is the partitions' target and the denser
       strip keeps its padding, routes clean and meets timing, while 61 rows
       would make the die 64 um higher. The pin table counts 304 pins.
     - top layout check (padding) and the whole sign-off of the top (run
       record 012)
   * - R19
     - At W = 7 the window-7 run measures 2.998 hits per cycle against 3.000,
       but its traffic offers at most ``CLUSTER_ENTRIES`` photons in 8 cycles
       to each partition, which is the expected figure by construction. With
       that cap removed the unit takes 3.989 hits per cycle at W = 7 and the
       evicted count saturates at 1023. The table does not stall at 0.75 as
       planned. It evicts, so at one photon per cycle in a partition a photon
       whose last hit comes 7 cycles after its first counts twice, as in R1.
     - medium
     - Specification corrected (Throughput): above min(1, 6 / (W + 1)) the
       table evicts and counts, it does not stall. With the cap removed for
       220 cycles the window-7 run now measures 3.990 hits per cycle and 854
       evictions of 878 hits.
     - ``+test=window7`` (rate with and without the cap, evicted count
       against the model and a lower bound)
   * - R20
     - The latency table of the specification still totals 14 + 2W and
       leaves out the request register of the histogram. A single hit stamped
       one count before the close and taken at the top edge in that cycle
       reaches its macro write 16, 18, 21, 22, 24, 26 and 28 cycles later for
       W = 1 to 7, so W = 3 needs 15 + 2W. The limit holds with one cycle to
       spare there. An update is dropped only when it leaves the request
       register after ``readout_start``, so writes up to 4 cycles after the
       start still count. Six clusters that close together in one partition
       at the end of a frame still count at W = 4, the last one leaving
       binning one cycle before ``readout_start``.
     - low
     - Specification corrected: the latency table lists the request register
       (15 + 2W) with the measured figures, and the drop is decided at the
       request register.
     - ``+test=window7`` (a readout start one cycle early fails there and
       nowhere else)
   * - R21
     - The throughput figure counts transfers at the hit ports. Over the
       3000-cycle window of seed 1 it is 4.007 while the four merges release
       exactly 4.000 hits per cycle, so the figure passes the limit of 4.0
       only through the fill of the buffers. A single lost release cycle with
       no fill in the window fails it. The choice of 12 entries over 11 rests
       on this, because both lost no release cycle and differed in the figure
       only (4.004 against 3.995).
     - low
     - Testbench and specification (Throughput figure): the window is taken
       while the matrix keeps every bus that one partition alone sees
       offering in each ready cycle, so the buffers hold the same number of
       hits at both ends and the hits taken at the ports equal the releases.
       The enable check counts the releases as well and finds them equal
       (96,000 in the window), and a merge that skips a release once every
       4096 cycles reads 3.99917.
     - ``+test=workload``, ``make enables-rtl``
   * - R22
     - A threshold write whose last word is taken at the command port a few
       link cycles before a shutter rise. The interface places the boundary
       at the cycle of ``frame_open``, which is not a top port, so the frame
       that the write applies to cannot be told from the ports. The testbench
       had to assume 40 core cycles before the open and 8 after it.
     - low
     - Interface corrected (Registers): a write whose last word is taken 40
       or more core cycles before the rise applies to the opening frame, one
       taken after the rise to the next, and either in between.
     - ``+test=config``
   * - R23
     - The top draws 8 um TopMetal2 straps at a 60 um pitch over the whole
       die, the partitions included. A partition that fills its own
       TopMetal2 without knowing them puts fill on a strap or within the
       kit's 3 um fill space of one (TM2Fil.c), seen only at the top's DRC.
       Without TopMetal2 fill the partition, which has no TopMetal2 of its
       own, fails the kit's global minimum of 25%.
     - high
     - The partition fills TopMetal2 outside bands at the top's strap
       positions plus 3 um, from one set of strap figures that both levels
       read (Fill).
     - sign-off's DRC of the merged top (no TM2Fil.c marker) and the
       density rules at both levels (run records 016 and 017)
   * - R24
     - A 0.20 um chip line on a reserved Metal4 track has its edge 0.10 um
       from the centre line. Fill kept 0.31 um from the centre line, as the
       block's wires are, is then 0.21 um from the line, under the kit's
       0.42 um fill-to-metal space (MFil.c), on every reserved track that the
       chip uses. The block's own DRC passes, since the tracks are empty.
     - high
     - Fill keeps 0.52 um from each centre line. Metal4 fill is then scarce
       between the keep-outs (0.88 um), so Metal4 density rests on the
       block's own wiring and the SRAMs' Metal4 and is measured (Fill).
     - the compliance report (fill against the 0.52 um keep-out),
       ``make reserved-lines-top`` (a 0.20 um Metal4 line on every reserved
       track of the filled top, then the kit's deck), Metal4 density (open,
       R28)
   * - R25
     - Spare groups only in the side column and between the macros leave a
       cell at (100, 1900) um of the partition, in the merge's single-cycle
       loop, about 470 um from the nearest group. A spare flop with its clock
       and reset tied and off every chain brings an unscanned flop without
       reset into any change that uses it. The fanout limit of 8 leaves at
       least 392 tie cells for the 3,136 tied pins of a partition, so sharing
       them frees at most about 8,500 um2.
     - high
     - Spare groups on a lattice over every logic region with a reach of
       100 um; spare flops on their region's clock, synchronized reset and a
       scan chain; tie cells capped at 8 loads; utilization measured with the
       outline unchanged (Spare cells and tie cells).
     - the spare check of ``make final-*`` (largest distance, count,
       cell and place of every spare), scan shift and the four-state reset
       check on the final netlists, the utilization check
   * - R26
     - A later metal-only change rebuilds the database and streams the GDS
       again. Activ and GatPoly fill drawn again from the cell outlines
       differ wherever the placement or the kit's files changed, so the
       change is no longer metal-only.
     - medium
     - The base-layer fill of a release is kept and reused in a metal-only
       change, and only metal fill is redrawn (Fill).
     - ``PARTITION_BASE_FILL`` and ``TOP_BASE_FILL`` (specification,
       Fill); the comparison of the layers below Metal1 runs at the first
       metal-only change
   * - R27
     - Fill only in the GDS leaves sign-off timing, flat timing and the
       hand-off SPEF without it, while floating fill 0.42 um beside the top's
       76 mm of Metal5 clock trunk adds capacitance that shifts the top
       strip's clock against the partitions'. Hold is +0.057 ns at the top
       (flat, fast) and +0.069 ns in the partition.
     - medium
     - Metal fill goes into the database before the final extraction, and
       hold with fill is signed off (Fill).
     - sign-off's parasitics and slack checks on the filled databases
       and on copies with the fill grounded (specification, Fill); the top
       strip's clock arrival in the clocks check (run record 016); hold
       with fill at the fast corner, +0.067 ns in the partition and
       +0.051 ns at the top (run record 017)
   * - R28
     - Metal4 cannot reach the kit's minimum density. Fill must keep 0.52 um
       from each reserved centre line, which leaves 0.88 um, under the 2.0 um
       minimum fill width, and fill stays off the memories. Even a
       minimum-width wire on each of the three free tracks in every 1.92 um
       gives 31.25% outside the memories, under the 35% global minimum. DRC
       allows no waiver.
     - high
     - Floating Metal4 dummy metal on the drawing layer, drawn after routing
       in the room between the reserved tracks' keep-outs (R37 to R40).
       Metal4 is 39.19% global and 38.04% in the worst window in the
       partition, and 40.61% and 37.60% in the merged top (run record 019
       and the specification, Density).
     - the density rules at both levels (sign-off's DRC; the partition's
       passes with the dummy)
   * - R29
     - The partition holds 377,255 um2 of cells in 780,042 um2 free of macros
       and halos with the spares, 48.4%, over the 48% target by 2,835 um2.
     - medium
     - Open, first attempt made. The outline of RTL freeze stays. The
       layout check now fails a partition above 48.0% (and below 46.0%),
       and the miss stands in the pending list. Release 1.2 holds
       380,088 um2, 48.73%. Run record 024 breaks the added area down:
       the plan's measures (R49 to R52) can give at most 4,079 um2 of the
       5,668 um2. Taken into the flow, they bring the partition to
       377,651 um2, 48.41% (run record 025). The delay cells after the
       spare flops were left out of the partition, whose chains meet hold
       without them.
     - ``make check-layout-partition`` (seen failing at 48.73%),
       ``make test-layout-checks``, run records 024 and 025
   * - R30
     - The clock pins sat 0.48 um from a reserved centre line
       (``clk_core`` at 1760.16 um, ``clk_link`` at 1900.32 um), so a chip
       line on that track would be 0.28 um from a clock net above the leaf
       level, under the double spacing of 0.42 um.
     - medium
     - Both clock pins stand on the middle track between two reserved
       tracks (1760.64 um and 1900.80 um), 0.76 um from a chip line.
     - the top's pin placement; the compliance report measures clock nets
       against the reserved centre lines
   * - R31
     - The channels' spare groups take ``clk_core`` and the synchronized
       reset, so the tree builder runs clock branches up the outer channels,
       about 960 um from both strips, which the clock plan does not have.
       The reset branch to them missed recovery by up to 2.3 ns.
     - medium
     - A channel's groups have no flop. A change there mends a repeater or
       a route with gates.
     - the spare check and the clocks check of the top
   * - R32
     - The scan chain lengths of the integration notes add up to the
       functional flops only, without the spare flops that sit in the
       chains.
     - medium
     - The notes give the lengths with the spare flops.
     - ``make scan-final-partition scan-final-top``
   * - R33
     - The tie and spare rows of the cell-count table disagreed with the
       sections Spare cells and Tie cells.
     - low
     - The table is taken from the release layout.
     - none (document)
   * - R34
     - The tie rule "each group keeps the tie nearest its centre" lets one
       tie be kept by two groups and drive 16 pins.
     - low
     - The kept tie is one of the group's own. The largest tie fanout of the
       final layouts is 8 at both levels.
     - sign-off's electrical check (fanout at most 8)
   * - R35
     - The hand-off LEF gives partial metal areas from Metal2 up, while the
       kit's ratios count Metal1 as well.
     - low
     - The block routes no Metal1. The abstract gives each signal pin the
       Metal1 of the cells' own pins on its net.
     - the hand-off read-back (every pin of ``cru.lef`` has a Metal1
       figure), seen failing on an abstract with one pin's Metal1 figure
       taken out (``make test-handoff-antenna``)
   * - R36
     - The notes said chip fill drawn up to the outline keeps the kit's
       spaces, but the pins and the TopMetal2 straps reach the edges.
     - low
     - The notes require chip fill to keep the kit's spaces from the pins
       and straps of the hand-off LEF, and chip shapes on a strap to stay
       within it.
     - none (document)
   * - R37
     - Dummy kept in the database as fill is streamed by the platform's map
       onto the filler datatype (50/22). A 0.58 um dummy beside a wire on the
       outer track then breaks M4Fil.a1 (1.0 um), and a dummy 0.34 um from a
       centre line sits 0.24 um from the chip's line, under M4Fil.c
       (0.42 um).
     - medium
     - The dummy never enters the database. The fill script writes it to a
       GDS of its own on the drawing datatype (50/0), merged into the level's
       top cell, and the compliance report checks the datatype of every
       piece in the final GDS.
     - the compliance report (``dummy-datatype``: 13,642 of 13,642 pieces on
       50/0 in the partition and 50,914 of 50,914 in the merged top, none on
       50/22), seen failing on a GDS with the dummy on 50/22
       (``make test-compliance-report``); sign-off's DRC of both levels
       with the kit's extra rules (run record 021); ``make reserved-lines-top``
   * - R38
     - Sign-off's extraction does not see fill, so sign-off timing, flat
       timing and the hand-off SPEF would leave out about 14 points of
       Metal4 beside the logic's wires, in the release and in every later
       change.
     - medium
     - ``make grounded-timing`` extracts a copy of each level with the fill
       and the dummy as grounded shapes and times setup and hold at the slow
       and fast corners in both modes, at the partition, at the top and
       flat. ``make signoff`` runs it, and the hand-off SPEF comes from it.
     - ``make grounded-timing`` (run record 020: setup +0.203, +1.927 and
       +0.380 ns, hold +0.067, +0.054 and +0.054 ns), seen failing on
       scaled parasitics, a missing dummy list and a report with a missing
       or unreadable line (``make test-grounded-timing``); the hand-off
       read-back
   * - R39
     - Nothing joined the two levels at the partition outline. A top clock
       trunk at its double spacing beside a partition could sit 0.42 um from
       partition dummy, and top and partition dummy could meet at the outline
       under M4.e.
     - medium
     - The partition's dummy stays 0.84 um inside its outline and the top's
       0.42 um outside each partition outline. The compliance report of the
       top places the partition's dummy in every copy and measures the
       trunks of both levels against the dummy of both.
     - the compliance report of the top (partitions' trunks 1.115 um from
       the top's dummy, top trunks 0.840 um from all dummy, 0.840 um inside
       and 0.420 um outside the outlines), seen failing on a top dummy
       0.5 um from a partition's clock pin; the top's DRC
   * - R40
     - The dummy keeps 0.42 um from the block's signals for coupling but only
       0.24 um from the chip's lines, which release 1.1's fill kept at
       0.42 um.
     - low
     - No change. The chip's lines are static, and drawn metal is bound by
       M4.b and M4.e, which 0.31 and 0.34 um from the centre line meet. The
       integration notes give the clearance.
     - ``make reserved-lines-top`` with the kit's deck, M4.e included
   * - R41
     - The partition's Metal4 density rows were taken out of the pending list,
       and the documents said its DRC and LVS pass with the dummy, before a
       whole run of the partition had read the GDS with the dummy.
     - medium
     - The whole run of the partition on the GDS with the dummy is recorded
       (run record 021) before the rows go.
     - ``signoff run`` of the partition (SIGNOFF PASS, DRC and LVS among
       its checks) and its DRC with the kit's extra rules (run record 021)
   * - R42
     - The dummy edge stands exactly M4.e (0.24 um) from the edge of a
       0.20 um chip line centred on the track, so a wider or off-centre line
       breaks M4.e along every wide piece.
     - medium
     - The integration notes require the chip's line to be exactly 0.20 um
       wide and centred. The room for the dummy leaves no margin for more.
     - ``make reserved-lines-top`` (lines held back from the memories,
       0 markers, M4.e included), and ``make test-reserved-lines`` with a
       piece 0.32 um from the centre lines giving M4.e markers along them
   * - R43
     - The hand-off Liberty views and the top's grounded timing read the
       flow's extraction, without the dummy, while the hand-off SPEF has it.
     - medium
     - The top's hand-off Liberty views are written from the grounded
       SPEF of each corner. Open in part: the partition's views stay those
       that the top was built and signed off on, and the integration notes
       say which view holds what. The flat grounded timing covers the paths
       across the outline.
     - ``make handoff`` and its read-back; ``make grounded-timing-flat``
   * - R44
     - The hand-off SPEF was not tied to a grounded timing that passed, so a
       hand-off after a layout change, or after a failed timing step, could
       ship untimed parasitics.
     - low
     - The grounded timing writes a verdict file only when it passes, and
       its extraction removes it. The hand-off copies a SPEF only beside a
       verdict that reads PASS.
     - ``make handoff`` after ``make grounded-timing``
   * - R45
     - The specification said no dummy lies in a memory's 20 um halo, but
       the top's channel dummy comes within 3.22 um of memories that sit
       1.92 um inside a partition's edge.
     - low
     - The halo is the partition's own and ends at its outline. The
       specification says so, with the count.
     - the compliance report of the top (1,392 pieces within 20 um of a
       memory beyond an outline, reported)
   * - R46
     - The README, the specification and the pending list gave Metal4
       figures of release 1.1 after the dummy was drawn.
     - low
     - Each is updated from the runs of release 1.2.
     - none (document)
   * - R47
     - The hand-off carried the compliance report without the datatype check
       of the dummy, and that check reads only the listed pieces.
     - low
     - The hand-off folder carries ``dummy_metal.rpt`` as well, and the
       check compares the final GDS with the GDS as streamed from the
       layout: the level's top cell may gain on Metal4 only the listed
       pieces.
     - the compliance report (``dummy-added``: 13,642 and 37,272 added,
       as listed), seen failing on a GDS with one unlisted rectangle
       (``make test-compliance-report``); the hand-off manifest
   * - R48
     - Each level's grounded extraction sees only its own layout, so top
       wires beside a partition miss the partition's edge wiring and dummy,
       and the flat timing misses the same coupling.
     - low
     - Measured: with the other level's shapes within 5 um of every
       outline drawn in as grounded shapes, no slack moves by more than
       3 ps and every slack stays positive (partition setup +0.203 to
       +0.200 ns, top unchanged, flat +0.380 to +0.379 ns). Open in part:
       the wires of two nets that both cross the outline are not counted
       against each other, and the measurement is no step of
       ``make signoff``. The integration notes give the figures.
     - ``make edge-coupling`` (run record 022); ``make test-edge-shapes``
   * - R49
     - A power recovery that works on every endpoint above 10 ps of slack
       checks no hold, slew, load or fanout, and a smaller driver of a
       memory input soon breaks its 0.595 ns slew limit.
     - high
     - The recovery is a script of our own after the global-route repairs.
       It checks setup, hold, slew and load itself, restores a cell on any
       path that loses slack under its bound or the hold margin, and leaves
       the buffers that a slew or load limit asked for and the drivers of
       memory inputs at their size. The clock network, port buffers, ties,
       spares, diodes, hold cells and registers are left out. The tool's
       own recovery gave back nothing on release 1.2.
     - sign-off's slack and electrical checks and the grounded electrical
       check on the recovered partition (run record 025)
   * - R50
     - The worst path reads +0.415 ns on the global routes and +0.203 ns
       grounded, so a path left at the repair's 0.2 ns ends near 0 ns in
       the grounded copy.
     - medium
     - The recovery keeps its own bound. The first trial took 0.41 ns
       (0.2 ns and release 1.2's loss of 0.21 ns), and a recovered path of
       weak drivers then lost 0.29 ns to the grounded copy (+0.128 ns). The
       bound is 0.49 ns from that loss, and the grounded setup slack is
       +0.309 ns.
     - grounded timing, setup slow, both modes, partition and flat
       (run record 025)
   * - R51
     - Hold into the memories at the slow corner is paid by the memory
       clock lead, and a rebuilt tree with a lead near 0.85 ns could put
       about 211 flop-to-memory paths under the 0.1 ns margin.
     - medium
     - Measured on release 1.2: lead 0.975 to 1.058 ns and worst hold into
       a memory +0.442 ns at the slow corner, so the estimate
       0.285 + s - 1.03 - 0.05 ns is about 0.26 ns pessimistic and no hold
       cells are booked. The recovery leaves the clock tree as it is, and
       the rebuilt partition's lead is measured again in run record 025.
     - ``make area-breakdown`` (run records 024 and 025), sign-off's hold
       check
   * - R52
     - The grounded copy carries more load than the extraction, and one
       memory output once read 1.7 times its estimate, so loosening the
       load margin could break the memory outputs' 64 fF limit.
     - medium
     - The grounded timing step now checks slew and load against the
       Liberty limits at both corners, with the memory outputs named. On
       release 1.2 the memory outputs read at most 1.26 times their
       estimate in the extraction and 1.30 times in the grounded copy,
       spread over the nets, so their bound is 64 / 1.30 = 49.2 fF (23% in
       hand). Other nets' wire loads reach 1.63 times their estimate in the
       extraction and 1.82 times grounded, so the cells keep 45% through a
       design limit of their own.
     - the grounded electrical check, seen failing on parasitics scaled by
       four (``make test-grounded-timing``); ``make load-ratios``;
       sign-off's electrical check

The budget checks that were recomputed and found to close are the partition
pitch, channel and margins, the side column and its Metal4 room after the
reserved tracks, the pins on each edge, the partition size at 48%, the 3.4 ns
and 5.6 ns port budgets, the macros' read path and input hold with the early
macro clock, and the 14 + 2W latency. The Maseru-CRU specification derives
each of them.

The second review round covered the six architecture changes made after the
first review: settings taken over at ``frame_open``, dropped-column guard hits
in the merge, the 12-entry buffers of the shared buses, the merge start after
the memory clear, 6 cluster-table entries and the histogram request register.
It found R15 to R22. We checked and found to close a write in the cycle of
``frame_open`` at the partitions and in the top, a shutter rise during an
overrun, a core reset while the shutter is high, the hold flag and the
transfer cycle with the 12-entry buffer, the late-hit case of R10 with a lead
of 12, the readout start at 16 + 2W after the close and the partition's pin
count. R15 to R17 are fixed in the RTL, and R18, R19, R20 and R22 are
settled in the documents. The runs named for R15 to R17 and R19 send their
cases and pass on the frozen RTL. R21 is settled in the testbench and the
specification.

Later work that changes the architecture is reviewed in the same way and added
to this table.

The review of the implementation of release 1.1 read the specification's
sections on fill, spare cells, tie cells and the ``clk_link`` taps and the
integration notes against the requirements. It found R28 to R36, and
recomputed and found to close the reserved-track count and keep-out
arithmetic, every spare lattice's pitch, first point and reach (91.4 um at
worst after the snap to rows), the spare, tie and tied-pin counts, the
TopMetal2 bands in every partition copy, the sign of the hold and setup
changes with fill, the reuse of the base-layer fill in a metal-only change,
and the ``clk_link`` gate count and the setup cost of delaying its register
tap.

The review of the implementation of release 1.2 read the fill script's dummy
metal, the compliance report's dummy section, the grounded timing, the
hand-off rules and the documents against the requirements and the kit's
Metal4 rules, while the first whole runs with the dummy were still going. It
found R41 to R48. It recomputed and found to close the Metal4 density of both
final GDS files (39.19% and 40.61% global, windows 38.04% to 41.02% and
37.60% to 44.18%), the piece counts (13,642 in the partition, 91,840 in the
merged top, all on 50/0), the piece sizes (0.40 um at least, area 0.40 um2
at least), the 0.42 um from every other Metal4 shape in the flattened GDS,
the band arithmetic (0.34, 0.92, 1.00 and 1.58 um), M4.f and the 45-degree
rules never binding, and the corner scaling of the grounded parasitics.
