Maseru-CRU interface
====================

This note gives what is seen at the ports of ``cru`` and ``cru_partition`` and
in the registers, fully enough to build a testbench from. Times are in clock
cycles of the named clock. Counts and fields are unsigned unless stated.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.5 ns
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 12.5 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_link_n``
     - in
     - 1
     - async
     - link domain reset, active low
   * - ``hit_valid``
     - in
     - 32
     - core
     - bus b offers a hit
   * - ``hit_ready``
     - out
     - 32
     - core
     - bus b takes the hit offered in this cycle (registered)
   * - ``hit_data``
     - in
     - 832
     - core
     - bus b is bits 26b+25..26b
   * - ``shutter``
     - in
     - 1
     - core
     - high while the frame is open
   * - ``frame_time``
     - in
     - 12
     - core
     - time count of the matrix, one count a cycle
   * - ``command_valid``, ``command_ready``, ``command_data``
     - in, out, in
     - 1, 1, 16
     - link
     - configuration stream
   * - ``readout_valid``, ``readout_ready``, ``readout_data``
     - out, in, out
     - 1, 1, 32
     - link
     - histogram frames
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; opens clock gates and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - scan chains; 0 to 15 run through the partitions (chain 4p+k is
       chain k of ``u_partition_p``), 16 to 18 through the top's core
       domain and 19 through its link domain

Every valid/ready port transfers one item at a rising edge where both are
high. A source holds its item and its valid until the transfer. ``hit_ready``,
``command_ready`` and ``readout_valid`` are driven from flip-flops.

A matrix bus refuses a hit only while it is full: its skid buffer holds two
hits that its partition has not taken (12 on a guard bus, where a hit stays
until both partitions have taken it) and its port register holds one more.
Because ``hit_ready`` is registered, the bus counts every ready cycle as one
that may have brought a hit. After a cycle in which ``hit_ready`` was high and
no hit was offered, ``hit_ready`` is therefore never low in two cycles in a
row until the bus takes its next hit. This holds outside resets and the
memory clear after a core reset.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 25
     - column
     - 0 for matrix column 2b, 1 for column 2b+1 of bus b
   * - 24:20
     - row
     - matrix row, 0 to 31
   * - 19:8
     - timestamp
     - ``frame_time`` at the hit
   * - 7:0
     - tot
     - time over threshold

A hit is never stamped ahead of ``frame_time``. Its age is
(``frame_time`` - timestamp) mod 4096, so a stale hit is old, never in the
future.

Processing
----------

Each partition processes the 18 columns that it sees: its own 16 and one
guard column on each side. Hits are released in time order once their age
reaches the window W, calibrated to an energy and joined into clusters.

- **Release.** Each cycle a partition releases the hit of greatest age among
  the heads of its ten input FIFOs once that age is at least W. A bus whose
  FIFO is empty but which shows a hit (valid or held) takes part with the
  shown hit, which is never released from there, so nothing younger is
  released before it. On equal ages the lower partition bus wins, bus 0
  being the left guard. A shown hit older than the last released hit takes
  no part, so that late hits cannot stall the merge. Nor does a shown hit
  older than the last hit that the partition took from the same bus, kept or
  dropped, because it is out of order on its bus and the other partition of
  a guard bus may be waiting for the younger hits taken ahead of it. The W
  that a head waits for is the W of the frame that the head belongs to (see
  Frames).
- **Shown hits.** A shown hit takes part from the first cycle in which it is
  shown until it is the head of its FIFO, including the cycle in which it is
  taken.
- **Energy.** E = min(4095, floor(tot x gain / 16) + offset), with gain and
  offset the 8-bit calibration of the hit pixel (gain is 4.4 fixed point).
- **Join.** A hit joins the oldest open cluster of its partition whose
  maximum pixel is within one column and one row of it and whose first hit
  is at most W older than it, (timestamp - first) mod 4096 <= W. A hit that
  joins none opens a cluster. The sum saturates at 65535. The maximum pixel
  moves to the hit only if its energy is strictly greater.
- **Close.** A cluster closes once the partition's released time is more than W
  past its first hit. The released time is the time below which the merge will
  release no on-time hit; a stale or late hit released later does not move it
  back. A cluster that the time of an arriving hit closes is closed before that
  hit is matched.

  When ``CLUSTER_ENTRIES`` clusters are open and a hit joins none of them,
  the oldest is closed at once and counted as evicted. Join and close use
  the W of the cluster's frame. The oldest cluster is the one opened first.
