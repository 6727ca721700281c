Partition area recovery, first attempt
======================================

Run record 024 showed that the measures of the area recovery plan can give
at most 4,079 um2 of the 5,668 um2 that the partition holds above the 48.0%
target. This run takes them into the flow anyway, within the flow's
margins, as the first attempt at the target, and signs the result off.

Measures
--------

- Memory outputs (R52). The repair keeps 23% of each load limit in hand,
  so a memory output may carry 64 x 0.77 = 49.2 fF of estimate, which the
  grounded copy reads at most 1.30 times higher. The cells keep 45%
  through a design limit of 0.214 pF that the floorplan sets
  (0.3 pF x 0.55 / 0.77). It reaches the later stages through their
  constraint files, and neither sign-off nor the partition's views read
  it.
- Sizing recovery (R49, R50). ``flow/partition/size_recovery.tcl`` runs
  after the global-route repairs. Every cell whose pins all keep the bound
  takes its family's smallest size at once. After new estimates, the
  swapped cells on the nets of each path that lost slack under the bound
  or under the 0.1 ns hold margin take their size back, as does each cell
  whose output breaks a slew or load limit less 45%, until none is left.
  No repair follows, since the script checks these limits itself. The
  clock network, port buffers, ties, spares, diodes, hold and delay cells,
  registers and dont_touch cells keep their size, and so do the buffers
  that a slew or load limit asked for and the drivers of memory inputs.
- Hold at the memory inputs (R51). The clock tree is built as before. The
  lead is measured again below.

Trials
------

Each trial ran the partition to its final layout in this build, then
``signoff run --only slack,electrical`` and the grounded timing on it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Recovered
     - Final area
     - Sign-off setup / hold
     - Grounded setup / hold fast
     - Grounded slew slack
   * - Release 1.2
     -
     - 380,088 um2, 48.73%
     - +0.403 / +0.067 ns
     - +0.203 / +0.067 ns
     - 0.327 ns
   * - Bound 0.41 ns, every buffer free
     - 734 cells, 1,912 um2
     - 377,056 um2, 48.34%
     - +0.275 / +0.079 ns
     - +0.128 / +0.078 ns
     - 0.050 ns
   * - Bound 0.49 ns, slew and load buffers and memory drivers kept
     - 542 cells, 1,317 um2
     - 377,651 um2, 48.41%
     - +0.496 / +0.074 ns
     - +0.309 / +0.075 ns
     - 0.258 ns

The first trial took the bound of the plan, 0.2 ns and the 0.21 ns that
release 1.2's worst path lost from the global routes to the grounded copy.
Its worst path then ran from ``frame_time[7]`` through three inverters that
the recovery had made ``inv_1`` (one had been ``inv_4``), each driving 54 to
66 fF at slews of 0.35 to 0.42 ns. Weak drivers on long wires lose more to
the extraction than the strong ones of release 1.2, and this path lost
0.29 ns (+0.413 ns on the global routes, +0.128 ns grounded). The recovery
had also made a slew buffer in front of a memory's ``B_DIN[2]`` a
``buf_1``, and the grounded copy read its slew at 0.545 ns against the
0.595 ns limit. The second trial takes the bound from the measured loss
(0.2 + 0.29 ns) and keeps the slew and load buffers and the drivers of
memory inputs. It is the flow of commit 317709a.

Whole run
---------

``make signoff`` (with ``--record``) from a clean checkout of commit 317709a
with an empty build folder, 10:01 to 12:15. The final partition DEF is byte
for byte the one of the second trial. Both whole runs gave SIGNOFF PASS
(``cru_partition`` 29 checks, ``cru`` 30), the DRC with the kit's extra
rules passed at both levels (1,062 s and 5,540 s), and every own step
passed but two:

- ``check-layout-partition`` failed on utilization, 48.41%, as the pending
  row says.
- ``grounded-timing-flat`` failed with ``shift hold slow across: no path``
  and ``shift hold fast across: no path``. The flat script looked for the
  worst path across a partition edge among the 2,000 worst ends of each
  path group. On this layout the recovered partition's input paths have
  more hold slack than before, the 2,000 worst hold ends of ``clk_core`` in
  the shift mode are all on one side, and in the functional mode the
  script gave a reset path (+1.335 ns slow, +0.563 ns fast) while data
  paths across the edge stood at +0.650 ns and +0.256 ns. The script now
  searches through the partitions' pins (commit ca7f1e6), and
  ``make flat-top`` fails a scope without a path; it exits 1 on the
  summary of this run before the fix. The non-grounded flat step had
  passed the same ``none`` lines, since it only looked for negative slack.
  ``flat-final-top`` and ``grounded-timing-flat`` were then run again in
  the same build with the fixed script and passed. The ``all`` scope,
  which decides the check, was never in doubt: it covers every path.

