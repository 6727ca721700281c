Maseru-CRU integration notes
============================

Maseru-CRU is one block of the readout chip, as wide as the pixel matrix
(3520 um) and placed directly under it, with the readout serializers below it.
The hit buses, ``shutter`` and ``frame_time`` enter on its top edge in matrix
column order. Clocks, resets, the command and readout streams and the scan
ports are on its bottom edge. The ports are listed in the Maseru-CRU interface.
The outline was fixed at RTL freeze: 3520 x 2211.30 um (see the Maseru-CRU
specification, section Floorplan).

These notes give what the chip must provide and what it may rely on. Figures
come from the last whole sign-off run named in the README, and the hand-off
views are built from the same databases.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 3520 x 2211.30 um, origin at the lower left corner
   * - Partitions
     - ``u_partition_0`` to ``u_partition_3`` at x = 15.36 + 879.36p um,
       y = 121.38 um, each 850.08 x 1912.68 um, with channels of 29.28 um
   * - Signal pins
     - Metal4, 0.20 x 1.00 um, on the 0.48 um Metal4 track grid, none on a
       reserved track
   * - Top edge (y = 2211.30 um)
     - hit bus b (``hit_valid[b]``, ``hit_ready[b]``, ``hit_data[26b+25:26b]``)
       within x = 110b to 110b + 110 um, under matrix columns 2b and 2b + 1;
       ``shutter`` and ``frame_time`` at the centre, x = 1756 to 1764 um
   * - Bottom edge (y = 0)
     - ``rst_core_n``, ``rst_link_n``, ``test_mode``, ``scan_en`` at x = 1718
       to 1721 um, ``clk_core`` at x = 1760.64 um, ``command_*`` at x = 1848
       to 1865 um, ``clk_link`` at x = 1900.80 um, ``readout_*`` at x = 1939
       to 1970 um, and the 20 scan inputs and outputs in pairs under the
       partitions' own scan pins

Each bus's 28 pins lie within its 110 um, so the matrix's end-of-column logic
connects straight down. The exact pin boxes are in the hand-off LEF.

Antennas at the pins
--------------------

Every input pin, the two clocks included, has an antenna diode
(``sg13g2_antennanp``, 2.0154 um2 of diffusion) on its net in the cell row
next to the pin. The gates behind an input are therefore protected however
long the chip's wire to the pin is, and the kit's limit for protected gates
applies to them. Outputs are driven by buffers, whose drains protect the
chip's wire in the same way.

The kit's ratios count the metal of a net from Metal1 up, so the hand-off LEF
gives each signal pin the figures that the chip's router needs to check the
wire that it adds:

- ``ANTENNADIFFAREA``: the diode on an input's net, or the drain of an
  output's buffer.
- ``ANTENNAGATEAREA``: the gates that an input drives inside the block.
- ``ANTENNAPARTIALMETALAREA``: the net's metal inside the block on each
  layer, vias not counted. The block routes no Metal1, so the Metal1 figure
  is the metal of the cells' own pins on the net (0.64 to 3.11 um2 a pin,
  1.26 um2 on a hit input with its diode and buffer).

The read-back of the hand-off fails if a pin of ``cru.lef`` lacks any of them.

Keep-outs
---------

The block is delivered filled on every layer that the kit's density rules
bound (Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2), so the chip's
own fill must stay out of the whole outline.

- Nothing of the chip, fill included, may be placed or drawn inside the
  outline on any layer, apart from the lines on the reserved Metal4 tracks
  below and the connections to the TopMetal2 straps.
- On a reserved track the chip may draw a Metal4 line of the minimum width,
  0.20 um, centred on the track. The block's fill keeps 0.52 um from each
  centre line, which is the kit's fill-to-metal space from such a line, and
  the block's own shapes keep 0.31 um. The block's Metal4 dummy metal (drawn
  metal on the drawing layer, every piece wider than 0.39 um) keeps 0.34 um,
  so it stands 0.24 um from the line's edge, which is exactly M4.e for wide
  metal. A line must therefore be exactly 0.20 um wide and centred on the
  track. A wider or off-centre line breaks M4.e beside the dummy. The
  chip's lines are static bias and slow-control lines, already 0.28 um from
  the block's wires on the next track, so the drawn-metal spacing binds there
  and not the filler's 0.42 um.