- **Ownership.** A closed cluster is binned only by the partition that owns
  its maximum pixel, and only as that partition summed it. The other
  partition drops it.
- **Binning.** A sum below THRESHOLD0 is dropped as noise. Otherwise the bin
  is the number of THRESHOLD1, THRESHOLD2 and THRESHOLD3 that the sum reaches
  or passes, so any threshold values give a bin from 0 to 3.
- **Count.** The count of that pixel and bin in the cluster's frame rises by
  one, saturating at 65535.
- **Late hits.** A hit older than a hit already released by its partition is
  late. It is processed as any other and counted.

Frames
------

A frame opens at the first rising edge of ``shutter`` after the previous
frame's close, or, after a reset, at the first rising edge once the unit is
ready (at once if ``shutter`` is already high then). A frame closes at the
falling edge of ``shutter``. The value of
``frame_time`` in the first cycle in which ``shutter`` is seen low is the
close time. A hit stamped before the close time belongs to the closing frame,
later hits to the next one, and a cluster to the frame of its first hit. Late
hits belong to the frame that their partition's merge is releasing when it
releases them.

The readout of a frame runs from its close until its last pixel has been read
and cleared in the partitions. A shutter fall while the previous frame's
readout is running is an overrun. At the ports, a shutter fall while more than
20 words of the previous frame, its trailer included, are still to be taken is
an overrun, and a fall after that trailer has been taken is not; in between
either can happen. The frame stays open, and the trailer of the frame that
finally closes sets its overrun flag.

The readout of a frame starts 16 + 2W core cycles after the close, with W the
window of that frame. Count updates of a frame that come after its readout has
started are dropped and counted.

Registers
---------

Registers are written by command packets. A write goes to the staging copy,
which is copied into the settings of the next frame at each accepted close
(``frame_close``) and again when that frame opens (``frame_open``). Hits
stamped between a close and the next open are therefore joined, closed and
binned with the settings staged at the close, and the hits of the frame
itself with those staged at its open. A cluster of hits from between the
frames that is still open or not yet binned at the open may take either. A
write made while no frame is open applies to the next frame, and a write made
while a frame is open applies from the frame after it. Every write stays in
force for all later frames until it is written again. A frame in flight keeps
its own settings to its last cluster.

At the ports, a register write whose last command word is taken 40 or more
``clk_core`` cycles before the rise of ``shutter`` that opens a frame applies
to that frame, and a write whose last word is taken after that rise applies
from the next frame on. Within the 40 cycles either may happen, because the
command stream crosses from ``clk_link`` to ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Target
     - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - top
     - 0
     - WINDOW
     - 2:0
     - 4
     - coincidence window W in core cycles; a write of 0 is taken as 1
   * - partition
     - 0
     - THRESHOLD0
     - 14:0
     - 64
     - noise threshold
   * - partition
     - 1
     - THRESHOLD1
     - 14:0
     - 256
     - lower edge of bin 1
   * - partition
     - 2
     - THRESHOLD2
     - 14:0
     - 512
     - lower edge of bin 2
   * - partition
     - 3
     - THRESHOLD3
     - 14:0
     - 1024
     - lower edge of bin 3

Calibration memory word a of a partition holds pixel (local column a / 16,
row 2 (a mod 16)) in bits 15:0 and the pixel of the next row in bits 31:16,
each as {gain[7:0], offset[7:0]}. Local column 0 is the column left of the
partition, 1 to 16 its own and 17 the column to its right. Words 0 to 287 are
used. The memory is not reset; software loads it before the first frame.

Command stream
--------------

Each 16-bit word is a header (bit 15 set) or a data word (bit 15 clear, with
its payload in bits 14:0).

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15
     - 1
   * - 14:12
     - opcode: 1 register write, 2 calibration load
   * - 11:9
     - target: 0 to 3 a partition, 4 every partition, 5 the top
   * - 8:0
     - register address or calibration word address

