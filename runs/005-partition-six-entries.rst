Partition rebuilt at 6 cluster-table entries
============================================

The cluster table went from 8 to 6 entries (run 001), which took the
partition's netlist from 15,480 to 14,141 synthesized cells and from 3,492 to
3,319 registers. The flow of runs 002 and 003 was run again on it unchanged:
the memory branch, the trunk layers and the layout checks held, and the
router finished clean.

Sign-off timing then passed with little margin on the hit buses into the
merge, which the flow's own extraction had read 0.19 ns better.

.. code-block:: text

   figures: period_ns=8.5 setup_slack_ns=0.086311 hold_slack_ns=0.069887
   0.0863 Startpoint: hit_data[14] (input port clocked by clk_core) Endpoint: u_hit_path.u_merge.older[5]$_DFF_P_

Fix
---

The repairs after the tree and at global route now aim for 0.2 ns of setup
slack (``SETUP_SLACK_MARGIN``). The cell area stayed level (363,132 um2
against 363,506 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 0
     - Margin 0.2 ns
   * - WNS in the flow, routed, nominal RC
     - +0.277 ns
     - +0.466 ns
   * - Sign-off setup slack, slow, typical, fast
     - +0.086, +2.00, +3.07 ns
     - +0.246, +2.12, +3.08 ns
   * - Sign-off hold slack, fast, typical, slow
     - +0.070, +0.168, +0.327 ns
     - +0.072, +0.163, +0.326 ns
   * - Clock latency, skew, slew (sign-off)
     - 1.685 ns, 0.149 ns, 86 ps
     - 1.684 ns, 0.151 ns, 88 ps
   * - Memory lead, slow and fast, routed
     - 0.972 to 1.010, 0.413 to 0.455 ns
     - 0.971 to 1.011, 0.412 to 0.455 ns
   * - Utilization, final layout
     - 47.8%
     - 47.7%
   * - Standard cells (no fill)
     - 19,218
     - 18,995
   * - Router violations, hard overflow
     - 0, 0
     - 0, 0

The tree has 695 buffers with a register spread of 74 ps at the tree step,
and the memory branch needed two delay buffers. Hold repair added 258
buffers. ``make check-layout-partition`` passes on the final layout:

.. code-block:: text

   layout: ok   utilization: 47.7% (18995 cells, 363132 um2 over 760849 um2 free of macros and 20 um halos), target 48 +- 2
   layout: ok   padding: 0 of 7044 padded cells (10 masters) lack a free site of 0.480 um on a side
   layout: ok   clock-layers: 256 trunk nets of 793 clock nets, 51434 um on Metal4 and Metal5, 0.0 um elsewhere on 0 nets, 2711 pin access stubs, 0 without the rule
   layout: ok   clock-spacing: 3607 trunk shapes on Metal4 and Metal5, 0 closer than twice the spacing to another net
   layout: ok   reserved-tracks: 45881 Metal4 shapes, 0 within 0.310 um of a reserved track outside the macros
   layout: PASS

Sign-off on the final layout
----------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 27 s
   PASS  electrical   19 of 19 items passed, 27 s
   PASS  clocks       10 of 10 items passed, 81 s
   PASS  sdc          20 of 20 items passed, 81 s
   PASS  constrained  19 of 19 items passed, 81 s
   PASS  exceptions   3 of 3 items passed, 81 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  macros       11 of 11 items passed, 28 s
   PASS  routing      6 of 6 items passed, 116 s
   ERROR power        0 of 1 items passed, 118 s
   ERROR ir           0 of 1 items passed, 118 s
   PASS  lvs          11 of 11 items passed, 289 s
   PASS  drc          3 of 3 items passed, 907 s

Each fault of ``make test-layout-checks`` was found again on this layout,
and the verdict failed the reports with a missing section and with a line it
could not read.

Open
----

* The placement check now fails its utilization bound: 45.7% at placement
  against 48 +- 2, since the outline was sized for the 8-entry netlist. By
  the specification's formula the 6-entry netlist wants a partition about 11
  rows (42 um) lower, which moves the die height of the top. The final
  layout, with the tree and repairs, is at 47.7%.
* The power and IR drop checks ran the testbench's workload on the final
  netlist and stopped on the bench's own errors (``frame 0 trailer: late
  count 3, expected 0 to 0``). The RTL gives the same errors at the same
  times in the bench check, so they are not the layout's.