- TopMetal1 and TopMetal2 inside the outline carry the block's own straps and
  fill. The chip connects to the TopMetal2 straps (8 um wide, VDD and VSS in
  turn every 30 um, as the hand-off LEF gives them) and routes nothing else there. The block's TopMetal2
  fill keeps the kit's 3 um fill space from them.
- The chip's density windows that overlap the block see the block's own
  densities, which the section Density of the specification gives. Every
  layer, Metal4 included, is within the kit's bounds inside the outline.
- The block needs no halo of its own beyond the outline. Its outermost cell
  rows are one row (3.78 um) inside the top and bottom edges, and its
  outermost shapes are the pins on the edges and the TopMetal2 straps, which
  reach the left and right edges. Its fill keeps 0.42 um (the thin metals),
  1.1 um (Activ and GatPoly) and 3 um (the top metals) inside the outline,
  and its Metal4 dummy metal 0.84 um, so that a chip clock wire running
  along the outline keeps 0.84 um from it.
  Chip fill must keep the kit's spaces from the pins and straps as the
  hand-off LEF gives them, and a chip shape on a TopMetal2 strap must stay
  within the strap's footprint, or it comes within 3 um of the block's
  TopMetal2 fill.


Reserved Metal4 tracks
----------------------

One Metal4 track in four is kept free for the chip's matrix bias and
slow-control lines.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Metal4 track pitch
     - 0.48 um, vertical, first track at x = 0
   * - Reserved track centres
     - x = 0.96 + 1.92k um from the block's left edge (x = 0), k = 0 to 1832
   * - Keep-out around each centre line
     - 0.31 um on each side (half of the 0.20 um minimum width plus the 0.21 um
       minimum spacing)
   * - Where
     - the whole block outline, at both levels, except over the 20 SRAM
       macros
   * - Macro footprints (no reserved tracks)
     - in each partition, x from 0 to 685.49 um of the partition (the two-port
       macros) and 0 to 416.64 um (the single-port macro), over the macro
       heights

No wire, via, pin or strap of the block lies inside a keep-out, so the chip
can route a minimum-width Metal4 wire on any reserved track outside the
macros. A line must end 0.21 um (the Metal4 spacing) short of a memory's
outline, where the memory's own Metal4 supply stripes begin. Lines drawn
right up to the outlines, as the hand-off LEF's slots reach, gave 1,360
spacing and width markers at their ends, and none with the ends held back. The macros block Metal1 to Metal4, and the block uses Metal5 and both
top metals over them, so the reserved tracks are cut there. Of the 1833
reserved tracks, 405 run without a break from the top edge to the bottom edge.
They lie in the margins, the channels and the side column of each partition
(from x = 685.49 um of the partition to its right edge). The other 1428 are
free in the strips and between the macros, and end at a macro. The hand-off
report measures the keep-outs at every level.

The partitions sit at x = 15.36 + 879.36p um, which is a multiple of 1.92 um,
so a partition's abstract shows the same phase in its own coordinates.

Time base and shutter
---------------------

``frame_time`` is the matrix's own time count, the one that stamps the hits. It
must advance by exactly one in every ``clk_core`` cycle, wrapping at 4096, and
reach the block with the same timing as the hit buses. The block registers it
once and uses it for three things: the age of each hit, the close time and the
readout start.

- A hit must never be stamped ahead of ``frame_time``. In the cycle in which a
  hit is first offered, its timestamp must not be later than ``frame_time`` in
  that cycle.
- The block takes ages modulo 4096. A hit that reaches the top edge more than
  4096 cycles (34.8 us) after its stamp is still processed, but its frame and
  late status are judged on the wrapped age.

``shutter`` is high while a frame is open and is sampled on ``clk_core`` with
the hit buses. The close time is ``frame_time`` in the first cycle in which the
block sees ``shutter`` low. Hits stamped before the close time belong to the
closing frame. The matrix periphery should therefore drop ``shutter`` in the
same cycle in which it stops stamping hits into that frame, with both signals
from the same clock edge.

- The readout of a frame starts 16 + 2W ``clk_core`` cycles after its close
  and, with ``readout_ready`` held high, ends about 51.5 us after the
  shutter's falling edge.
- A frame must stay open longer than the previous frame's readout. A shutter
  fall during that readout is ignored (overrun), and the frame closes only at
  a later fall. With a serializer that never stalls, frames of 52 us or more
  never overrun.
