Maseru-CRU specification
========================

Maseru-CRU is the cluster reconstruction unit of our photon-counting CT readout
chip. It sits between the 64 x 32 pixel matrix and the readout serializers. It
takes time-stamped hits from the matrix, sorts them in time, calibrates each
hit to an energy, joins the hits of one photon into a cluster, bins the cluster
energy and counts it in a per-pixel histogram with four bins. When the shutter
closes a frame, the histogram of that frame is read out over the link and
cleared.

The unit is built in IHP SG13G2 for ``clk_core`` at 117.6 MHz (8.5 ns). The
command and readout streams run on ``clk_link`` at 80 MHz (12.5 ns), which is
asynchronous to ``clk_core``. The unit was planned at about 74,000 placed
cells. It synthesizes to 73,934 cells and places 104,405, spares included,
with 20 SRAM macros.

The ports, registers and processing rules are given in the Maseru-CRU
interface. Figures marked as estimates rest on cell-count estimates or on SRAM
Liberty figures without extracted wiring, and the run records replace them
with measured ones.

Structure
---------

The unit is one top level, ``cru``, with four copies of one hardened partition,
``cru_partition``, placed side by side (``u_partition_0`` to ``u_partition_3``,
left to right). Each partition serves 16 matrix columns. The top holds the hit
registers in a strip along its top edge, and the command, readout and frame
logic in a strip along its bottom edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - Hit registers
     - top strip
     - core
     - a skid buffer with registered ready for each of the 32 buses (2
       entries, 12 on a guard bus), and the shown hit of each bus for each
       partition
   * - Frame registers
     - top strip
     - core
     - ``shutter`` and ``frame_time`` registered, close detection,
       ``frame_close`` pulse
   * - Command decoder
     - bottom strip
     - link
     - packet decoding, malformed count
   * - Command FIFO
     - bottom strip
     - link to core
     - decoded writes, Gray pointers
   * - Configuration
     - bottom strip
     - core
     - WINDOW staging, register and calibration writes to the partitions,
       calibration-load gate
   * - Readout sequencer
     - bottom strip
     - core
     - readout start, word order, header and trailer, status counters
   * - Readout FIFO and framer
     - bottom strip
     - core to link
     - frame word count, padding, discard after a link reset
   * - Input FIFOs
     - partition
     - core
     - ten 4-entry FIFOs, bus 0 the left guard, 1 to 8 own, 9 the right
       guard
   * - Merge
     - partition
     - core
     - oldest-of-ten release once the age reaches W
   * - Calibration
     - partition
     - core
     - gain and offset read, energy
   * - Cluster table
     - partition
     - core
     - ``CLUSTER_ENTRIES`` open clusters, join, close, evict
   * - Binning
     - partition
     - core
     - ownership and four thresholds
   * - Histogram banks
     - partition
     - core
     - two banks by row parity, read-modify-write with forwarding, readout
       and clear

``CLUSTER_ENTRIES`` is in package ``cru_pkg``. It is planned at 8 and may be
set from 6 to 12 at the first synthesis to bring the placed total nearest
74,000 cells. It is set to 6, the smallest value allowed, and the placed total
is still well above the first estimate.

Cell counts. The first estimate is kept for reference. The measured counts are
those of the layout with the area recovery of run record 025 (commit 317709a)
at the RTL freeze outline, without fill, decap and tap cells, as
``scripts/cell_counts.py`` counts them from the synthesized netlist and the
final DEF of each level. Release 1.2 placed 19,699 cells in each partition and
24,939 at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Placed
     - Macros
   * - ``cru`` own logic
     - 10,000
     - 14,918
     - 24,869
     - 0
   * - ``cru_partition``, each
     - 16,000
     - 14,754
     - 19,884
     - 5
   * - Unit
     - about 74,000
     - 73,934
     - 104,405
     - 20

The layout adds cells that synthesis does not count. Scan adds none of its
own, because the flops are swapped to scan flops in place (3,450 in each
partition and 6,001 at the top), and the buffers of its enable tree are counted
with the repair buffers.

.. list-table::
   :header-rows: 1

   * - Cells added by the layout
     - ``cru_partition``, each
     - ``cru``
   * - Repair buffers and rebuilt logic (setup, slew, load, fanout)
     - 3,412
     - 2,818
   * - Tie cells, each for up to 8 tied pins (reset pins of flops without a
       reset, the SRAMs' BIST inputs and the spares' inputs)
     - 702
     - 920
   * - Spare cells (section Spare cells)
     - 531
     - 779
   * - Delay cells after the spare flops
     - 0
     - 67
   * - Clock tree
     - 861
     - 1,508
   * - Port buffers
     - 393
     - 1,004
   * - Hold buffers
     - 260
     - 1,058
   * - Antenna diodes (at the top, beside the partitions' input pins and on
       the input ports)
     - 29
     - 2,609
   * - Synthesized cells removed or merged by the repair
     - -1,058
     - -812
   * - Added in all
     - 5,130
     - 9,951

The top's own logic holds 6,001 flops, of which the six 12-entry buffers of
the shared guard buses (run record 006) take 1,872 for their hit words alone.
Release 1.0 placed 19,920 cells in each partition and 22,856 at the top, with
1,568 ties in each partition and 814 at the top.

Pipeline
--------

A hit enters the top strip and is registered in the skid buffer of its bus. The
top shows it to the partition that owns the bus and, for a guard bus, to the
neighbour as well. A guard bus keeps its hit until both partitions have taken
it. Partitions 0 and 3 have a boundary on one side only and run ahead of their
neighbours under full load. The buffer of a guard bus therefore holds 12
entries, so that one partition can take up to 12 hits more than the other
before it waits on a held hit.

In the partition, the hit waits in its input FIFO. The merge releases the
oldest FIFO head once ``frame_time`` has passed its timestamp by W. A bus whose
FIFO is empty but which shows a hit takes part with the shown hit, so that the
merge never releases anything younger than a hit still upstream. A shown hit
takes part from its first appearance until it is a FIFO head, which covers the
cycle in which it moves into the FIFO. A shown hit older than the last released
hit takes no part. It is late and will be processed when it arrives. Nor does a
shown hit older than the last hit taken from its own bus, kept or dropped. On a
guard bus both partitions can otherwise wait on each other, each holding a FIFO
of younger hits behind the held hit that the other has still to take. Each
FIFO keeps the stamp of its last taken hit, and both tests are made as the
candidate is registered, outside the loop. The oldest-of-ten select and the
FIFO pop form a single-cycle loop.

The stamp of the last hit released in order and those of the last taken hits
are compared modulo 4096, so none is kept for 4096 cycles. The merge forgets
its stamp once the stamp's age reaches 4095, and each FIFO forgets its stamp
when ``frame_time`` comes back to it, which a flag beside the stamp finds by
recording that ``frame_time`` has passed zero since the stamp. A hit's age is
at most 4095, so no hit can be older than a forgotten stamp, and lateness is
still judged exactly.

The released hit reads the gain and offset of its pixel from the calibration
memory, and the energy is formed in two further stages. Each hit carries its
timestamp and frame bit down this pipeline. When the merge has nothing to
release it sends a time marker with the time below which it will release
nothing more, so that the cluster table always knows the released time at its
own input.

The cluster table matches the hit against every open entry, joins it to the
oldest match or opens an entry, and updates the sum and maximum pixel, all in
one cycle because the next hit must see the result. Entries close on the
released time at the table input. A full table with no match closes its oldest
entry at once and counts it as evicted. Each eviction holds the merge, so above
the rate that the table sustains a partition releases fewer than one hit per
cycle (see Throughput).

A closed cluster whose maximum pixel lies in one of the partition's 16 columns
is binned against the thresholds of its frame. The bin selects a 16-bit count
in the histogram bank of the maximum pixel's row parity. The bank reads the
64-bit word of the pixel, increments the count with saturation and writes the
word back. The whole 64-bit pixel word is forwarded between back-to-back
updates of one pixel, whatever their bins, so forward-and-increment is a
single-cycle loop. The read data of a cycle in which an earlier update writes
the same address is never used.

