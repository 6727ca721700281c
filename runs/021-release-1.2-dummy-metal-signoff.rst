Release 1.2: both levels signed off with the dummy metal
========================================================

The fill stage of commit 98b9550 drew the Metal4 dummy metal on the release
1.1 layouts of run 017 (the build of commit 2f9cc0b from a clean checkout).
Only the fill and final stages ran again at each level. The partition's
timing views came out byte for byte as before, since the dummy is not in the
database, so no stage of the top before its fill ran again. Then, in this
build and one run at a time, sign-off ran on the partition and on the top
with the pending list empty (commits up to 0ec0e92), without ``--record``,
followed by the steps that ``make signoff`` runs after the whole runs. This
is not the release run: that is ``make signoff --record`` and
``make release`` from a clean checkout.

.. code-block:: text

   SIGNOFF PASS cru_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  lvs          11 of 11 items passed, 1035 s
   SIGNOFF PASS cru: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 1972 s
           note: black boxes, not checked inside: cru_partition (passed in .../signoff/cru_partition/report.json)
   PASS  lvs          10 of 10 items passed, 906 s

With the partition signed off, the top's DRC keeps the partitions as black
boxes and its LVS takes them, so the rows that followed from the unsigned
partition fail nothing: the LVS inside the partition and the 2,048 off-grid
Metal1 pin markers inside the kit's memory cell. LVS passes at both levels
with the floating dummy in the layout. The DRC with the kit's extra rules
passed at both levels: the partition's in 938 s, the top's
(``make decks-extra-top``, three jobs, the partitions as signed black boxes)
in 5,699 s.

Density
-------

Measured by ``scripts/measure_density.py`` on the final GDS of each level,
the top's with the partitions merged. Every layer but Metal4 reads as in
release 1.1.

.. code-block:: text

   cru_partition
   density: Activ     global  35.45%  window min  35.07% at (50, 1113)  max  37.51%  ok
   density: GatPoly   global  17.81%  window min  17.57% at (0, 400)  max  17.90%  ok
   density: Metal1    global  44.37%  window min  43.21% at (0, 1113)  max  44.73%  ok
   density: Metal2    global  36.49%  window min  30.14% at (50, 1113)  max  42.45%  ok
   density: Metal3    global  37.96%  window min  31.21% at (50, 1113)  max  44.15%  ok
   density: Metal4    global  39.19%  window min  38.04% at (50, 1113)  max  41.02%  ok
   density: Metal5    global  42.05%  window min  37.13% at (50, 1113)  max  47.22%  ok
   density: TopMetal1 global  48.77%  window min  48.68% at (0, 1113)  max  49.40%  ok
   density: TopMetal2 global  32.69%  window min  32.32% at (50, 0)  max  33.56%  ok
   density: PASS

   cru (merged)
   density: Activ     global  35.12%  window min  33.52% at (2720, 0)  max  36.88%  ok
   density: GatPoly   global  17.57%  window min  17.03% at (800, 800)  max  18.41%  ok
   density: Metal1    global  44.98%  window min  43.24% at (0, 1200)  max  47.21%  ok
   density: Metal2    global  36.09%  window min  26.46% at (1200, 1411)  max  44.23%  ok
   density: Metal3    global  37.11%  window min  27.68% at (2720, 1411)  max  44.86%  ok
   density: Metal4    global  40.61%  window min  37.60% at (1200, 1200)  max  44.18%  ok
   density: Metal5    global  41.09%  window min  34.45% at (2720, 1411)  max  46.44%  ok
   density: TopMetal1 global  44.12%  window min  41.52% at (1200, 1411)  max  48.45%  ok
   density: TopMetal2 global  57.82%  window min  57.29% at (400, 1411)  max  59.65%  ok
   density: PASS

.. list-table::
   :header-rows: 1

   * - Metal4, global / worst window / highest window
     - Release 1.1 (run 017)
     - With the dummy
   * - ``cru_partition``
     - 24.16% / 17.51% / 33.25%
     - 39.19% / 38.04% / 41.02%
   * - ``cru`` (merged)
     - 20.94% / 10.85% / 29.35%
     - 40.61% / 37.60% / 44.18%

Checks of the dummy
-------------------