- Calibration loads are applied only while ``shutter`` is low. The shutter
  level between frames has no other effect, because frames follow each other
  without a gap.

Clock latency at the ports
--------------------------

The port budgets are counted from the mean clock arrival at the block's own
port registers, not from the clock pin. The chip's clock tree must deliver its
matching edge (at the matrix's end-of-column logic, or at the serializer) at
that mean arrival, within the skew the chip allows itself.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the block
   * - ``hit_valid``, ``hit_data``, ``shutter``, ``frame_time``
     - ``clk_core``
     - 3.4 ns
     -
     - 8.5 - 3.4 - 0.255 = 4.845 ns, less setup
   * - ``hit_ready``
     - ``clk_core``
     -
     - 3.4 ns
     - 4.845 ns from the register's clock
   * - ``command_valid``, ``command_data``, ``readout_ready``
     - ``clk_link``
     - 5.6 ns
     -
     - 12.5 - 5.6 - 0.375 = 6.525 ns, less setup
   * - ``command_ready``, ``readout_valid``, ``readout_data``
     - ``clk_link``
     -
     - 5.6 ns
     - 6.525 ns from the register's clock

In shift both clocks run at 40 ns, and every port, the scan ports included,
has 25% of the period (10 ns) outside the block. In functional mode
``scan_en`` and the scan ports have 50% of their clock's period outside. The
resets and ``test_mode`` are not timed to an edge: their paths inside the
block are bounded to half the core period (4.25 ns in functional mode, 20 ns
in shift) and have no hold check. ``test_mode`` is static and must be held
for a whole scan test.

Clock entries
-------------

``clk_core`` enters at the bottom centre and ``clk_link`` to its right. The
``clk_core`` tree runs along the bottom strip to each partition's clock pin and
up the channel between ``u_partition_1`` and ``u_partition_2`` to the hit
registers in the top strip. The ``clk_link`` tree stays in the bottom strip,
where the link port registers are.

The insertion delay below is the mean clock arrival at the port registers, from
the clock pin, and the skew is the spread of those arrivals, both as the
sign-off clocks check measures them on the routed block with extracted
parasitics (release 1.1 layout of commit a58e659, whose extraction does not
see the fill). The chip's tree should deliver its matching edge at the mean
arrival. The ``clk_link`` tree has one tap for its six clock gates and one for
its other registers, balanced to each other, which took its port skew from
0.416 ns in release 1.0 to 0.072 ns. The hand-off Liberty views carry the same delays in their timing arcs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Corner
     - Insertion delay (mean)
     - Skew
   * - ``clk_core``
     - 915
     - slow, 1.08 V, 125 C
     - 2.209 ns
     - 0.119 ns
   * - ``clk_core``
     - 915
     - typical, 1.20 V, 25 C
     - 1.449 ns
     - 0.086 ns
   * - ``clk_core``
     - 915
     - fast, 1.32 V, -40 C
     - 1.019 ns
     - 0.098 ns
   * - ``clk_link``
     - 85
     - slow
     - 0.794 ns
     - 0.072 ns
   * - ``clk_link``
     - 85
     - typical
     - 0.512 ns
     - 0.042 ns
   * - ``clk_link``
     - 85
     - fast
     - 0.353 ns
     - 0.021 ns

Resets and clocks
-----------------

Each reset is asynchronous and active low. ``rst_core_n`` must be held low for
at least 50.0 ns and ``rst_link_n`` for at least 34.0 ns, with both clocks
running, alone or together. The lengths are derived in the Maseru-CRU
specification, section Resets. Both clocks must run while either reset is low,
because each domain learns of the other's reset through a synchronizer. At
power-up the chip must therefore start both clocks before it releases the
resets. After a core reset the block clears its histogram memories for 512
``clk_core`` cycles, and ``hit_ready`` and ``command_ready`` stay low until
that ends.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
   * - ``cru``
     - ``VDD``, ``VSS`` on horizontal TopMetal2 straps over the whole block,
       reaching its left and right edges
     - TopMetal2 straps over the whole block, TopMetal1 straps and Metal1
       rails in the strips and channels
   * - ``cru_partition``
     - ``VDD``, ``VSS`` on vertical TopMetal1 straps
     - Metal1 rails, Metal5 straps (also over the macros), TopMetal1 straps

The chip connects to the TopMetal2 straps, at the block's edges or by
overlapping them on the same layer. The SRAM macros' ``VDDARRAY`` is
tied to ``VDD`` inside the block, so there is one supply. The block keeps its
static drop within 2% of VDD on each rail, measured from its TopMetal2 pins,
with 1% in the partitions and 1% in the top. The drop in the chip's grid up to
those pins is outside that budget.

On the testbench's sustained workload (four hits per cycle, frames read out
without a stall) the unit draws 97.0 mW at the typical corner: 21.1 mW in
each partition, memories included, as the partition's own run measures it,
and 12.5 mW in the top's own logic, of which its clock tree takes 5.4 mW. The static drop on
that workload is 0.49% in a partition and 0.74% in the top, 1.23% of VDD in
all, so 0.77 points of the block's 2% are unused. The chip may count that
margin towards its own grid only if its budget is written from the cells'
rails.