Latency budget from a hit at the top edge to its histogram write, without
contention:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Top hit register, partition input
     - 2
   * - FIFO and merge select
     - 2, plus the wait for the window (at most W)
   * - Calibration: address, memory read, multiply, add
     - 4
   * - Cluster match and update
     - 1
   * - Close, ownership, bin
     - 2, plus the wait for the close (at most W)
   * - Histogram request register
     - 1
   * - Histogram read, forward and increment, write
     - 3
   * - Total
     - 15 + 2W

The limit is 16 + 2W, so the budget leaves 1 cycle. The request register was
added ahead of the banks because the path from the close queue through binning
to the bank arbitration took about 7.2 ns. The latency measured from the top
edge to the memory write was 16, 18, 21, 22, 24, 26 and 28 cycles for W = 1
to 7, within 15 + 2W in every case. An update of a frame whose readout has
started is recognized, and dropped, at the request register. The readout of a frame
starts 16 + 2W cycles after its close, so the last update of a hit that
arrived on time lands before the readout starts unless it met contention; a
later one is dropped and counted (Maseru-CRU interface, section Frames).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Size (um)
     - Per partition
     - Wrapper
   * - Calibration
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 1
     - ``cru_sram_sp512x32``
   * - Histogram
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 4
     - ``cru_sram_tp512x32``

The wrappers tie the BIST inputs off and ``A_DLY`` and ``B_DLY`` to 1, as the
kit requires. The macros have no reset and no conflict handling between ports.
Their signal pins are on Metal2 along one long edge. The cycles in which each
port is enabled are given in the section Clock gates and memory enables.

Calibration memory. The partition sees 18 columns: local column 0 is the column
left of the partition, 1 to 16 are its own and 17 is the column to its right.
Pixel (local column c, row r) is in word c * 16 + r[4:1], in bits 15:0 when
r[0] is 0 and in bits 31:16 when r[0] is 1. Each half is
{gain[7:0], offset[7:0]}. Words 0 to 287 are used. A calibration load writes
one word and takes the read slot of that cycle, which holds the merge for one
cycle. Loads are applied only while no frame is open, ``shutter`` is low and
every partition is idle, so a hit never meets a load.

Histogram memories. The bank is the row parity r[0] of the maximum pixel. In
each bank a macro pair holds one 64-bit word for each pixel and frame:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Bank
     - r[0]
   * - Address
     - {frame, r[4:1], own column[3:0]}, 9 bits
   * - Macro 0 of the bank
     - {bin1, bin0}
   * - Macro 1 of the bank
     - {bin3, bin2}

The frame bit is the top address bit, so the two frames ping-pong in the two
halves of each macro. All 512 words are used.

In a bank, port A serves the update reads and the readout reads, and port B
the update writes and the readout clears. The readout takes the cycles in
which the ports are free. A bank whose readout has been refused for 16 cycles
in a row gets the next cycle, and the histogram stage holds for that cycle.
The readout never reads and clears one address in the same cycle, because the
macro returns undefined data then. It clears the pixel that it read in its
previous readout cycle.

Frames
------

The top registers ``shutter`` and detects its falling edge. The close time is
``frame_time`` in the first cycle in which ``shutter`` is seen low, and the top
sends the partitions a one-cycle ``frame_close`` with that time on
``frame_time``. The frame bit toggles at every close.

The merge carries the frame bit of the frame that it is releasing. It switches
to the next frame when its released time passes the close time. A hit that is
not late takes the frame of its stamp, so a hit stamped before the close time
is released in the closing frame, also when the time markers have already taken
the released time past the close. Its update is dropped if that frame's readout
has started. The merge keeps only the last close time, and forgets it when its
age reaches 4095 as it does its stored stamp, so a hit stamped before an
earlier close takes the frame that closed last. A head becomes eligible when
its age reaches the W of the frame that it belongs to. A late hit takes the
frame that the merge is releasing when it releases the hit. A cluster takes the
frame bit of its first hit, and its update addresses that frame's half of the
bank.

Settings. WINDOW and THRESHOLD0 to THRESHOLD3 each have a staging copy and two
sets, one for each frame bit. A command writes the staging copy. When a frame
opens (the first rise of ``shutter`` after the previous close, or after reset
once the unit is ready), the top pulses ``frame_open`` and the staging copy is
copied into the set of the opening frame. The same copy is also made at each
accepted close into the set of the next frame bit, so that hits stamped between
a close and the next open are processed with the settings staged at the close.
A write made between frames
therefore applies to the next frame, a write made during a frame applies from
the frame after it, and every write stays in force until it is written again.
A rise of ``shutter`` during an overrun, while the frame is still open, opens
nothing. The set of a frame in flight is never touched, because consecutive
frames use different sets and the overrun rule ensures that the previous
frame on a set has been read out before that set is written again. The top keeps the W of each frame to time that frame's readout
start, and passes the staging WINDOW to the partitions on ``config_window``.

Readout start. The sequencer pulses ``readout_start`` with ``readout_frame``
16 + 2W cycles after the close, with W of the closing frame. From then on an
update addressed to that frame is dropped and pulses ``status_dropped``.

Overrun. The readout of a frame runs from its close until its last pixel has
been read and cleared in the partitions. A shutter fall inside that time is
ignored. The frame stays open and the trailer of the frame that finally closes
carries the overrun flag.

Status counts
-------------

Each partition pulses ``status_evicted``, ``status_late`` and
``status_dropped`` once for each event. The sequencer adds up to four pulses
of each kind in a cycle into 10-bit counters that saturate at 1023. A hit on a
guard column is processed by two partitions, so a late guard hit counts once in
each. The counters are copied into the trailer and restarted when the
sequencer writes the trailer into the readout FIFO. An event between a frame's
readout start and that moment may therefore count in that trailer or the next
one, as the Maseru-CRU interface allows.

The frame number in the header counts closes since the last core reset. The
malformed-packet count belongs to the link domain. The framer writes it into
header bits 23:16 as the header leaves and restarts it there.

Throughput
----------

Each partition releases, calibrates and clusters one hit per cycle and makes
one histogram update per cycle, so the four partitions process four hits per
cycle. A hit of an edge column counts once for each partition that processes
it.

An entry stays open for W + 1 cycles of released time after its first hit. A
table of ``CLUSTER_ENTRIES`` entries therefore sustains single-pixel hits at
min(1, CLUSTER_ENTRIES / (W + 1)) per cycle without eviction. With the 6
entries of this design that is one hit per cycle for W up to 5, and 0.86 and
0.75 at W = 6 and 7. Clusters of several hits hold fewer entries per hit.

Above that rate a hit that joins no open cluster while all entries are open
evicts the oldest cluster, which is binned at once and counted in the trailer's
evicted count. Each eviction holds the merge, so above that rate a partition
releases fewer than one hit per cycle. A photon whose hits span more than the
time that the evicted cluster had is then counted as two clusters. The evicted
count tells the user that the hit rate has passed what the window allows.

Readout. The link sends one 32-bit word each 12.5 ns. A pixel is two words,
and the word order visits each of the eight banks once in eight pixels, so a
bank must supply one pixel each 16 link cycles, which is 200 ns or 23.5 core
cycles. A bank that is updated in every cycle refuses the readout for at most
16 cycles and then gives it the next one, so the readout keeps ahead of the
link. A buffer of two pixels for each bank absorbs the jitter. Each pixel read
takes one port cycle of its bank from the updates. When every hit of a
partition goes to one bank, the partition therefore releases one hit fewer for
each pixel that the link takes from that bank, one cycle in 23.5 for as long as
the readout runs, and the unit processes 4 x (1 - 8.5 / 200) = 3.83 hits per
cycle.

Drain time of a frame with ``readout_ready`` held high:

