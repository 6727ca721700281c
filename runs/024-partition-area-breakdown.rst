Partition area breakdown
========================

The release 1.2 partition holds 380,088 um2 of standard cells in the
780,042 um2 that its core leaves free of macros and halos, 48.73% against the
48.0% target, 5,668 um2 too many (review R29). Before any setting changes,
this record breaks down what the layout adds to the synthesized netlist,
compares the memory output nets' estimates with the extraction and the
grounded copy, measures the memory clock lead, and gives what each measure
of the area recovery plan (review R49 to R52) can bring back.

All figures come from the release 1.2 build of run record 023, a clean
checkout of commit 376f20a, through ``make area-breakdown`` and
``make grounded-timing-partition`` of commit 94fb4e7 and its successor,
which add these reports without changing the layout (``make area-breakdown``,
``make load-ratios``).

Target check
------------

The layout check now holds the partition to at most 48.0% and at least
46.0% (specification, Partition height). On the release 1.2 partition:

.. code-block:: text

   layout: FAIL utilization: 48.7% (19699 cells, 380088 um2 over 780042 um2 free of macros and 20 um halos), 48.73% against at most 48.0% and at least 46.0%
   verdict: section utilization failed

The miss stands in signoff/pending under the key ``utilization``.

Electrical checks on the grounded copy
--------------------------------------

The grounded timing step now also reports the worst slew and load slack
against the Liberty limits at both corners, with the memory output nets
named. On release 1.2 every line passes:

.. code-block:: text

   grounded: cru_partition func slew slow 0.327 ns at u_hit_path.u_calibration.u_memory.u_macro/A_REN on net7933 (value 0.269 ns, limit 0.595 ns)
   grounded: cru_partition func capacitance slow 27.1 fF at u_histogram.g_bank[0].u_bank.u_macro_high.u_macro/A_DOUT[22] on _00103_ (value 36.9 fF, limit 64.0 fF)
   grounded: cru_partition func memory outputs 160 nets, capacitance slow 27.1 fF on _00103_ (value 36.9 fF, limit 64.0 fF), slew slow 0.845 ns on _00103_ (value 0.155 ns, limit 1.000 ns)
   grounded: cru func slew slow 0.680 ns at u_config.config_window[10]$_DFFE_PN0P_/D on u_config._064_ (value 1.828 ns, limit 2.507 ns)
   grounded: cru func capacitance slow 63.2 fF at u_config._126_/X on u_config._050_ (value 236.8 fF, limit 300.0 fF)

``make test-grounded-timing`` shows it failing on parasitics scaled by four
(capacitance -622.2 fF, memory outputs -77.2 fF, slew -3.584 ns) and on
reports with the new sections missing.

Where the area comes from
-------------------------

Synthesis gives 14,754 cells and 280,448 um2. The scan swap after the
floorplan adds 50,077 um2 in place (3,450 flops). The steps after it:

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Resized
   * - Global placement (timing-driven buffering, spares, port buffers, ties)
     - 2,539 buffers 19,247 um2, 531 spares 8,457, 426 port buffers 3,640, 118 ties 856
     - 768 synthesized buffers 5,913
     - +778 um2
   * - Placement repair (``repair_design``)
     - fanout 240 (1,760 um2), load 116 (878), slew 113 (1,176)
     - 2,453 ties 17,803 (shared)
     - -386 um2
   * - Detailed placement (tie sharing)
     - 3 ties
     - 983 ties 7,134
     -
   * - Clock tree and its repair
     - tree 732 (11,304 um2), setup buffers 311 (2,281), hold 246 (3,090), rebuilt logic 75 (744)
     - 467 buffers 3,707, 171 synthesized 1,332, 131 repair 1,043
     - 1,099 cells, +1,577 um2
   * - Global route repair
     - fanout 344 (2,529 um2), slew 17 (210), load 6 (45), hold 30 (218), diodes 31 (169)
     -
     - 584 cells, -1,390 um2
   * - Final (diodes)
     - 17 (93 um2)
     -
     -

The final partition by kind of cell:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Synthesized logic and flops (3,509 scan flops 222,840 um2)
     - 13,817
     - 324,242
   * - Repair buffers and rebuilt logic
     - 3,163
     - 24,006
   * - Clock tree
     - 732
     - 11,304
   * - Spares
     - 531
     - 8,457
   * - Ties
     - 706
     - 5,124
   * - Port buffers
     - 426
     - 3,375
   * - Hold buffers
     - 276
     - 3,319
   * - Diodes
     - 48
     - 261

Repair cells by the net that they serve. A tree is followed up through the
repair cells to the driver of the synthesized net. More than 8 sinks make a
high-fanout net. An input port net starts at a port.

.. list-table::
   :header-rows: 1

   * - Net
     - Cells
     - Area (um2)
   * - High fanout: scan_en (3,509 sinks, 728 cells where a tree of fanout 8 needs 501), rst_core_n (631 sinks, 172 where 91), test_mode (98 sinks, 24 where 15) and 113 others
     - 2,385
     - 17,409
   * - Data
     - 653
     - 5,642
   * - Input ports, hold cells mostly (227 hold cells, 2,890 um2)
     - 256
     - 3,124
   * - Memory outputs (79 load buffers, 66 setup buffers)
     - 145
     - 1,151

The high-fanout trees hold 407 buffers more than trees of fanout 8 would
(2,385 against 1,978), about 2,950 um2. The input ports' hold cells follow
from the ports' earliest arrival of 0 ns at the mean clock arrival, the
0.1 ns hold margin and the spread of the register clocks.

