First synthesis and the size of the cluster table
=================================================

The first full-size synthesis of both levels was run at the slow corner
(1.08 V, 125 C) with the functional constraints, registers kept by name, and
the planned ``CLUSTER_ENTRIES`` of 8. The partition was then taken through
placement and routing and the top through global routing, to count the cells
that the layout adds (buffers, tie cells for flops without reset, antenna
diodes).

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - Synthesized cells
     - Registers
     - Placed cells
     - Routed or global-routed cells
   * - ``cru_partition``
     - 8
     - 15,077
     - 3,492
     - 19,073
     - 20,171
   * - ``cru_partition``
     - 6
     - 14,141
     - 3,319
     - about 17,900 (scaled)
     -
   * - ``cru_partition``
     - 12
     - 17,413
     - 3,843
     -
     -
   * - ``cru`` own logic
     - any
     - 10,001
     - 4,327
     - 12,848
     - 15,209

Placed cells count standard cells without fill, decap or macros, tie cells
included. With 8 entries the unit places about 12,848 + 4 x 19,073 = 89,100
cells against the plan's 74,000. Each entry costs about 470 cells in a
partition, so no choice within 6 to 12 reaches the plan, and 6 entries come
nearest (about 84,500).

We set ``CLUSTER_ENTRIES`` to 6. At the default window of 4 cycles the table
still sustains min(1, 6 / (4 + 1)) = 1 single-pixel hit per cycle, so the
throughput target is unchanged. At the longest window of 7 cycles the rate
falls to 6 / 8 = 0.75 hits per cycle, which the window-7 run measures.

The partition's placed count includes 1,569 tie cells, one for each flop
without a reset (every flop of the kit has a reset pin). Sharing tie cells
is the next saving to look at.

Not checked in this run: placed timing of the 6-entry netlist (the 8-entry
partition met the 8.5 ns clock with +0.19 ns at placement).