.. list-table::
   :header-rows: 1

   * - Part
     - Time (ns)
   * - Readout start after the close, 16 + 2W cycles at W = 4 (W = 7)
     - 204 (255)
   * - 4098 words at 12.5 ns
     - 51,225
   * - FIFO crossing and framing, about 4 link cycles (estimate)
     - 50
   * - Total at W = 4
     - about 51,480

The limit is 60 us, which leaves about 8.5 us.

Throughput figure. The rate of a window is the number of hits processed in
it, divided by its length in core cycles. A merge releases at most one hit a
cycle, so a rate is at most 4.0, and it is 4.0 only if no merge loses a release
cycle in the window. The figure ``hits_per_cycle`` is the lower rate of two
windows of the workload run:

- 24,000 cycles of photons of up to four hits in 2 x 2 blocks, in the steady
  state through the readout of a frame. Such photons make fewer updates than
  hits, so the banks have spare cycles for the readout.
- 4,000 cycles inside the readout of the next frame, from 501 to 4,501 cycles
  after its close, with single-pixel clusters on even rows at W = 4 and
  ``THRESHOLD0`` = 0, so that each partition updates one bank in every cycle.
  This is the case of one update per hit that the requirements name.

The hits are counted at the hit ports, so the window is chosen such that the
hit registers and input FIFOs hold the same number of hits at both of its ends.
Through the window and 100 cycles before it, the matrix offers hits on the six
buses of each partition that no other partition sees (columns 16p + 2 to 16p +
13), with a hit offered in every cycle in which such a bus is ready, and
nothing on the other buses. The six buses of a partition then hold their full
depth less the hits that the partition took from them in the last few cycles, a
fixed number as long as its merge releases one hit a cycle. The hits taken at
the ports therefore equal the hits released, a lost release cycle shows as one
hit fewer, and the fill of the buffers cannot move the figure. Counted over a
window of mixed traffic on all buses, the rate moved with that fill by about
0.001 either way. In the second window the merges lose cycles, so its ends are
placed where every partition takes one hit in each of the next 8 cycles, which
leaves the same fill at both ends.

The workload run of the testbench offers at least one hit per cycle to each
partition on those six buses in both windows. It fails, and prints no figure,
if one of them misses an offer or another bus carries a hit. It prints each
window's rate, ``FIGURE hits_per_cycle`` with five decimals, so that a single
lost cycle shows (3.99996), and ``FIGURE frame_drain_ns`` from the shutter's
falling edge to the last word of the frame that closes after the second window.
The limits hold them to at least 4.0 and at most 60,000. The first window meets
4.0 and the second does not, for the reason given under Readout. That miss
stands in the pending list with the figure of the last sign-off run. The enable
check of the section Clock gates and memory enables also counts the releases of
the merges in the first window, and fails unless they equal the hits taken at
the ports.

Resets
------

Each domain has one reset pin, ``rst_core_n`` or ``rst_link_n``, which may
fall and rise at any time. A reset synchronizer (``cru_reset_sync``) samples
the level of a pin, or of both pins, on one clock and gives a view of it in
that domain. Every view but ``readout_valid``'s asserts and releases just
after an edge of its clock, so no flop that keeps its clock sees state that a
reset clears change inside its setup window, whichever domain is reset. This holds for the flops that read
the other domain's side of a FIFO and for the calibration memory's controls.
In scan test ``test_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - View
     - Clock
     - Samples
     - Stages
     - Clears
   * - ``core_rst_n``
     - ``clk_core``
     - ``rst_core_n``
     - 2
     - every core flop, partitions included
   * - ``core_port_rst_n``
     - ``clk_core``
     - both pins
     - 2
     - read side of the command FIFO, ``hit_ready`` with ``core_rst_n``
   * - ``readout_write_rst_n``
     - ``clk_core``
     - both pins
     - 3
     - write side of the readout FIFO
   * - ``link_rst_n``
     - ``clk_link``
     - ``rst_link_n``
     - 2
     - every link flop but ``readout_valid``
   * - ``link_port_rst_n``
     - ``clk_link``
     - both pins
     - 2
     - write side of the command FIFO, read side of the readout FIFO, the
       synchronizer of ``status_ready``, ``command_ready`` with
       ``link_rst_n``
   * - ``core_running``
     - ``clk_link``
     - ``rst_core_n``
     - 2
     - starts the framer's padding

The ready flops ``hit_ready`` and ``command_ready`` are sampled at the same
edge by the partner and by the unit's own port register, so they also change
only just after an edge of their clock. Each is cleared by the AND of the two
views behind its port (``core_rst_n`` and ``core_port_rst_n`` for
``hit_ready``, ``link_rst_n`` and ``link_port_rst_n`` for ``command_ready``).
It therefore asserts no later than the logic that takes its transfers, and is
released only when both views are. A port still takes transfers at the first
two edges of its clock that sample a pin low and refuses from the third. The
Maseru-CRU interface, section Reset, gives what becomes of those transfers.

``readout_valid`` is cleared by ``link_valid_rst_n``, a view of ``rst_link_n``
that asserts at once and is released after two stages. The link shows no word
from the moment the link reset falls, because that reset cuts the frame on the
link in any case.

FIFO pointers. A side that a reset clears changes its pointer by more than one
Gray step, and the other side's synchronizer may catch a mix of old and new
bits. Where the reader keeps running, its side must already be in reset at the
second edge of its clock after the clear, when such a mix would reach its
logic. The first edge after the fall may be lost in its setup window, so a
view of n stages asserts at the n-th or (n + 1)-th edge after the fall.

- Link reset, command FIFO: the link side clears at least 12.5 ns after the
  fall, after the first ``clk_core`` edge, so the mix reaches the core reader
  no earlier than the third ``clk_core`` edge, where ``core_port_rst_n`` has
  asserted.
- Core reset, readout FIFO: with three stages the core side clears at least
  17.0 ns after the fall, after the first ``clk_link`` edge, so the mix reaches
  the framer no earlier than the third ``clk_link`` edge, where
  ``link_port_rst_n`` has asserted.

In the other direction the reader is in reset. The core side of the readout
FIFO may then take words that the link drops, and the link side of the command
FIFO may refuse or lose packets, as a reset allows.

Core reset alone:

- Every core flop is cleared two or three ``clk_core`` edges after the fall.
  Hits, clusters and updates in flight are lost, the settings return to their
  reset values and the frame number restarts at 0. The calibration memory
  keeps its contents. A calibration load that is being applied may write one
  or two more of its words before it stops.
- The link domain sees ``rst_core_n`` through ``core_running`` and
  ``link_port_rst_n``, which clear the link side of both asynchronous FIFOs. If
  a readout frame is part sent, the framer may send up to three more words from
  the FIFO and then pads the frame with zero words to 4098 and sends a trailer
  with only the interrupted flag set. Decoded commands that were waiting in the
  command FIFO are lost. The command decoder itself keeps its state.
- After release, each partition writes zeros to all 512 words of its four
  histogram macros through port B, which takes 512 cycles. ``status_ready``
  then rises, and ``hit_ready`` and ``command_ready`` may rise. The clear runs
  after the reset, so it adds nothing to the minimum length.

Link reset alone:

- Every link flop is cleared two or three ``clk_link`` edges after the fall,
  which includes the command decoder, the framer and the link side of both
  FIFOs. A packet cut by the reset is lost, and so are packets taken but not
  yet applied.
- The core domain sees ``rst_link_n`` through ``core_port_rst_n`` and
  ``readout_write_rst_n``, which clear the core side of both FIFOs. While the
  link is in reset, the readout FIFO drops the words written to it, so the
  readout of a frame completes at the bank rate and the histogram is cleared as
  usual.
- After release, the framer discards readout words until the next header, so
  the serializer sees only whole frames.