Cells above their family's smallest size, by the slack of their worst path on
sign-off's slow parasitics in the functional mode, and the area that the
smallest size would give back:

.. list-table::
   :header-rows: 1

   * - Cells
     - 0.20 to 0.41 ns
     - 0.41 to 1.00 ns
     - over 1.00 ns (or untimed)
   * - Repair cells
     - 6, 18 um2
     - 209, 764 um2
     - 325, 1,299 um2
   * - Synthesized cells made larger by the layout
     - 8, 34 um2
     - 153, 508 um2
     - 108, 357 um2

Above 0.41 ns, 2,928 um2 is the most that any sizing recovery can give back.
Clock-tree cells, port buffers, spares and ties are left out, and their
smallest sizes would give another 6,380 um2.

Memory outputs
--------------

Each connected memory output net (160, port A) at the slow corner: the
flow's placement estimate of the final layout, sign-off's extraction, and
the grounded copy (``make load-ratios``). A memory output's figure is the
load that the check sees, pins included. The slow extraction carries the
1.12 scale of the slow corner, the estimate does not. For all other nets of
50 fF or more the ratio is of the wire loads alone (the SPEF totals); the
pins, equal on both sides, would lower it.

.. code-block:: text

   memory outputs, extraction       n=  160 min 0.58 median 0.78 p90 1.06 p99 1.20 max 1.26
   memory outputs, grounded         n=  160 min 0.82 median 1.01 p90 1.21 p99 1.29 max 1.30
     _00103_ estimate 28.33 fF, extraction 32.77 fF, grounded 36.92 fF
     _00297_ estimate 19.41 fF, extraction 22.72 fF, grounded 25.01 fF
     _00174_ estimate 21.85 fF, extraction 27.61 fF, grounded 28.14 fF
   other nets >= 50 fF, extraction  n=  828 min 0.51 median 0.96 p90 1.23 p99 1.44 max 1.63
   other nets >= 50 fF, grounded    n=  828 min 0.74 median 1.12 p90 1.34 p99 1.72 max 1.82

The 1.7 ratio is gone. It was one net of an earlier layout (68.9 fF against
40 fF), and no memory output of release 1.2 comes near it: the largest ratio
is 1.26 to the extraction and 1.30 to the grounded copy, spread over the
nets rather than confined to a few. A bound of 64 / 1.30 = 49.2 fF on the
estimate, a margin of 23%, keeps every grounded memory output under the
limit.

A margin from the extraction ratio alone would be 1 - 1/1.63 = 39%, but the
grounded check now fails any load over its limit, and that asks for
1 - 1/1.82 = 45%, today's value. The cells keep 45%; their largest
estimated load is 158 fF against 165 fF.

Memory clock lead and hold into the memories
--------------------------------------------

On sign-off's slow parasitics the memories' clock pins lead the registers'
mean arrival (1.661 ns) by 0.975 to 1.058 ns. The worst hold slack into a
memory pin at the slow corner is +0.442 ns (A_DIN[7] of the calibration
memory), and no memory pin is under 0.3 ns. The plan's estimate
0.285 + s - 1.03 - 0.05 ns is pessimistic by about 0.26 ns here, so a lead
down to 0.90 ns leaves these paths above the 0.1 ns margin.

What the measures can bring back
--------------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Most it can give (um2)
     - Expected (um2)
   * - Memory outputs at their own bound of 49.2 fF (23%), cells kept at 45%
     - 1,151, every memory output buffer; 590 of it load buffers
     - 100 to 300: most of the 145 cells serve setup and slew
   * - Global load margin from the extraction ratio
     - 0: the grounded ratio keeps it at 45%
     - 0
   * - Sizing recovery, bound 0.41 ns (0.2 ns margin and the 0.21 ns that the worst path lost from the global-route estimate, +0.415 ns, to the grounded copy, +0.203 ns)
     - 2,928
     - 1,500 to 2,000
   * - Hold at the memory inputs (lead 0.975 ns, worst +0.442 ns)
     - no hold cells to book
     - 0
   * - Sum
     - 4,079
     - 1,600 to 2,300

Even at its ceiling the plan's sum falls 1,589 um2 short of the 5,668 um2,
and the expected sum about 3,500 um2 short. The flow's own area also moves
by about 1,500 um2 from one small change to the next (the same release 1.2
inputs with only the load margin changed gave 379,264 to 381,811 um2 at
global route), which is as large as the memory output measure.

Outcome
-------

The measures of the plan cannot bring the partition to 48.0%. Following
the plan, release 1.3 is not made and release 1.2 stays the signed-off
release. The miss stays in signoff/pending as the first attempt at the
target. The measures are still taken into the flow, where they bring the
partition closer within the margins. Run record 025 gives the figure.

Next attempt, from this breakdown:

- Build the scan_en and rst_core_n trees by script after placement, at the
  fewest buffers that fanout 8 and the slew limits allow: at most 2,950 um2,
  of which about 2,300 um2 on these two nets.
- Hold cells at the input ports: 2,890 um2 that come from an earliest input
  arrival of 0 ns at the mean clock arrival. An earliest arrival taken from
  the top's launching registers would need fewer of them, but it changes a
  port budget that the locked limits fix at 0 ns, so it is for the
  specification first.
- The trees and the measures above come to less than the 5,668 um2. Only
  with the input ports' hold cells would the sum clear it.
