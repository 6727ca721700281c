Top routed to GDS and its first sign-off
========================================

The top was taken from global route (run 007) through detailed routing, fill
(``sg13g2_fill_1`` and ``sg13g2_fill_2`` only), the final report and the GDS
merge. The merged GDS holds the four partitions' layout, which already
contains the memories' layouts. The partition was rebuilt first from the
committed RTL with ``frame_open`` and the later merge fixes (14,759
synthesized cells, 3,450 registers), and the top was built on its views
(14,950 synthesized cells, 6,001 registers, with the 12-entry buffers on the
six shared buses). The rebuilt partition passes ``make
check-layout-partition`` at 49.2% utilization, and its own sign-off slack
run gave +0.429 ns of setup and +0.070 ns of hold.

Before global routing, ``flow/top/pin_diodes.tcl`` puts an
``sg13g2_antennanp`` just outside each partition input pin (1,400) and
beside each gate that a partition output drives (346), then connects the
supplies and legalizes. The router's own repair then added 27 diodes at
global route, and 29 diodes, 8 more and 115 jumpers after the first detailed
route. Detailed routing ended with no violations.

Problems met on the way
-----------------------

Each of these was seen on a routed top and fixed before the run below.

* Metal1 shorts. After the antenna repair the router reported 3,000 shorts
  between the top's Metal1 rails and the partitions' obstructions, all at the
  partitions' sides, where the channel rows ended exactly on the partition
  edge. The rows in the channels now stop one site short
  (``flow/top/rows.tcl``).
* Trunk spacing. The partition's repair of trunks that pass supply via stacks
  too closely left a few trunks at the top, where the router puts a Via4 of a
  trunk's jog straight above a stack's Metal4 fill (0.335 um, against 0.42).
  The repair now runs up to three rounds with wider and taller keep-outs
  (``flow/top/post_drt.tcl``). One place is left (see Open).