Minimum length. A reset must last until every view that has to act on it has
caught it. The first edge may be lost because the level changes inside its
setup window, two more edges bring the level through the stages, and one more
edge clocks the logic that acts on a view used as data (the framer on
``core_running``). That is 3 + 1 cycles of the slowest clock that samples the
pin. A view that clears flops needs only one sampled edge after the lost one,
so the three-stage view adds nothing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Must reach
     - Through
     - Minimum
   * - ``rst_core_n``
     - core flops, core side of both FIFOs
     - views on ``clk_core``, two and three stages
     - 2 ``clk_core`` cycles, 17.0 ns
   * - ``rst_core_n``
     - link side of both FIFOs, framer
     - views on ``clk_link``, two stages
     - 4 ``clk_link`` cycles, 50.0 ns
   * - ``rst_link_n``
     - link flops
     - views on ``clk_link``, two stages
     - 2 ``clk_link`` cycles, 25.0 ns
   * - ``rst_link_n``
     - core side of both FIFOs
     - views on ``clk_core``, two and three stages
     - 4 ``clk_core`` cycles, 34.0 ns

So ``rst_core_n`` must be held low for at least 50.0 ns (4 ``clk_link``
cycles, which is also 6 ``clk_core`` cycles) and ``rst_link_n`` for at least
34.0 ns (4 ``clk_core`` cycles). Both clocks must run during a reset, as the
Maseru-CRU interface requires. When both resets are asserted together each
keeps its own minimum. After the release each side has cleared both its own
pointer and its synchronized copy of the other side's pointer, so both sides
start again from zero.

The bound on the rise of ``hit_ready`` and ``command_ready`` after a reset is
given in the Maseru-CRU interface, section Reset. It covers the two
synchronizer stages, the 512-cycle clear and the crossing of ``status_ready``
to the link domain. The testbench offers a transfer in the first cycle in
which each ready is high.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_link``
     - Settings
   * - ``func``
     - 8.5 ns
     - 12.5 ns, asynchronous
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Setup uncertainty is 3% of each period (0.255 ns on ``clk_core``, 0.375 ns on
``clk_link``, 1.2 ns in shift). Hold uncertainty is 50 ps. Setup is checked at
the slow corner (1.08 V, 125 C) with 5% OCV, hold at slow and fast.

Clock gates. Both domains use ``cru_clock_gate`` (on ``sg13g2_slgcp_1``).
``test_mode`` drives the gate's test enable, so every gate is open in shift.
Clock gating and the memory enables are requirements, because they save
power. The cycles in which each of them is active are given in the section
Clock gates and memory enables below.

Crossings. Only two data paths cross between the domains, both as asynchronous
FIFOs with Gray pointers through ``cru_sync``. The command FIFO carries decoded
writes from the link to the core and needs no more than 4 entries, because a
packet is at least two link words. The readout FIFO carries 33-bit entries
(the 32-bit word and a header mark) from the core to the link. It has at least
8 entries, which covers the pointer round trip of about 3 cycles in each domain
at the full link rate. Apart from these, only the reset pins (through the views of
``cru_reset_sync``, see Resets) and ``status_ready`` (through ``cru_sync``)
cross. The crossing check of sign-off does not judge reset-domain crossings.
The section Resets gives how each view asserts and why that is safe, and the
four-state reset-phase test (``make reset-phase``) checks it. The calibration-load
gate needs no crossing, because the configuration unit applies it on the core
side by holding the command FIFO.

Scan. Flops are swapped to scan flops after the floorplan and stitched by
location after global placement. There are 20 chains: 4 in each partition,
3 in the top's core domain and 1 in its link domain. A chain stays within one
domain and never ends on the first stage of a synchronizer.

Clock tree. ``clk_core`` enters at the bottom centre. The top trunk runs along
the bottom strip to the clock pin of each partition, which sits on the
partition's bottom edge under its side column, and up the channel between
``u_partition_1`` and ``u_partition_2`` to the top strip. ``clk_link`` stays
in the bottom strip. Its six clock gates and its 98 other registers hang on
two taps at the clock pin. Each gate's tree comes after the gate, so the
gated registers are clocked a gate and a tree later than the rest. The
registers' tap is therefore delayed by trunk buffers until the mean arrival
of its registers meets that of the gated registers. Every clock net above the
leaf level is routed on Metal4 and Metal5 only, at twice the minimum spacing
(0.42 um), at both levels.

Input ports. Each input port's net, the clocks' included, has an antenna
diode in the cell row next to its pin, because the chip's wire to the pin is
not known to the block and no ratio margin inside the block would cover it.

Clock gates and memory enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock gate clocks one group of registers, and its enable (pin ``GATE``
of the cell) is high exactly in the cycles that end with a load of that
group. Its test enable (pin ``SCE``) is ``test_mode``, so it is low in every
cycle of ``func``. The unit has 190 gates in the top and 98 in each partition.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate (registers)
     - ``GATE`` high in a cycle in which
   * - Hit register, each bus
     - ``u_bus_gate`` (port register)
     - the port register holds no taken hit, or its taken hit moves into the
       buffer
   * - Hit register, each bus
     - ``u_head_gate``, ``u_second_gate``, ``u_entry_gate`` (buffer entries),
       ``u_shown_gate`` (hit shown to one partition)
     - a hit is written into that entry, or the hit shown to that partition
       changes
   * - Command decoder
     - ``u_bytes_gate`` (calibration bytes)
     - a data word of a packet with a good header is taken
   * - Command and readout FIFOs
     - ``u_entry_gate``, each entry
     - a word is written into that entry
   * - Configuration
     - ``u_port_gate`` (address and data to one partition)
     - an operation for that partition is issued
   * - Readout sequencer
     - ``u_pixel_gate`` (pixel buffer of one partition)
     - a pixel is taken from that partition
   * - Framer
     - ``u_data_gate`` (``readout_data``)
     - a word or a padding word is loaded for the link
   * - Input FIFOs
     - ``u_gate`` (one entry), ``u_taken_gate`` (stamp of the last hit taken)
     - a hit is written into that entry, or a hit is taken from the bus
   * - Merge
     - ``u_time_gate`` (release stage time)
     - the release stage loads a hit or a time marker
   * - Merge
     - ``u_hit_gate`` (release stage hit fields)
     - the merge releases a hit
   * - Calibration
     - ``u_read_token_gate``, ``u_multiply_token_gate``, ``u_add_token_gate``
       (time and frame bit of a stage)
     - a hit or a time marker moves into that stage
   * - Calibration
     - ``u_read_hit_gate``, ``u_multiply_hit_gate``, ``u_add_hit_gate`` (hit
       fields of a stage), ``u_gate`` (one landing buffer), ``u_load_gate``,
       ``u_skid_gate``, ``u_skid_hit_gate``
     - a hit moves into that stage, read data land in that buffer, a load
       pulse arrives, or the cluster table refuses a token (a hit, for the
       hit fields)
   * - Cluster table, each entry
     - ``u_sum_gate``, ``u_maximum_gate``, ``u_first_gate``, ``u_record_gate``
     - the entry is opened or joined, opened or its maximum pixel moves,
       opened, or closed (evicted included)
   * - Histogram
     - ``u_buffer_gate`` (readout word of one bank), ``u_output_gate``
       (``readout_data``)
     - the bank returns a readout word, or a pixel is loaded for the
       sequencer
   * - Histogram bank
     - ``u_read_data_gate`` (read word)
     - the access stage holds an update or a readout read
   * - Histogram bank
     - ``u_write_gate``, ``u_written_gate``, ``u_collision_gate`` (write word
       and its two history stages)
     - the stage before it holds an update, a readout clear or a word of the
       memory clear

Each SRAM port has one chip enable (``MEN``), which is high exactly in the
cycles in which the port reads or writes:

.. list-table::
   :header-rows: 1

   * - Memory
     - Pin
     - ``MEN`` high in a cycle in which
   * - Calibration
     - ``A_MEN``
     - a calibration load writes its word, or the release stage passes a hit
       to calibration, which reads its pixel's gain and offset
   * - Histogram, both macros of a bank
     - ``A_MEN`` (read port)
     - the read stage of the bank holds an update or a readout read
   * - Histogram, both macros of a bank
     - ``B_MEN`` (write port)
     - the write stage of the bank holds an update, a readout clear or a word
       of the memory clear after reset