Calibration load
----------------

The calibration memories are not reset and hold random data after power-up. A
core reset keeps their contents. Software loads them before the first frame,
with the shutter low.

1. Hold each reset for its minimum length with both clocks running, release
   it, and wait for ``command_ready``.
2. Keep ``shutter`` low for the whole load. A load sent while ``shutter`` is
   high is held, with the command stream behind it, until no frame is open,
   ``shutter`` is low and every partition is idle. After an overrun the frame
   stays open until the next fall of ``shutter``. Hits on a boundary column
   between the loads of its two copies may count in both partitions or in
   neither, so keep the matrix from sending hits during a load.
3. For each partition p and each word a from 0 to 287, send a calibration load
   packet with target p and address a. Its four data words are the offset and
   gain of pixel (local column a / 16, row 2(a mod 16)), then those of the
   pixel in the next row, 2(a mod 16) + 1. The packet format is in the
   Maseru-CRU interface, section Command stream.
4. Read the next readout header. Its malformed-packet count must be 0.

Local column 0 of partition p is matrix column 16p - 1, local columns 1 to 16
are matrix columns 16p to 16p + 15, and local column 17 is matrix column
16p + 16. A matrix column on a partition boundary is therefore stored twice:

.. list-table::
   :header-rows: 1

   * - Matrix column g
     - Copy 1
     - Copy 2
   * - g mod 16 = 0, g > 0
     - partition g / 16, local column 1
     - partition g / 16 - 1, local column 17
   * - g mod 16 = 15, g < 63
     - partition g / 16, local column 16
     - partition g / 16 + 1, local column 0
   * - any other
     - partition g / 16, local column g mod 16 + 1
     -

Both copies must be loaded with the same values, or the two partitions will
compute different energies for that pixel and may both count a cluster or
neither. Local column 0 of ``u_partition_0`` and local column 17 of
``u_partition_3`` are never read, and any value may be loaded there.

Target 4 writes the same word at the same address in all four partitions. It
suits a uniform table only, because the same address holds different matrix
columns in different partitions.

A full load is 1152 packets of 5 words. At one word per ``clk_link`` cycle it
takes at least 72 us.

Scan and test mode
------------------

Every flop of the block is a scan flop on one of 20 chains. Chain 4p + k is
chain k of ``u_partition_p``, chains 16 to 18 shift on ``clk_core`` in the top
and chain 19 on ``clk_link``. A chain never mixes clocks and never ends on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 15, in the partitions
     - ``clk_core``
     - 877, 877, 877 and 878 in each partition (3,450 flops and 59 spare
       flops)
   * - 16 to 18
     - ``clk_core``
     - 1,910, 1,910 and 1,911 (5,667 flops and 64 spare flops)
   * - 19
     - ``clk_link``
     - 337 (334 flops and 3 spare flops)

For a scan test, hold ``test_mode`` high for the whole test. It opens every
clock gate and takes the reset synchronizers out of the path, so the reset
pins clear the flops directly. Shift with ``scan_en`` high and both clocks at
40 ns or slower, and capture with ``scan_en`` low. The order of the flops in
each chain, with its ports and clock, is in the scan description of the
hand-off views. The macros are not in the chains and their BIST inputs are
tied off, so the SRAM arrays are not tested through the block's pins.

Hand-off views
--------------