.. code-block:: text

   dummy-shapes      13642 rectangles, 244457 um2, 0 too small, 0 pairs too close
   dummy-tracks      0.340 um, 0 closer          (limit 0.310 um, 0.340 um wide)
   dummy-trunks      0.840 um, 0 closer          (limit 0.840 um)
   dummy-metal       0.420 um, 0 closer          (limit 0.420 um)
   dummy-memories    20.000 um, 0 closer         (limit 20.000 um)
   dummy-outline     0.840 um inside, 0 closer
   dummy-datatype    13642 of 13642 on 50/0, 0 on 50/22 (partition)
   dummy-datatype    50914 of 50914 on 50/0, 0 on 50/22 (top, partition copies counted in their cell)
   reserved lines: PASS, 0 markers within 1.0 um of a line (lines held back 0.21 um from the memories)

At the top the compliance report places the partition's dummy in each copy:
the partitions' trunks stand 1.115 um from the top's dummy, the top's trunks
0.840 um from all dummy, and the top's dummy 0.420 um outside each partition
outline. ``make reserved-lines-top`` drew 8,413 lines of 0.20 um on the 1,833
reserved tracks of the merged top and ran the kit's Metal4 and Metal4 fill
rules. The copy with lines held back from the memories gave no marker, M4.e
included. The copy with lines right up to the memories gave the 1,360
markers at the line ends that run record 016 found before the dummy, and none
along a line.

Timing
------

Sign-off's slack is release 1.1's at both levels, because its extraction
sees neither fill nor dummy. The grounded copies (``make grounded-timing``)
hold both as grounded shapes.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.0 (run 014)
     - Release 1.1 sign-off (run 017)
     - This run, sign-off
     - This run, grounded copy
   * - Partition setup slow / hold fast
     - +0.384 / +0.069
     - +0.403 / +0.067
     - +0.403 / +0.067
     - +0.203 / +0.067
   * - Top setup slow / hold fast
     - +1.448 / +0.057
     - +2.016 / +0.051
     - +2.016 / +0.051
     - +1.927 / +0.054
   * - Flat setup slow / hold fast
     - +0.686 / +0.057
     - +0.714 / +0.052
     - +0.714 / +0.052
     - +0.380 / +0.054
   * - Shift setup slow, partition / top / flat
     - +24.3 / +13.52 / -
     - +24.36 / +14.19 / -
     - +24.36 / +14.19 / +13.94
     - +24.16 / +13.90 / +13.65

The grounded copy is the pessimistic case for floating metal. Of its flat
setup loss (0.33 ns, on the partition's merge path), 0.23 ns is already in
the layout flow's own extraction of the same layout with the fill floating
and no dummy (+0.480 ns), 0.04 ns comes from grounding the fill and 0.06 ns
from the dummy (run record 020).

Own checks and hand-off
-----------------------

.. code-block:: text

   layout: PASS (both levels; utilization 48.7%)
   scan: PASS (both levels)   xcheck: PASS (both levels)   enables: PASS (RTL and both levels)
   flat: 6 figures, none negative (func setup slow +0.714 ns, hold fast +0.052 ns)
   compliance: PASS (both levels, dummy rows included)
   grounded: PASS cru_partition, cru, flat
   antenna: worst ratio 0.9923 of the limit, 0 markers
   handoff: PASS (read-back of both levels; SPEF from the grounded copies)

Before the hand-off passed, the grounded verdict file was found void after
the flat step, whose own extraction had removed it. The verdict now holds
the hashes of the parasitics that it timed (commit 26d66ae), and
``make test-handoff-grounded`` shows the hand-off refusing a SPEF whose hash
was changed.

Schedule of the background DRC
-------------------------------

With the partition signed off, the top's extra-rules DRC no longer checks
inside the partitions, so it need not wait for the top's whole run. To see
whether they fit side by side, the top's whole run (then the antenna check)
and ``make decks-extra-top`` were started together at 01:24, while the test
command (``.ci/run`` in a fresh clone) ran as well. The machine held
18.8 GB at most (30 s samples). The top's whole run passed in 38 min
(SIGNOFF PASS, 31 checks), the antenna check in 30 min after it (worst
ratio 0.9923, 0 markers), and the test command passed. Commit 5177aa8 makes
``make signoff`` start the background DRC as soon as the partition's run has
passed, and keeps the old order when it has not. The DRC passed in 5,528 s (5,699 s alone), so a release run saves about
an hour.

Not done
--------

- The release run: ``make signoff --record`` from a clean checkout with an
  empty build folder, then ``make release`` with the release bars.
- R43 and R48 of the design review stay open: the Liberty views leave the
  dummy out, and neither level's extraction sees the other's edge.