.. list-table::
   :header-rows: 1

   * - Packet
     - Words
     - Data words
   * - register write
     - header, 1 data
     - value in bits 14:0
   * - calibration load
     - header, 4 data
     - bytes in bits 7:0 in the order offset0, gain0, offset1, gain1; bits
       14:8 must be 0

A packet is malformed when its opcode, target or address is not listed above
(calibration loads may target 0 to 4 and words 0 to 287, register writes of the
top only target 5), when a data word comes where a header is expected, when a
header comes before the last data word (a truncated packet), or when a
calibration byte has bits 14:8 set. A malformed packet has no effect and is
counted once. A malformed header takes every data word up to the next header,
and a run of data words where a header is expected counts as one malformed
packet. A calibration load with a bad byte ends at its fourth data word like a
good one, so data words after it start a new malformed run. A header that cuts
a packet short starts a new packet. A calibration load waits, and holds the
stream behind it, until no frame is open, ``shutter`` is low and every
partition is idle. A frame is open from its open to its accepted close, so
after an overrun the load waits for the shutter fall that closes the frame.

Readout frame
-------------

A frame has 4098 words: a header, 4096 count words and a trailer.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 31:24
     - 0xA5
   * -
     - 23:16
     - malformed command packets since the last header, saturating at 255
   * -
     - 15:0
     - frame number: 0 for the first frame after a core reset, one more for
       each later frame
   * - count
     - 31:16, 15:0
     - two 16-bit counts, see the order below
   * - trailer
     - 31
     - overrun: a shutter fall was ignored during this frame
   * -
     - 30
     - interrupted: a core reset cut the frame short and the link padded it
       with zero words
   * -
     - 29:20
     - clusters evicted, saturating at 1023
   * -
     - 19:10
     - late hits, saturating at 1023
   * -
     - 9:0
     - count updates dropped after the readout started, saturating at 1023

The trailer's counts are those since the previous trailer, summed over the
four partitions. A late hit on a guard column is counted by each partition
that processes it. An event that comes after a frame's readout has started and
before its trailer is sent may count in that trailer or in the next one. No
event is counted twice or lost, except by saturation or a reset. The trailer
of a frame padded after a core reset has bit 30 set and every other bit 0.

Count words are sent in this order, each pixel as two words, {bin1, bin0} and
then {bin3, bin2}:

- for row pair r from 0 to 15, for own column c from 0 to 15, for row parity
  q from 0 to 1, for partition p from 0 to 3: the pixel of partition p in
  column 16p + c and row 2r + q.

Reset
-----

Each reset pin is asynchronous. The unit samples its level on the clock of
each domain that it reaches, so a reset takes effect two or three edges of that
clock after the fall and ends two or three edges after the rise.

- ``hit_ready`` and ``command_ready`` change only just after a rising edge of
  their own clock. Call edge 1 the first edge of that clock at which either
  pin is sampled low, which is the first edge after the fall, or the next one
  if the fall meets its setup window. The port may take transfers at edges 1
  and 2. It refuses from edge 3 until the reset has ended and, after a core
  reset, the core domain has cleared the histogram memories. At power-up, with
  both clocks running and a pin low, each port refuses from the third edge of
  its clock. ``readout_valid`` is low from the moment ``rst_link_n`` falls
  until the link reset has ended.
- A core reset alone clears every core register, drops all hits, clusters and
  counts in flight, rewrites both frames of every histogram memory with zeros
  (512 cycles) and restarts the frame number at 0. Registers return to their
  reset values. The calibration memory keeps its contents. If a readout frame
  was being sent, the link domain pads it to its full length with zero words
  and sets the interrupted flag in its trailer. Command packets that were
  taken but not yet applied are lost. Hits taken at edges 1 and 2 are lost
  with the rest of the hit path. The command decoder keeps its state, so
  command words taken at edges 1 and 2 belong to the packet that it is
  decoding, which goes on after the reset.
- A link reset alone clears the command decoder and the link side of both
  asynchronous FIFOs. A command packet cut by it is lost, and so are packets
  taken but not yet applied. The hit path keeps running, so hits taken at
  edges 1 and 2 are processed, and a link reset alone loses no hit and counts
  none twice. After it, the link domain discards readout words until the next
  header, so the serializer only ever sees whole frames.
- After both resets have risen, ``hit_ready`` rises within 520 ``clk_core``
  cycles and ``command_ready`` within 520 ``clk_core`` cycles plus 4
  ``clk_link`` cycles.