Idle cycles. A core cycle is idle when the unit holds no work: both resets
are high and the memory clear after the core reset has ended, every hit taken
at the ports has been binned or dropped, every command packet taken has been
applied, and no readout runs. At the ports, every cycle is idle from 200 core
cycles after the last hit transfer, the last command word transfer and the
last word of the last closed frame, as long as the matrix offers no hit, the
link offers no command word, ``shutter`` does not fall and no calibration load
waits for its quiet condition. The 200 cycles cover the 110 hits that the top
and the input FIFOs can hold for one partition, released at one a cycle, and
the 16 + 2W cycles from a release to the histogram write.

In an idle cycle every ``MEN`` is low and every ``GATE`` is low, except for
48 gates that stay open:

- ``u_bus_gate`` of each of the 32 hit buses, because a port register with no
  taken hit samples its bus in every cycle.
- In each partition, ``u_time_gate`` of the merge and the three token gates of
  calibration, because the merge sends a time marker down calibration in
  every cycle in which it releases no hit, so that the cluster table can close
  clusters on the released time.

Every run of the testbench ends with 64 idle cycles, in which every bus must
be ready and no readout word offered. The enable check (``make enables-rtl``,
``enables-partition`` and ``enables-top``) runs the workload run of the
testbench with probes bound to the kit's gate cell and to the SRAM macros,
whose instance names the netlists keep, on the RTL and on the netlists of both
levels. The probes check ``GATE`` and ``MEN`` in those idle cycles and ``SCE``
in every cycle. They cannot go into the sign-off testbench, which may not
reach inside the design.

SRAM clock
~~~~~~~~~~

At the slow corner the macros' clock-to-output is 6.56 ns at the smallest slew
and load and 6.62 ns at a 0.1 ns clock slew and 10 fF. With 5% OCV these are
6.89 ns and 6.95 ns. With the clock balanced, a read path keeps less than 1 ns
of the 8.5 ns period. We therefore clock the macros early, from their own
branch of the partition's tree, by a skew s against the mean arrival at the
logic flops.

Kit figures used (0.1 ns slews unless stated):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Macro clock to ``DOUT``
     - 6.62 ns (6.95 with OCV)
     - 2.30 ns minimum (2.19 with OCV)
   * - Macro input hold, address to data and mask
     - 0.85 to 1.03 ns
     - 0.28 to 0.43 ns
   * - Macro input setup, ``MEN`` and ``WEN``
     - 0.45 ns
     - 0.21 ns
   * - Macro input setup, address and data
     - negative
     - negative
   * - Scan flop clock to Q, light load
     - 0.30 ns min, 0.46 ns max (0.285 and 0.48 with OCV)
     - 0.12 ns min (0.114 with OCV)
   * - Scan flop setup, hold
     - 0.35 ns, 0.15 ns
     - 0.13 ns, 0.10 ns

The bounds on s follow from four checks:

- Macro input hold at slow: 0.285 + s - 1.03 - 0.05 >= 0, so s >= 0.80 ns.
  This is the bound that removes the hold buffers.
- Macro input hold at fast: 0.114 + s - 0.43 - 0.05 >= 0, so s >= 0.37 ns.
- Read data hold at the capturing flop, fast: 2.19 - s - 0.10 - 0.05 >= 0,
  so s <= 2.04 ns.
- Macro input setup at slow: 8.5 - s - 0.255 - 0.45 - 0.48 leaves 6.3 ns for
  the logic in front of ``MEN`` and ``WEN`` at s = 1 ns, and more for address
  and data. This does not bind.

We set s = 1.00 ns, and the clock tree must hold it between 0.85 and 1.15 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - s = 0
     - s = 1.00 ns
     - s = 0.85 to 1.15 ns
   * - Read data to flop, setup (8.5 + s - 6.95 - 0.35 - 0.255)
     - slow
     - 0.94 ns
     - 1.94 ns
     - 1.79 to 2.09 ns
   * - Macro input hold
     - slow
     - -0.80 ns
     - 0.20 ns
     - 0.05 to 0.35 ns
   * - Macro input hold
     - fast
     - -0.37 ns
     - 0.63 ns
     - 0.48 to 0.78 ns
   * - Read data to flop, hold
     - fast
     - 2.04 ns
     - 1.04 ns
     - 0.89 to 1.19 ns
   * - Logic in front of ``MEN``, ``WEN``
     - slow
     - 7.31 ns
     - 6.31 ns
     - 6.16 to 6.46 ns

The read path slack is left for the wire from the macro pins to the flops and
any buffer, so read data go straight into flops. The skew is a property of the
tree, with propagated clocks in sign-off, and needs no timing exception. The
figures are estimates until they are measured with extracted parasitics.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The die is as wide as the matrix, 64 columns at 55 um, so 3520 um. The
partition pitch is 879.36 um, which is 458 x 1.92 um. It is the largest
multiple of four Metal4 tracks (1.92 um) that does not exceed the 880 um of 16
matrix columns, so one set of reserved tracks runs through the whole unit. The
partition is 850.08 um wide (1771 sites), which leaves channels of 29.28 um,
0.72 um inside the 30 um limit. The four partitions and three channels take
3488.16 um. Centring them would put the first partition at 15.92 um, and we
use 15.36 um (8 x 1.92 um) to keep the track phase.

.. list-table::
   :header-rows: 1

   * - Instance
     - x left (um)
     - x right (um)
     - Matrix columns
     - Centre offset from its columns (um)
   * - ``u_partition_0``
     - 15.36
     - 865.44
     - 0 to 15
     - +0.40
   * - ``u_partition_1``
     - 894.72
     - 1744.80
     - 16 to 31
     - -0.24
   * - ``u_partition_2``
     - 1774.08
     - 2624.16
     - 32 to 47
     - -0.88
   * - ``u_partition_3``
     - 2653.44
     - 3503.52
     - 48 to 63
     - -1.52

The margins are 15.36 um on the left and 16.48 um on the right.

Inside a partition, from the top:

- The input FIFOs under their buses.
- The merge, the calibration macro against the left edge with its pins facing
  down (R0), the calibration logic, the cluster table and binning.
- Bank 0, then bank 1. Each is a macro pair against the left edge, the upper
  macro in R0 and the lower in MX, so that their pins face each other across a
  channel that holds the bank's update and readout logic.
- The readout, configuration and scan ports along the bottom edge.

The side column to the right of the macros carries the vertical traffic and the
clock trunk.

Partition height
~~~~~~~~~~~~~~~~

Utilization, as we use it, is the placed standard-cell area (no fill, decap or
tap cells) over the core area less the macros and their halos. The partition
core fills its outline. With the macros against the left edge and a halo h on
their other three sides:

    U = A_cells / (W_p x H_p - A_blocked)

    A_blocked = (416.64 + h)(191.34 + 2h) + 4 (685.49 + h)(219.77 + 2h)

    H_p = (A_cells / U + A_blocked) / W_p, rounded up to whole rows of 3.78 um

With the first estimate A_cells = 385,000 um2, U = 0.48, h = 10 um and
W_p = 850.08 um, A_blocked is 757,197 um2 and H_p is 1834.3 um, so 486 rows or
1837.08 um. At that height the utilization is 47.9%. The partition is thus
about 850.08 x 1837.08 um (estimate). The outline is fixed at RTL freeze from
the cell area of the frozen netlist, by the same formula.

The target is a ceiling: the layout check fails a partition above 48.0%. It
also fails one below 46.0%, where the outline is too tall for its cells.
One row less takes 846.24 x 3.78 = 3,199 um2 from the free area of
780,042 um2, so at 46.0% (358,819 um2 of cells) the same cells would meet
48% in an outline ten rows (37.8 um) lower. We take that much height, 2% of
the partition, as the point where the outline is derived again.

Die height
~~~~~~~~~~

The die height is the partition height plus the two strips, one row of
clearance at each die edge, and a gap of at least 4.2 um between each strip
and the partitions, so that the TopMetal1 straps of the strips reach their
last rail with vias and stay clear of the partitions.