The record that the run wrote (runs/signoff.csv) is committed with it.
In the same build, ``make reserved-lines-top`` gave 0 markers on the lines
that stop short of the memories, as in release 1.2, and
``scripts/measure_density.py`` found every layer of both final GDS files
within the kit's bounds (partition Activ 35.39% global, the lowest margin;
Metal4 40.08% global, windows 39.35% to 41.53%; top Metal4 41.35%, windows
38.77% to 44.59%).
``make edge-coupling`` then ran in the same build (run record 022's
measurement): every slack stays as grounded within 1 ps (partition setup
+0.309 ns, top +1.809 ns, flat +0.389 ns, hold fast +0.075 and
+0.023 ns), with 8,406 partition nets gaining at most 1.289 fF and 190 top
nets at most 8.439 fF.

.. code-block:: text

   recovery: before, 378941 um2, setup 0.571 ns, hold 0.303 ns slow, 0.100 ns fast
   recovery: 1086 cells keep 0.49 ns of setup slack and have a smaller size
   recovery: 542 cells take their smallest size, 1317 um2 given back
   recovery: after, 377624 um2, setup 0.496 ns, hold 0.303 ns slow, 0.100 ns fast
   layout: FAIL utilization: 48.4% (19884 cells, 377651 um2 over 780042 um2 free of macros and 20 um halos), 48.41% against at most 48.0% and at least 46.0%
   SIGNOFF PASS cru_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Where the 2,437 um2 came from, against release 1.2 (``make area-breakdown``
on this layout):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2
     - This run
   * - Repair buffers and rebuilt logic
     - 3,163 cells, 24,006 um2
     - 3,412 cells, 25,466 um2
   * - Hold cells
     - 276 cells, 3,319 um2
     - 260 cells, 2,952 um2
   * - Clock tree
     - 732 cells, 11,304 um2
     - 861 cells, 9,647 um2
   * - Port buffers
     - 426 cells, 3,375 um2
     - 393 cells, 3,427 um2
   * - Synthesized cells
     - 13,817, 324,242 um2
     - 13,696, 322,450 um2

Figures of the run, against release 1.2 (run record 023). Slack in ns,
grounded copies in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - Partition utilization, cell area
     - 48.73%, 380,088 um2
     - 48.41%, 377,651 um2
   * - Partition cells (synthesized 14,754)
     - 19,699
     - 19,884
   * - Partition setup slow
     - +0.403 (+0.203)
     - +0.496 (+0.309)
   * - Partition hold slow / fast
     - +0.312 / +0.067 (+0.298 / +0.067)
     - +0.292 / +0.074 (+0.303 / +0.075)
   * - Partition shift setup slow
     - +24.36 (+24.16)
     - +24.45 (+24.26)
   * - Partition worst slew and load slack, grounded, slow
     - 0.327 ns, 27.1 fF
     - 0.258 ns, 21.6 fF
   * - Memory outputs, largest grounded load
     - 36.9 fF
     - 42.4 fF
   * - Top setup slow
     - +2.016 (+1.927)
     - +1.909 (+1.809)
   * - Top hold slow / fast
     - +0.293 / +0.051 (+0.285 / +0.054)
     - +0.224 / +0.030 (+0.208 / +0.023)
   * - Top shift setup slow
     - +14.19 (+13.90)
     - +14.03 (+13.48)
   * - Flat setup slow, hold fast
     - +0.714 / +0.052 (+0.380 / +0.054)
     - +0.575 / +0.026 (+0.390 / +0.023)
   * - Top cells (synthesized), placed
     - 14,873, 24,939
     - 14,918, 24,869
   * - Power on the workload, partition and unit
     - 21.63 mW, 99.75 mW
     - 21.57 mW, 99.52 mW
   * - Worst antenna ratio of the merged top
     - 0.9923
     - 0.9995, at ``rebuffer5567`` (``inv_2``) in the partition, 0 markers

The top's worst hold, +0.030 ns, is a scan path of its own readout FIFO
(``u_readout_sequencer.last_read[0]`` to an ``SCD`` pin), which the top's
new placement moved; it is no path of the partition. The top's synthesis
counts 45 more cells because the partition's views changed. The worst
antenna gate sits 0.5 site from the limit of 200 on Metal4; it passes, with
little to spare.

Memory clock lead and hold into the memories
--------------------------------------------

On sign-off's slow parasitics of this layout the memory clock pins lead the
registers' mean arrival (1.668 ns) by 0.942 to 0.978 ns, above the 0.90 ns
that R51 asks. The worst hold slack into a memory at the slow corner is
+0.472 ns (``B_DIN[26]`` of bank 1's upper macro), so no hold cells were
needed.

Outcome
-------

The partition is at 48.41%, 3,231 um2 above the target, and stays in the
pending list with that figure. Release 1.3 is not made, and release 1.2
stays the signed-off release.

What limits it: the measures of the plan reach only the repair's margins
and the memory outputs. The recovery's bound, which the grounded copy sets,
leaves 1,044 um2 of cells above their smallest size with 0.41 to 1.00 ns of
slack and 943 um2 with more (run record 024 counted 2,928 um2 above
0.41 ns), since a path keeps a swapped cell only if none of its nets loses
slack under the bound. The
rest of the added area serves limits that the measures do not touch:
trees of fanout 8 for the high-fanout nets (2,221 cells where 1,979 would
do), hold cells at the input ports (206 cells, 2,546 um2) and the spares,
ties and port buffers.
