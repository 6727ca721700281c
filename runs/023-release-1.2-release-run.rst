Release 1.2: whole run and release run from a clean checkout
============================================================

A fresh clone of commit 376f20a with an empty build folder ran
``make signoff`` (``--record``) and then, in the same build and on the same
commit, ``make release``. Both rebuilt nothing that the other had built:
``make signoff`` laid out both levels from the sources, and ``make release``
found the layouts current and ran sign-off and every later step again with
the release bars.

The layouts are those of release 1.1 with the dummy metal drawn: the final
DEF of both levels is byte for byte run 017's, the dummy lists are byte for
byte those of run record 021, and the final GDS files differ from run
record 021's only in the dates of their structure headers (same size, 2,816
and 2,904 differing bytes).

make signoff
------------

Started 03:28, ended 05:47 (2 h 19 min). The layout of both levels took
20 minutes. The partition's whole run took 1,578 s, the top's 1,974 s (each its
longest check), beside the top's extra-rules DRC, which started as soon as the partition's
run had passed and took 5,771 s with three jobs.

.. code-block:: text

   SIGNOFF PASS cru_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cru: 30 passed; not applicable: frozen, rebuilt, faults, record
   cru_partition extra rules: PASS  drc  3 of 3 items passed, 998 s
   cru extra rules:           PASS  drc  3 of 3 items passed, 5771 s
   signoff: every step passed

The record that it wrote, ``runs/signoff.csv``, is byte for byte the
committed file (the figures of run 017, from the same layouts), so there
was nothing to commit before the release run.

make release
------------

Started 05:50, ended 07:21 (1 h 31 min). With the layouts current, it ran
the partition's whole run with the release bars (984 s, its longest check),
the top's (1,828 s), the antenna check, every own step and the hand-off,
and the top's extra-rules DRC beside them from the moment the partition had
passed (4,458 s, three jobs). Every recorded
figure equalled the committed record but the bench's simulation time.

.. code-block:: text

   SIGNOFF PASS cru_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cru: 31 passed; not applicable: frozen, rebuilt, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   cru_partition extra rules: PASS  drc  3 of 3 items passed, 920 s
   cru extra rules:           PASS  drc  3 of 3 items passed, 4458 s
           note: black boxes, not checked inside: cru_partition (passed in .../signoff/cru_partition/report.json)
   signoff: decks-extra-top exit 0
   signoff: every step passed

The pending list was empty, so nothing was open under the release bars.

Figures
-------

Release 1.0 is run record 014 (its figures are those of run 013), release
1.1 run record 017, release 1.2 this run. The grounded figures come from
``make grounded-timing`` (run record 020), which releases 1.0 and 1.1 did
not have.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0
     - Partition 1.1
     - Partition 1.2
     - Top 1.0
     - Top 1.1
     - Top 1.2
   * - Sign-off verdict
     - PASS (release)
     - OPEN (Metal4 density)
     - PASS (release)
     - PASS (release)
     - OPEN (Metal4 density, LVS and off-grid inside the partition)
     - PASS (release)
   * - Setup, slow (ns)
     - +0.384
     - +0.403
     - +0.403
     - +1.448
     - +2.016
     - +2.016
   * - Hold, slow / fast (ns)
     - +0.270 / +0.069
     - +0.312 / +0.067
     - +0.312 / +0.067
     - +0.253 / +0.057
     - +0.293 / +0.051
     - +0.293 / +0.051
   * - Shift, setup or recovery slow / hold fast (ns)
     - +24.3 / +0.069
     - +24.36 / +0.067
     - +24.36 / +0.067
     - +13.52 / +0.057
     - +14.19 / +0.051
     - +14.19 / +0.051
   * - Flat timing, setup slow / hold fast (ns)
     -
     -
     -
     - +0.686 / +0.057
     - +0.714 / +0.052
     - +0.714 / +0.052
   * - Grounded copy, setup slow / hold fast (ns)
     -
     -
     - +0.203 / +0.067
     -
     -
     - +1.927 / +0.054; flat +0.380 / +0.054
   * - Metal4 density, global / worst window
     - not checked
     - 24.16% / 17.51%
     - 39.19% / 38.04%
     - not checked
     - 20.94% / 10.85%
     - 40.61% / 37.60%
   * - DRC with the kit's extra rules
     - PASS (874 s)
     - M4.j, M4Fil.h
     - PASS (920 s)
     - PASS (5,152 s, unfilled)
     - out of memory (run 017); pending rows only (run 018)
     - PASS (4,458 s)
   * - Placed cells
     - 19,920
     - 19,699
     - 19,699
     - 22,856
     - 24,939
     - 24,939
   * - Cell area (um2), partition utilization
     - 376,786, 48.3%
     - 380,088, 48.7%
     - 380,088, 48.7%
     - 548,157
     - 568,620
     - 568,620
   * - Static drop, worst rail
     - 0.49%
     - 0.40%
     - 0.40%
     - 0.74%
     - 0.35%
     - 0.35%
   * - Power on the workload (mW)
     - 21.1
     - 21.6
     - 21.6
     - 97.0
     - 99.8
     - 99.8
   * - Worst antenna ratio of the merged top
     -
     -
     -
     - 0.9994
     - 0.9923
     - 0.9923, 0 markers
   * - Pending rows
     - none
     - Metal4 density
     - none
     - none
     - Metal4 density, LVS and off-grid pins inside the partition
     - none