The plan sized both strips at 48% over the die width from an estimate of the
top's own logic, about 240,000 um2, which gave a die of about 3520 x 1996 um.
The frozen top holds about 540,000 um2 of standard cells after layout,
because the six shared buses have 12-entry buffers and every partition input
has an antenna diode. At 48% the top strip would need 61 rows. We place it in
44 rows at 74% instead. The 48% target is the partitions', and at 74% the
strip keeps its padding, routes without violations and meets timing with
more than 1 ns to spare, while the die stays 64 um lower. The bottom strip
keeps its logic in the middle 2000 um near the link pins and under each
partition's pin field.

.. list-table::
   :header-rows: 1

   * - Band, from the bottom
     - Rows
     - Height (um)
     - Cells (um2)
   * - Clearance at the bottom edge
     - 1
     - 3.78
     -
   * - Bottom strip
     - 30
     - 113.40
     - 110,600
   * - Gap
     -
     - 4.20
     -
   * - Partitions
     - 506
     - 1912.68
     -
   * - Gap, to the next row
     -
     - 7.14
     -
   * - Top strip
     - 44
     - 166.32
     - 430,400 (74%)
   * - Clearance at the top edge
     - 1
     - 3.78
     -
   * - Die
     - 585
     - 2211.30
     -

The partitions sit at y = 121.38 um. The cell areas are those of the final
top layout at the outline of RTL freeze (run record 012).

Side column
~~~~~~~~~~~

The side column runs from the macro halo at x = 695.49 um to the partition's
right edge at 850.08 um, so it is 154.59 um wide. It holds 322 Metal4 tracks,
of which 81 are reserved, which leaves 241. The two clock trunks (logic branch
and SRAM branch) each take one band of three tracks between reserved tracks,
because of their double spacing, and the via stacks of the four TopMetal1
straps that cross the column take four more bands. That leaves 223 Metal4
tracks.

The widest vertical cut is beside bank 1, where the column carries the
configuration (46 signals), the readout start (2), the status outputs (5),
reset, test and scan enable (3), the scan chains (8), the update requests to
bank 1 (13), bank 0's readout words and handshake (66) and the hold from the
banks (2), about 145 signals. That is 65% of the free Metal4 tracks, with
Metal2 (vertical, 0.48 um, not reserved) as the second layer.

Pins
~~~~

Pins are on Metal4 by preference and on Metal2 where a slice is crowded. Each
bus's pins lie under its matrix columns.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length (um)
     - Free Metal4 tracks
     - Use
   * - Partition top
     - 304
     - 850.08
     - 1327
     - 23%
   * - Partition top, first 94.64 um (bus 1 and the left guard)
     - 58
     - 94.64
     - 148
     - 39%
   * - Partition bottom, under the side column
     - 131
     - 154.59
     - 241
     - 54%
   * - Die top
     - 909
     - 3520
     - 5500
     - 17%
   * - Die bottom
     - 98
     - 3520
     - 5500
     - 2%

The partition's top edge has 10 buses x (26 data + valid + hold + ready), plus
``frame_time`` (12), ``frame_close`` and ``frame_open``, which is 304 pins. The die's top edge
has 32 x (26 data + valid + ready), plus ``shutter`` and ``frame_time``, which is
909 pins, 28 for each 110 um bus.

Power grid
~~~~~~~~~~

The partition has Metal1 rails on every row and horizontal Metal5 straps across
its whole width, which also run over the macros and join their Metal4 supply
pins (``VDD``, ``VDDARRAY`` and ``VSS``, with ``VDDARRAY`` tied to ``VDD``).
Vertical TopMetal1 straps join both and are the partition's supply pins. The
top adds horizontal TopMetal2 straps over the whole die, and TopMetal1 straps
and Metal1 rails in the strips and channels. Metal5 is shared between the
partition grid and signal routing.

The 2% static drop of each rail is shared, 1% (12 mV at 1.2 V) in the
partition and 1% in the top, because the two drops add.

The stacked vias from Metal1 and Metal5 up to TopMetal1 cross Metal4, so their
Metal4 pads must fit between two reserved tracks. That band is
1.92 - 2 x 0.31 = 1.30 um wide and centred at x = 1.92k. The TopMetal1 straps
are centred on such a band, at a pitch of 76.8 um (40 x 1.92 um) so that every
strap lands on one. The strap widths are set from the measured drop.

Padding, clock layers and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are built by script from the kit at build time, at both levels. They
only tighten the stock settings.

- Padding of one site (0.48 um) on each side of scan flops, 4-input muxes,
  full adders and every cell with five or more signal pins. The pin count is
  read from the kit's cell LEF. The kit has no full adder.
- A non-default rule of double spacing (0.42 um on Metal4 and Metal5) for
  every clock net above the leaf level, which is limited to Metal4 and Metal5.
- One Metal4 track in four is reserved everywhere outside the macros, for the
  chip's matrix bias and slow-control lines. The floorplan script makes the
  Metal2 and Metal4 tracks at the tech LEF pitch of 0.48 um from x = 0. The
  reserved tracks are centred at x = 0.96 + 1.92k um in die coordinates. The
  partition origins are multiples of 1.92 um, so the same formula holds in a
  partition's own coordinates. No shape of the unit (wire, via, pin or strap)
  may come within 0.31 um of a reserved track's centre line, which is half
  the minimum width plus the minimum spacing, so the chip can route a
  minimum-width wire on it.

The phase at 0.96 keeps every partition edge and the die edges off a reserved
track.

Fill
~~~~

Both levels are delivered filled to the kit's density rules, which bound the
global density of every layer and its density in every 800 um window (stepped
by 400 um). The fill is floating. A script of ours draws it from the routed DEF
with the cells' and memories' layouts, and reads the kit's rule values (fill
sizes, spaces, density bounds) from the kit's rule file at build time. The
partition fills its own outline. The top fills its strips, channels and margins
and never the inside of a partition, and its GDS merges the filled partitions.

Fill keeps out of the following, beyond the kit's own spaces:

- 0.52 um on each side of every reserved Metal4 track centre line. A chip line
  of 0.20 um has its edge 0.10 um from the centre line, and fill must keep the
  kit's fill-to-metal space of 0.42 um (MFil.c) from it. The 0.31 um that the
  block's own shapes keep would leave fill 0.21 um from such a line.
- Twice the fill-to-metal space (0.84 um) around every clock net above the
  leaf level on Metal4 and Metal5, which are the nets with the double-spacing
  rule.
- Each signal pin, from its shape out to the edge of the outline, on its own
  layer and the layers next to it.
- A margin inside the outline (0.42 um for Metal1 to Metal5, 3 um for the top
  metals, 1.1 um for Activ and GatPoly), so that fill of the two levels cannot
  come within the kit's spaces of each other across a partition edge.
- In the partition, TopMetal2 in bands over the top's TopMetal2 straps, each
  strap's 8 um plus the kit's 3 um fill space (TM2Fil.c) on both sides. The
  strap width, pitch and offset are one set of figures that the top's power
  grid and the partition's fill both read. The straps run horizontally and
  all four partitions sit at the same height, so the bands are the same in
  every copy.
- Metal1 to Metal4 over the memories, whose layouts reach Metal4.

Metal fill (Metal1 to Metal5, TopMetal1, TopMetal2) goes into the layout
database after routing and before the final report, so the final DEF, the
GDS, the abstract and sign-off all hold it. Activ and GatPoly fill lives in the
GDS alone, merged into the top cell of each level, never over a cell. It is
kept as a file of its own in the build (``fill/base_fill.gds``). A later
metal-only change must leave every base layer as taped out, so it reuses the
release's base-layer fill file (``PARTITION_BASE_FILL``, ``TOP_BASE_FILL``)
and redraws only the metal fill.