* Netlist names. The crossings check stopped on the written netlist, since
  the clock trunk buffers and their output nets had one name (``Cannot add
  cell `\clk_core_bottom_gates' because a signal with the same name was
  already created``). The nets are now named with ``_net``.
* Scan outputs. Synthesis buffers the tied ``scan_out`` ports of the top's
  own chains. The stitch moved the port but left the buffer on the old net,
  which kept the port's name, so the written netlist drove ``scan_out[16]``
  to ``scan_out[19]`` twice. The stitch now removes the unread net with its
  buffer and tie (``flow/top/scan_stitch.tcl``).
* Top strip. With the 12-entry buffers the top strip holds 16,400 cells.
  At 38 rows, legalizing the diodes along the partitions' top edges pushed one
  flop 2,082 um into the centre channel, and sign-off read a clock slew of
  234 ps at its clock pin. The strip has 44 rows now, and the die is
  2188.62 um high.
* Pixel buffer clock. The clock gate of each pixel buffer stayed in the
  middle region while its 64 flops went under their partition, 860 um away
  for ``u_partition_0``. Sign-off then read hold at -0.177 ns at the fast
  corner on scan paths into that buffer (70 endpoints) and a port skew of
  0.503 ns. The clock gates now join the port region of their registers.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, slow
     - Hold, slow
     - Hold, fast
     - Overflow or violations
   * - Clock tree (estimate)
     - +0.636 ns
     -
     - +0.100 ns
     -
   * - Global route (estimate)
     - +0.742 ns
     - +0.233 ns
     - +0.093 ns
     - 2 tracks on 2 edges
   * - Routed, nominal RC extraction
     - +0.845 ns
     - +0.195 ns
     - +0.076 ns
     - 0 router violations, 0 antenna

``make check-layout-top`` runs the partition's compliance script on the
final top:

.. code-block:: text

   layout: ok   utilization: 44.1% (22959 cells, 548181 um2 over 1242002 um2 free of macros and 0 um halos), no target at this level
   layout: ok   padding: 0 of 9990 padded cells (10 masters) lack a free site of 0.480 um on a side
   layout: ok   clock-layers: 648 trunk nets of 1670 clock nets, 105969 um on Metal4 and Metal5, 0.0 um elsewhere on 0 nets, ...
   layout: FAIL clock-spacing: 6682 trunk shapes on Metal4 and Metal5, 2 closer than twice the spacing to another net
   layout: ok   reserved-tracks: 82164 Metal4 shapes, 0 within 0.310 um of a reserved track outside the macros

Sign-off
--------

Timing, with the partitions timed by their Liberty views:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 18 s
   PASS  electrical   19 of 19 items passed, 50 s
   PASS  slack        45 of 45 items passed, 50 s
   PASS  constrained  19 of 19 items passed, 217 s
   PASS  clocks       16 of 16 items passed, 217 s
   PASS  exceptions   3 of 3 items passed, 217 s
   PASS  sdc          21 of 21 items passed, 218 s
   figures: period_ns=8.5 setup_slack_ns=1.0915 hold_slack_ns=0.033269

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - func
     - shift
   * - Setup slack, slow, typical, fast
     - +1.092, +2.167, +2.796 ns
     - +13.78, +16.20, +17.57 ns
   * - Hold slack, slow, typical, fast
     - +0.225, +0.126, +0.033 ns
     - +0.225, +0.126, +0.033 ns
   * - Clock latency, skew, slew
     - 2.220 ns, 0.611 ns, 51 ps
     -
   * - Port skew
     - 0.404 ns
     -

The crossings check needed ``[[crossing]]`` entries in ``signoff/cru.toml``
for the Gray pointers and the partitions' ready status (synchronizers), the
two resets and the FIFO words (qualified).

Layout:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 30 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  macros       7 of 7 items passed, 49 s
   PASS  power        4 of 4 items passed, 122 s
   PASS  routing      6 of 6 items passed, 132 s
   PASS  ir           2 of 2 items passed, 230 s
   figures: die_area_um2=7.7039e+06 core_area_um2=7.6686e+06 cell_area_um2=5.4818e+05 wire_length_um=1.7818e+06 power_mw=12.405

The static drop is 0.40% (4.8 mV) against the top's 1% share. The power
check counts the partitions only by what their Liberty states, which is no
power, so the power of 12.4 mW and the drop are estimates of the top's own
logic. The routing check holds nets with a non-default rule to the LEF's
spacing only, so the double spacing of the trunks rests on ``make
check-layout-top``.

A stricter copy of the kit's antenna deck, which does not take a driver
that only a higher metal joins as protection, was run by hand on the merged
GDS (118 million polygons, 17 minutes) and reported no marker. It counts the
gates inside the partitions, which neither sign-off's antenna check nor the
router's can see.

Decks. The first LVS run stopped on the partitions, whose rebuilt GDS had
no clean sign-off yet (``error inside/cru_partition: nothing shows that this
macro is clean``). The partition's decks were run on its GDS first and
passed, and LVS of the top then passed with the partitions as black boxes
checked by that run:

.. code-block:: text

   cru_partition:  PASS  lvs  11 of 11 items passed, 261 s
   cru_partition:  PASS  drc   3 of 3 items passed, 892 s
   cru:            PASS  lvs  10 of 10 items passed, 361 s
           note: black boxes, not checked inside: cru_partition (passed in .../cru_partition_decks/report.json)

DRC of the top was still running when this record was written: with the
extra rules on the merged layout of 7.7 mm2, the first of six extra decks
took 38 minutes. Its verdict will stand in
``build/signoff/cru_decks/report.json``. The router's checker and
sign-off's routing check found no violation, and the partitions' own DRC
passed.

Open
----

* One trunk jog of ``clk_core_top_gates_net`` at (1013.66, 2094.86) sits
  0.335 um above a VDD via stack's Metal4 fill, against the double spacing of
  0.42 um. The repair's keep-outs do not move it, because the router shorts
  the trunk into the temporary obstruction instead of leaving its guide.
* Global routing ends 2 tracks over the adjusted capacity (run 007).
* The top strip is at 44 rows by the legalization, not by the
  specification's sizing rule of 48% over the die width. The die height is
  still an estimate until RTL freeze.
* DRC of the top had not finished (see Decks).
* Not run here: the function checks (bench, gatesim, mutants, coverage,
  levels), which need the whole run. Levels needs a whole run of the
  partition that says PASS on the same GDS and RTL, and power and IR drop
  count the partitions only once that run gives their power.