Density of every layer is in the README, measured with
``scripts/measure_density.py`` on this run's final GDS: every layer within
the kit's bounds at both levels.

Own checks and hand-off
-----------------------

Every step passed in both runs. The release run's lines:

.. code-block:: text

   SIGNOFF PASS cru_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cru: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   antenna: worst ratio 0.9923 of the limit: Ant.b to Metal4 198.5 against 200, ... in u_partition_3/u_histogram.g_bank\[0\].buffered\[16\]$_DFF_P_ (sg13g2_sdfrbpq_1)
   antenna: 0 markers, 0 gates at or above their limit
   cru_partition extra rules: PASS  drc  3 of 3 items passed, 920 s
   layout: PASS (both levels; utilization 48.7%, 7,479 and 10,045 padded cells)
   scan: PASS (4 partition chains, 20 top chains)   xcheck: PASS (both levels)
   idle check: 64 cycles, 582 clock gates and 36 memory ports probed   (RTL, partition and top netlists)
   flat: func setup slow all 0.714 ns, func hold fast all 0.052 ns
   compliance: PASS cru_partition.def / PASS cru.def (dummy rows included)
   grounded: PASS cru_partition/summary.txt, cru/summary.txt, flat/summary.txt
   flat (grounded): func setup slow all 0.380 ns, func hold fast all 0.054 ns
   manifest: cru_partition, 15 files, sign-off PASS / cru, 15 files, sign-off PASS
   readback: PASS cru_partition / PASS cru

``make reserved-lines-top``, which is not a step of ``make signoff``, ran on
this build's top GDS while the release run went on (15 minutes). It gave
0 markers on the copy with the lines held back 0.21 um from the memories, M4.e
included, and the 1,360 known end markers (M4.a, M4.b) on the copy with lines
up to the memories, as in run record 021.

.. code-block:: text

   reserved lines: 1833 tracks, 8413 lines, 2631.9 mm of 0.20 um Metal4 on 50/0, 20 memories, lines over 4 blocks match their slots
   reserved lines: PASS, 0 markers within 1.0 um of a line (0 along it, 0 at its end), 0 without a shape, 0 density windows, 0 elsewhere

Not run or not checked
----------------------

* ``make edge-coupling`` is not a step of ``make signoff`` and did not run
  on this build. It ran on the same layouts in run record 022.
* The fault cases of the own checks (``make test-...``) ran on the layouts
  of run record 021, not in this run.
* The peak memory of the runs side by side was not logged in this run; run
  record 021 measured 18.8 GB for the same three.