Sign-off's extraction does not see fill. The same database with and without
its 134,714 fill shapes gives the same parasitics. The layout tool's own
extraction does see it, so the partition's timing views, which the top is
built and timed on, include the fill. We measured the effect of fill on
timing once at each level with a copy of the final database in which every
fill shape is a grounded supply shape, which is the pessimistic case for
floating fill:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fill not seen
     - Fill grounded
   * - Partition, clock nets above the leaf level (250 nets)
     - 4,744 fF
     - 5,612 fF (+18%)
   * - Partition, all nets
     - 
     - +8.9%
   * - Partition, setup at slow / hold at fast
     - +0.384 / +0.0688 ns
     - +0.295 / +0.0715 ns
   * - Top, clock nets above the leaf level
     - 
     - +6.2% (``clk_core_root_net`` +16%)
   * - Top, hold at fast
     - +0.0401 ns
     - +0.0384 ns

These figures are from the layouts that were first filled, before the
spares and shared ties were merged. Hold moves by less than 3 ps in either
direction, and setup stays positive.

Since release 1.2 such a copy of each final layout is timed in every
``make signoff`` (``make grounded-timing``), with the dummy Metal4 of the GDS
grounded as well, at the partition, at the top and flat, and any negative
slack fails. The hand-off SPEF files are extracted from the same copies. On
the release 1.1 layouts with the dummy Metal4, setup at the slow corner is
+0.203 ns in the partition, +1.927 ns at the top and +0.380 ns flat, and hold
at the fast corner +0.067, +0.054 and +0.054 ns (run record 020).

Dummy metal
~~~~~~~~~~~

Kit fill cannot reach Metal4's minimum densities (35% global, 25% in each
window). Fill between the keep-outs of two reserved tracks would be 0.88 um
wide, under the kit's minimum fill width of 2.0 um, so there is no Metal4 fill
outside the memories. The memories' own layouts hold about 47% Metal4, and the
shortfall is in the logic, where Metal4 carries only the block's sparse
wiring.

The fill script therefore also draws floating Metal4 dummy metal on the
drawing layer (GDS 50/0) in the room that the routed design leaves. It is
drawn from the kit's Metal4 rule values read at build time:

- Dummy pieces run along Metal4 in bands across each 1.92 um period of the
  reserved tracks: the whole 1.24 um between two keep-outs where it is free,
  then 0.58 um beside a wire on the first or the last free track, then 0.40 um
  wherever a band of that width fits, stepped by 0.05 um.
- Bands are cut into pieces of 50 um at 0.42 um gaps, and no piece is shorter
  than 1.0 um. Pieces keep 0.42 um from each other.
- Every piece is wider than 0.39 um, so it keeps 0.34 um from each reserved
  centre line (half the 0.20 um chip line plus M4.e, 0.24 um). That is also
  clear of the hand-off LEF's slots (0.31 um).
- It keeps 0.42 um (MFil.c) from every other Metal4 shape, so that no signal
  sees more coupling than it would from fill, and 0.84 um from clock trunks,
  their via pads and each pin's access, as the fill does.
- None lies in a memory or, inside the partition, its 20 um halo. The halo
  ends at the partition's outline, as the placement halo does, so the top's
  dummy in the channels comes as close as 3.22 um to a memory that sits
  1.92 um inside a partition's edge (1,392 pieces within 20 um, counted by
  the compliance report).
- In a partition the dummy stays 0.84 um inside the outline on every side, and
  at the top it stays 0.42 um outside each partition outline, so that a top
  clock trunk beside a partition keeps 0.84 um from the partition's dummy and
  the two levels' dummy cannot meet at an outline.

The dummy is not kept in the layout database: the platform's stream map
writes database fill onto the filler datatype, whose rules (1.0 um width,
0.42 um to any Metal4) the dummy does not meet. The script writes it as a
GDS of its own (``fill/dummy_metal.gds``) and a list (``fill/metal4_dummy.txt``),
and the final GDS merges it into the level's top cell beside the base-layer
fill. A metal-only change redraws it after its own routing, as it does the
metal fill. Run record 019 gives the density map and the room that chose the
pattern. The section Density gives the figures.

Density
~~~~~~~

Density of each layer after fill, global and in the least dense 800 um window
(stepped by 400 um), measured by ``scripts/measure_density.py`` on the final
GDS of commit a58e659, and for Metal4 on the final GDS with the dummy metal
of commit 98b9550. The final GDS of the release 1.2 run (commit 376f20a,
run record 023) gives every figure again. The kit's density deck in
sign-off's DRC agrees on every rule that it flags, and passed at both levels
in that run.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's bounds, global / window
     - ``cru_partition``
     - ``cru``
   * - Activ
     - 35-55% / 25-65%
     - 35.45% / 35.07%
     - 35.12% / 33.52%
   * - GatPoly
     - at least 15% / none
     - 17.81%
     - 17.57%
   * - Metal1
     - 35-60% / 25-75%
     - 44.37% / 43.21%
     - 44.98% / 43.24%
   * - Metal2
     - 35-60% / 25-75%
     - 36.49% / 30.14%
     - 36.09% / 26.46%
   * - Metal3
     - 35-60% / 25-75%
     - 37.96% / 31.21%
     - 37.11% / 27.68%
   * - Metal4
     - 35-60% / 25-75%
     - 39.19% / 38.04% (24.16% / 17.51% without the dummy)
     - 40.61% / 37.60% (20.94% / 10.85% without the dummy)
   * - Metal5
     - 35-60% / 25-75%
     - 42.05% / 37.13%
     - 41.09% / 34.45%
   * - TopMetal1
     - 25-70% / none
     - 48.77%
     - 44.12%
   * - TopMetal2
     - 25-70% / none
     - 32.69%
     - 57.82%

Before fill (release 1.0) only GatPoly met its minimum at both levels, and
TopMetal2 at the top. Activ and Metal2 pass with less than 1.5 points to
spare. No Metal4 fill fits between the reserved tracks, and Metal4 reaches
its minimums only with the dummy metal. The highest Metal4 window is 41.02% in
the partition and 44.18% at the top. Drawn Metal4 supply straps placed before
routing had given 38.3% and 35.7%, but took half of Metal4's routing room
(run record 016). The dummy is drawn after routing and takes none.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a fault found after tape-out
can be fixed by a change of the metal layers alone. A group holds nine cells
in two rows, 22.56 um wide and 7.56 um high, with a free site beside every
cell. Its inputs are tied low and its gate outputs are left open. A group
covers 143.3 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - In a group
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - Two-input NAND
     - ``sg13g2_nand2_1``
     - 1
   * - Two-input NOR
     - ``sg13g2_nor2_1``
     - 1
   * - Two-input XOR
     - ``sg13g2_xor2_1``
     - 1
   * - 2-to-1 mux
     - ``sg13g2_mux2_1``
     - 1
   * - AND-OR (A1 A2 + B1)
     - ``sg13g2_a21o_1``
     - 1
   * - Inverter
     - ``sg13g2_inv_1``
     - 2
   * - Buffer
     - ``sg13g2_buf_2``
     - 1

The spare flop is the scan flop that the scan swap makes of every flop with a
reset, and it is wired as one. It is connected to its domain's clock net
before the clock tree is built, so the tree gives it a leaf near it. Its reset
pin takes the net that resets the nearest register of its domain on that
domain's synchronized reset (``rst_core_n`` in the partition, the outputs of
``u_core_reset`` and ``u_link_reset`` at the top). The flop is inserted before the scan chains are stitched,
so it sits in a chain of its domain, and scan shift, the scan description and
the four-state reset check cover it. At the top its scan output reaches the next
flop of the chain through a kept delay cell (``sg13g2_dlygate4sd3_1``),
because hold repair does not touch the path from a kept spare, and the top
missed hold on such a path by 4 ps at the fast corner in the shift mode. The
partition's spare chains meet hold without them, and their area would take
its utilization to 48.8%. At the top a group
takes the clock of most registers within 100 um of its centre after the first
global placement, and ``clk_core`` when there is a tie or no register. A group
joins the placement group of the strip that it stands in, so that the port
buffer of a scan input whose chain starts at a spare is placed in the same
strip.

