Partition detailed routing and layout compliance
================================================

The partition was taken from global route through detailed routing, fill
(``sg13g2_fill_1`` and ``sg13g2_fill_2`` only), the final report and the GDS
merge with the memories. The router finished with no violations and
``check_antennas`` found none. The new layout checks
(``scripts/check_layout.tcl``, ``make check-layout-partition``) then failed
the first routed layout on four counts.

.. code-block:: text

   layout: FAIL utilization: 50.3% (20235 cells, 382345 um2 over 760849 um2 free of macros and 20 um halos), target 48 +- 2
   layout: FAIL padding: 180 of 7409 padded cells (10 masters) lack a free site of 0.480 um on a side
   layout: FAIL clock-layers: 291 trunk nets of 821 clock nets, 53751 um on Metal4 and Metal5, 1476.8 um elsewhere on 100 nets, ...
   layout: FAIL clock-spacing: 3390 trunk shapes on Metal4 and Metal5, 10 closer than twice the spacing to another net
   layout: ok   reserved-tracks: 46863 Metal4 shapes, 0 within 0.310 um of a reserved track outside the macros

Causes and fixes
----------------

* Padding. The global route step repairs slew and hold and legalizes the new
  cells in a session where no padding was set, which packed 180 padded cells
  against a neighbour. The antenna repair after detailed routing did the
  same once, with a diode. Both steps now set the padding first
  (``flow/partition/pre_grt.tcl`` and ``PRE_DETAIL_ROUTE_TCL``).
* Trunk layers. The router's clock layer range covers only clock nets that
  reach no register clock pin, and it counts a clock gate's clock pin as
  one, so the nets that drive the 96 clock gates were routed as signals.
  The global route hook now gives every trunk Metal4 to Metal5 by net (the
  router's command is in ``tools/clock_trunks.tcl``).
* Die edge. With the layers fixed, one trunk went round the calibration
  memory on Metal2 in the 1.92 um strip between the core and the die edge
  (193 um). The side margins are now closed to routing. The first version of
  that obstruction reached the core edge and left two shorts with the corner
  pins on the first and last Metal4 track, so it ends one track short.
* Spacing. The router holds trunks to the rule's double spacing against
  signal wires but only to the normal spacing against the supply via stacks,
  which left five places at 0.38 um. After detailed routing,
  ``flow/partition/clock_repair.tcl`` routes such trunks again around
  temporary obstructions one spacing wider than the stack (two trunks in the
  final run).
* Utilization. The tree and the repairs after it add about 14,000 um2. A
  leaf slew aim of 140 ps for the tree (run 002) brought the final figure
  from 50.3% to 49.9%, inside the 2 points that the checks allow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final
   * - Padded cells without a free site
     - 180
     - 0
   * - Trunk wire off Metal4 and Metal5, outside pin access
     - 1,477 um on 100 nets
     - 0
   * - Trunk shapes nearer than twice the spacing
     - 10 (5 places, all supply via stacks)
     - 0
   * - Shapes on reserved Metal4 tracks
     - 0
     - 0
   * - Utilization (specification's definition)
     - 50.3%
     - 49.9%
   * - Standard cells (no fill)
     - 20,235
     - 20,265
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Global route overflow (hard)
     - 0
     - 0
   * - WNS and hold (fast) in the flow, extracted at nominal RC
     - +0.318 and +0.079 ns
     - +0.541 and +0.095 ns

Each check was also run on a copy of the final layout with one fault of its
own (``tests/cases/layout_faults.tcl``, ``make test-layout-checks``), and
failed there: buffers swapped to the largest size (60.2%), one cell moved
against a padded flop, 20 um of Metal2 on a trunk, a signal wire 0.30 um
beside a trunk, and a wire on a reserved track. The verdict script fails a
report with a section missing or a line it cannot read.

Open: an intermediate run had a 2.1 um Metal3 jog on one trunk where crowded
trunks near the cluster table's clock gates met a reserved track, and
neither another router seed nor routing that net again removed it. It went
away with the side margins, not by a fix of its own, so it can come back
after a netlist change. The utilization is 0.1 points inside its bound.