``make handoff`` writes one folder of views for each level, ``build/handoff/cru``
and ``build/handoff/cru_partition``, from the databases of the last whole
sign-off run. Its manifest gives the sha256 of every file, the commit, and
the verdict and report of that sign-off run. The GDS and the partition's
abstract and timing views are held to the hashes that sign-off recorded for
them. The views are then read back: the netlist, parasitics and constraints
of each level load together in the timing tool with every driven net
annotated and every constraint matching an object, and every port of the
netlist is in the LEF and in each Liberty view.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Used for
   * - ``LEVEL.gds``
     - the final layout, with the memories and, at the top, the partitions
       merged in
     - chip assembly, DRC and LVS of the chip
   * - ``LEVEL.lef``
     - the abstract, with Metal4 closed except on the reserved tracks
       outside the memories
     - chip floorplan, placement and routing
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written in a session of its own
     - chip timing with the block as one cell
   * - ``LEVEL.v``
     - the routed netlist that sign-off timed, with the antenna diodes
     - chip gate-level simulation, equivalence and LVS reference
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics for the three corners, with the metal fill and the dummy
       Metal4 extracted as grounded shapes
     - chip timing with the block flat
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode
     - the block's clocks, port budgets and exceptions
   * - ``LEVEL_scan.stil``
     - each scan chain with its ports, clock and flops in shift order
     - test-pattern generation
   * - ``compliance.rpt``
     - padding, clock layers, reserved tracks, utilization and channels as
       measured on the final layout
     - the hand-off's compliance report
   * - ``manifest.txt``
     - hashes, commit and sign-off run
     -

Note the following when the views are read:

- The SPEF files are extracted from a copy of the final layout in which
  every metal fill shape and every dummy Metal4 shape is a grounded shape,
  the pessimistic case for floating metal. Sign-off's own extraction leaves
  both out, so these files carry more capacitance than sign-off timed with.
  ``make grounded-timing`` times the same files at both levels and flat.
- The top's Liberty views are written from the same grounded SPEF files,
  one corner a session. The partition's Liberty views are those that the top
  was built and signed off on, written from the layout flow's own
  extraction, in which the metal fill is floating and the dummy Metal4 is
  absent, so inside a partition they see about 15% less net capacitance
  than its SPEF files give. The flat figures of the grounded timing
  (specification, Fill) are the ones with both. Each level's extraction
  sees only its own layout, so a top wire beside a partition's outline does
  not see the partition's edge wiring or dummy, and a partition's wire does
  not see the top's wiring or the top's TopMetal straps above it. With the
  other level's shapes within 5 um of every outline drawn in as grounded
  shapes (``make edge-coupling``, run record 022), 8,434 of the partition's
  nets gain capacitance, at most 1.95 fF, and 118 of the top's, at most
  8.1 fF; no slack moves by more than 3 ps. The SPEF files leave that
  coupling out.
- The kit's extraction rules are nominal only. As in sign-off's parasitics,
  the slow and fast SPEF files scale every capacitance by 1.12 and 0.88
  through their ``*C_UNIT`` line, which the reading tool must honour.
- The port delays of each SDC are counted from the clock pin of one named
  register (``-reference_pin``), the one nearest the mean clock arrival over
  the three corners, so the SDC must be read with the netlist and with
  propagated clocks. Sign-off picks that register for each corner, so port
  slack read with these SDCs can differ slightly from sign-off's.
- The timing models were written with ``scan_en`` and ``test_mode`` free, so
  they hold the arcs of both modes. They carry no driving cell on the
  inputs. The model writer leaves out exceptions given with ``-through`` or
  ``-to``, so at the top the bounds between ``clk_core`` and ``clk_link`` are
  not in the models. The block's own timing of those paths is in the sign-off
  run.
- Two partition outputs have no load at the top (``hit_ready[0]`` of
  ``u_partition_0`` and ``hit_ready[9]`` of ``u_partition_3``, the guard
  buses at the outer edges), and their nets have no wire and no parasitics.
- No chain inverts.

Not checked
-----------

- Current density and electromigration in the power grid and on signal wires.
  Only the static drop is analysed.
- Dynamic voltage drop.
- Test-pattern generation and fault coverage. Scan shift is simulated through
  every chain, but no capture patterns were generated, and the STIL file was
  not read by a test-generation tool.
- Timing with the chip's own clock tree and the matrix's real output timing.
  The budgets above stand in for them.
- The SRAM macros' own content and BIST, which the kit's models stand for.