Groups are placed on a lattice over every logic region, so that every logic
cell has a group within 100 um of its centre. The regions are found from the
rows: rows of one extent that follow each other form a region. Where the
floorplan holds cells to placement regions (the top's strips and port cells),
a region is cut to their extent, so that the top's bottom strip has no group
beyond its logic. A spare flop there would begin a scan chain far from the
scan ports. A region narrower than two groups is a channel between
partitions. A channel that holds repeaters or clock risers after the first
global placement gets a single column of groups, cut out of the channel's
partial placement blockage, and an empty channel gets none. A channel's
groups have no flop. A channel holds no register, and a change there would
mend a repeater or a route with gates. A flop in the middle of an outer
channel would need a clock branch and a reset branch of its own, about
960 um from both strips, and from the nearest leaf of the reset tree its
recovery missed by 1.27 ns. Each region
takes the fewest lattice points whose half-diagonal is at most 90 um, which
leaves room for the snap to rows and sites. The groups are fixed in place, and they
and their tie nets are marked dont_touch, so no later step sizes, buffers or
removes them. The spare flops are free only while the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Level and region
     - Extent (um)
     - Lattice
     - Pitch (um)
     - First point (um)
   * - Partition, bottom strip
     - 1.92-848.16 x 3.78-79.38
     - 6 x 1
     - 141.04 x 75.60
     - 72.44, 41.58
   * - Partition, side column beside bank 1
     - 707.52-848.16 x 79.38-343.98
     - 1 x 3
     - 140.64 x 88.20
     - 777.84, 123.48
   * - Partition, channel of bank 1
     - 1.92-848.16 x 343.98-415.80
     - 6 x 1
     - 141.04 x 71.82
     - 72.44, 379.89
   * - Partition, side column beside both banks
     - 707.52-848.16 x 415.80-937.44
     - 1 x 5
     - 140.64 x 104.33
     - 777.84, 467.96
   * - Partition, channel of bank 0
     - 1.92-848.16 x 937.44-1009.26
     - 6 x 1
     - 141.04 x 71.82
     - 72.44, 973.35
   * - Partition, side column beside bank 0
     - 707.52-848.16 x 1009.26-1273.86
     - 1 x 3
     - 140.64 x 88.20
     - 777.84, 1053.36
   * - Partition, cluster table rows
     - 1.92-848.16 x 1273.86-1428.84
     - 10 x 1
     - 84.62 x 154.98
     - 44.23, 1351.35
   * - Partition, beside the calibration memory
     - 438.72-848.16 x 1428.84-1663.20
     - 3 x 2
     - 136.48 x 117.18
     - 506.96, 1487.43
   * - Partition, top strip
     - 1.92-848.16 x 1663.20-1908.90
     - 7 x 2
     - 120.89 x 122.85
     - 62.37, 1724.62
   * - Top, bottom strip
     - 537.02-3417.70 x 3.78-117.18
     - 21 x 1
     - 137.18 x 113.40
     - 605.61, 60.48
   * - Top, each channel that holds repeaters or clock risers (x from
       865.92 and 1745.28 in this layout; the one from 2624.64 is empty)
     - 28.32 wide x 117.18-2041.20
     - 1 x 11, groups without a flop
     - 28.32 x 174.91
     - channel centre, 204.64
   * - Top, top strip
     - 1.92-3517.92 x 2041.20-2207.52
     - 23 x 2
     - 152.87 x 83.16
     - 78.35, 2082.78

The check of the final layout counts the spares in the final DEF and netlist
of each level, each with its cell and place, and measures the distance from
the centre of every logic cell of the layout to the centre of the nearest
group.
It fails on a missing, moved or resized spare and on a distance over 100 um.
The hand-off lists every spare with its cell, place, group and clock.

.. list-table::
   :header-rows: 1

   * - Spares
     - ``cru_partition``, each
     - ``cru``
   * - Groups
     - 59
     - 89 (64 on ``clk_core``, 3 on ``clk_link``, 22 in the channels
       without a flop)
   * - Cells
     - 531
     - 779
   * - Delay cells after the spare flops
     - none
     - 67
   * - Farthest logic cell from a group, final layout
     - 89.0 um
     - 93.6 um


Tie cells
~~~~~~~~~

Each tie cell drives up to the library's fanout limit of 8 pins. After
detailed placement a script groups the loads of each constant by place. A tie
that already drives 8 pins within 45 um of their centre stays as it is. The
other loads are swept in bands of 45 um, and each free load takes its nearest
free neighbours within 45 um, up to 8. Each group keeps the tie nearest its
centre, the other ties are removed, and the placement is legalized. The
spares' tied inputs are grouped with the rest. Every tie net is then marked
dont_touch, because the repair after the clock tree would otherwise give far
pins a tie of their own again.

.. list-table::
   :header-rows: 1

   * - Ties and utilization
     - ``cru_partition``, release 1.2
     - ``cru_partition``, run record 025
     - ``cru``, release 1.2
     - ``cru``, run record 025
   * - Tie cells
     - 706
     - 702
     - 926
     - 920
   * - Tied pins (spares' inputs included)
     - 4,965
     - 4,965
     - 6,827
     - 6,827
   * - Utilization
     - 48.7% (380,088 um2)
     - 48.4% (377,651 um2)
     - no target
     - no target

Release 1.0 tied 4,021 pins with 1,568 ties in each partition (48.3%,
376,786 um2) and 5,425 with 814 at the top. Release 1.2 has the layouts of
release 1.1.

The spares' tied inputs (16 a group) take most of what sharing saves at the
top, where release 1.0 already drove 8 pins from most ties.

Repair margins and area recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's repairs aim for 0.2 ns of setup slack and 0.1 ns of hold
slack. Every load limit is met with a share in hand that covers what the
estimate misses against the grounded copy (run record 024):

- The memory outputs read at most 1.30 times their placement estimate, so
  the repair keeps 23% of each limit in hand (64 x 0.77 = 49.2 fF).
- Other nets of 50 fF or more read up to 1.63 times their estimate in
  sign-off's extraction and 1.82 times in the grounded copy, so the cells
  keep 45%. The floorplan gives them a design limit of
  0.3 x 0.55 / 0.77 = 0.214 pF, which the later stages take over through
  their constraint files and which sign-off and the views do not read.

After the global-route repairs a sizing recovery gives each cell whose pins
all keep 0.49 ns of setup slack the smallest size of its family. The bound
is the repair's 0.2 ns and the 0.29 ns that a recovered path of weak
drivers lost from the global routes to the grounded copy (run record 025).
A swapped cell takes its size back when a path through its nets loses slack
under the bound or the hold margin, or when its output breaks a slew or load
limit with 45% in hand. The clock network, port buffers, ties, spares,
diodes, hold and delay cells, registers, the buffers that a slew or load
limit asked for and the drivers of memory inputs keep their size.

RTL freeze
----------

RTL freeze is declared on the RTL of commit 008b042. From there on an RTL
change needs a reason from a report, a review or a failing test. The only
change since is the mend of four faults, each with a failing test (run record
026), which left the ports and the outline as they were. ``CLUSTER_ENTRIES`` is 6.

The outline follows from the frozen netlist by the formula of the section
Partition height, with the flow's halo of 20 um. The final partition layout
at 1890.00 um holds A_cells = 374,282 um2 of standard cells over 760,849 um2
free of macros and halos, which is 49.2%. At 48% the free area must be
779,754 um2, so the core grows by 18,905 um2, or 22.34 um over the core width
of 846.24 um, which is 6 rows.

.. list-table::
   :header-rows: 1

   * - Outline at RTL freeze
     - Value
   * - Partition
     - 850.08 x 1912.68 um (506 rows, 48.0%)
   * - Die
     - 3520 x 2211.30 um (the strips and clearances of the routed top, 298.62
       um, on top of the partition)

The layouts are built at this outline. The final partition layout holds
374,583 um2 of standard cells over 780,042 um2 free of macros and halos,
which is 48.0% (run record 012). The strips are sized as the section Die
height describes.