- The minimum length of each reset is derived in the Maseru-CRU
  specification, section Resets. Both clocks must run while either reset is
  low.

Partition ports
---------------

``cru_partition`` has its hit and frame ports on its top edge and the others
on its bottom edge. All are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hit_valid``
     - in
     - 10
     - bus j shows a hit that the partition may take
   * - ``hit_hold``
     - in
     - 10
     - bus j shows a hit that the partition may not take yet
   * - ``hit_data``
     - in
     - 260
     - the shown hit of bus j, bits 26j+25..26j, meaningful with valid or hold
   * - ``hit_ready``
     - out
     - 10
     - the partition takes a valid hit of bus j (registered)
   * - ``frame_time``
     - in
     - 12
     - time count, registered by the top
   * - ``frame_open``
     - in
     - 1
     - one-cycle pulse: the next frame opens; the staging settings become that
       frame's
   * - ``frame_close``
     - in
     - 1
     - one-cycle pulse: the frame closes, and ``frame_time`` of this cycle is
       the close time
   * - ``config_write``
     - in
     - 1
     - one-cycle pulse: write register ``config_address[1:0]`` with
       ``config_data[14:0]``
   * - ``config_calibration``
     - in
     - 1
     - one-cycle pulse: write calibration word ``config_address`` with
       ``config_data``
   * - ``config_address``
     - in
     - 9
     -
   * - ``config_data``
     - in
     - 32
     -
   * - ``config_window``
     - in
     - 3
     - staging value of WINDOW, taken over at ``frame_open``
   * - ``readout_start``
     - in
     - 1
     - one-cycle pulse: read and clear frame ``readout_frame``
   * - ``readout_frame``
     - in
     - 1
     - frame bit of the frame to read
   * - ``readout_valid``, ``readout_ready``, ``readout_data``
     - out, in, out
     - 1, 1, 64
     - pixels of the frame in the order above, {bin3, bin2, bin1, bin0}
   * - ``status_ready``
     - out
     - 1
     - the histogram memories have been cleared since reset
   * - ``status_idle``
     - out
     - 1
     - no hit in the input FIFOs, the merge or the calibration stages
   * - ``status_evicted``, ``status_late``, ``status_dropped``
     - out
     - 1 each
     - one-cycle pulse for each event
   * - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Partition bus j is the top's bus 8p + j - 1. Bus 0 is the left guard, 9 the
right guard; partition 0's bus 0 and partition 3's bus 9 never show a hit.
The top shows each partition the oldest hit of each bus that the partition has
not taken yet: with ``hit_valid`` when it may take it, with ``hit_hold`` while
the hit waits for the other partition of a guard bus or still waits on the
matrix bus. A shown hit is never withdrawn before it is taken. On a guard bus
one partition can take up to 12 hits that the other has not taken yet, and the
next hit is then shown with ``hit_hold``. A guard bus
keeps only hits of the column next to the partition (column bit 1 on bus 0,
column bit 0 on bus 9), and takes the others without storing them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - calibration load and a hit's calibration read
     - cannot meet: loads wait until the partitions are idle, and the load's
       write holds the merge for that cycle
   * - count update and readout on one bank port
     - the update goes first; the readout takes free cycles, and after 16
       refused cycles in a row the readout goes first and the update stage
       holds for one cycle
   * - two updates of one pixel in back-to-back cycles
     - the later update takes the earlier one's result, for any bins
   * - update of a frame whose readout has started
     - dropped and counted
   * - two partitions taking one guard bus
     - in either order; the top keeps the hit until both have taken it
   * - register writes at a frame boundary
     - a write before the cycle of ``frame_open`` applies to the frame that
       opens; a write in that cycle or later to the frame after it
   * - a shutter fall from the previous close until that frame's last pixel
       has been read
     - ignored and flagged (overrun)
   * - a count event during the readout of a frame, before its trailer
     - counted in that trailer or the next one
   * - a late hit on a guard column
     - processed and counted as late by each partition that takes it
   * - a core or link reset with command packets taken but not applied
     - the packets are lost
   * - either reset during a readout frame
     - a core reset pads the frame and flags it, a link reset cuts it and the
       link resumes at the next header
