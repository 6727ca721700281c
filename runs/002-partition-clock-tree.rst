Partition clock tree with an early memory branch
================================================

The partition's first tree was built by the stock step with the memories as
ordinary sinks. It balanced the memories against the registers, so their
lead was about zero, and the tree builder spent skew on slack: 636 ps
between the earliest and the latest register at the slow corner.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_core" has 3501 sinks.
   [INFO CTS-0018]     Created 698 clock buffers.
   [INFO CTS-0901]  Latency 1014.0 - 1650.3 ps, skew 636.3 ps, largest slew at a register 99.3 ps

The specification (Floorplan and clocking, SRAM clock) asks for the
memories to be clocked 1.00 ns ahead of the registers' mean arrival, held
between 0.85 and 1.15 ns, from a branch of their own.

Fix
---

* The nine memory clock pins leave ``clk_core`` before the tree is built
  (``flow/partition/pre_cts.tcl``), and the register tree is built with its
  skew bounded to 150 ps and a leaf slew aim of 140 ps. The slew aim lets
  the leaves use smaller buffers and saved about 1,100 um2 of cells.
* Once the register tree stands, ``flow/partition/sram_clock.tcl`` builds
  the memory branch from the clock pin: a root buffer, one trunk up the side
  column, and a tap and a leaf buffer for each group of pins (the two macros
  of a bank share a leaf). It then adds delay where a group is early, or at
  the register root where even the farthest group is late, until every
  group leads the slow-corner mean by the aim.
* The aim is 1.05 ns on placement estimates. The first routed and extracted
  layout read the lead 0.05 to 0.10 ns shorter than the estimates at the
  tree (0.90 to 0.93 ns for an aim of 1.00 ns), so the aim was raised by
  0.05 ns.

.. code-block:: text

   sram clock: first arrivals 0.630 0.697 0.679 ns, aim 0.542 ns
   sram clock: sram_clock_leaf_0    4 pins at 0.687 ns, 1.036 ns ahead of the register mean 1.723 ns
   sram clock: sram_clock_leaf_1    4 pins at 0.657 ns, 1.066 ns ahead of the register mean 1.723 ns
   sram clock: sram_clock_leaf_2    1 pins at 0.640 ns, 1.083 ns ahead of the register mean 1.723 ns
   sram clock: 3 leaves, 2 delay buffers, 2 rounds

Results
-------

Figures from the flow at the slow corner unless marked, on estimated wires
at the tree and global route and on extracted wires (nominal RC) after
routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Register spread, slow, at the tree
     - 636 ps
     - 89 ps
   * - Memory lead, slow, at the tree
     - about 0 ns
     - 1.033 to 1.081 ns
   * - Memory lead, slow, routed
     - not routed
     - 0.934 to 0.997 ns
   * - Memory lead, fast, routed
     - not routed
     - 0.410 to 0.416 ns
   * - Register mean arrival, slow, routed
     - not routed
     - 1.556 ns
   * - Clock buffers
     - 698
     - 783 and 5 on the memory branch
   * - WNS at global route
     - +0.237 ns
     - +0.633 ns
   * - Hold at global route, slow and fast
     - +0.221 and +0.100 ns
     - +0.307 and +0.100 ns

The lead at the fast corner scales with the tree and stays above the
0.37 ns that macro input hold needs there. Hold repair still adds about 260
buffers for ends within the 0.1 ns hold margin. At sign-off the worst hold
path runs from the hit bus ports into the input FIFOs (run 004).

Not checked: the lead with sign-off's own parasitics, which sign-off does not
report for macro pins. The flow reads it from its own extraction at nominal
RC.
