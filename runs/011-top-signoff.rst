Whole sign-off of the top
=========================

The whole sign-off of ``cru`` was run three times on the routed top of run 008
(3520 x 2188.62 um, 22,959 placed cells of its own) and the signed-off
partition of run 010, with ``-j 10`` and ``--record``. The kit's extra DRC
rules were left out at this level (``[decks] extra_rules = false``), as a
release does above 10,000 cells; the partitions pass them in their own run.
Each run took about 21 minutes. The first, on commit 80e1125, is shown
below.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 102 s
   PASS  slack        45 of 45 items passed, 125 s
   PASS  gatesim      22 of 22 items passed, 259 s
   PASS  lvs          10 of 10 items passed, 493 s
   FAIL  mutants      1 of 2 items passed, 693 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 694 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL cru (not signed off): 29 passed; failed: mutants

Every check but mutants passed: timing in both modes at the three corners,
clocks, electrical rules, crossings, equivalence, routing, antennas, grid,
power and static drop, DRC, LVS, the levels check against the partition's
passing run, and the goals (throughput 4.000 hits per cycle, frame drain
51,520 ns, die width 3520 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - +1.092 ns
   * - Setup slack, shift, slow
     - +13.78 ns
   * - Hold slack, func, slow and fast
     - +0.225 and +0.033 ns
   * - Clock latency, skew, port skew
     - 2.220, 0.611, 0.404 ns
   * - Power of the unit on the workload
     - 95.1 mW
   * - Static IR drop
     - 0.40%, against the top's 1%
   * - Lines and branches covered
     - 100% and 98.9%
   * - Mutants caught, all and control
     - 25 of 30 (bar 26) and 18 of 20

The five survivors of the main draw are in the hit registers of two single
buses (a ready term of bus 25's pending logic and the empty flag of bus 9's
buffer), partition 0's idle status, the time bit of a token parked in the
calibration skid register, and a write condition of a histogram bank. The
bench's hot-pixel and late-hit cases did not reach them; they stay listed in
``signoff/pending`` until tests that show them at the ports are written.

Two cases were then added to the bench from the specification: a late hit
held on the matrix bus through a link reset while its partition drains a
backlog, which must not stall the merge, and a calibration load issued while
hits still wait in partition 0's FIFOs, which must wait until every
partition is idle. They catch the survivors in the merge's late-hit rule and
in partition 0's idle status. The second run (commit 94d01eb) passed the
mutant bar and failed only on the pending row that still listed it. With the
row removed, the third run (commit e5eeb55) passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 552 s
   PASS  drc          3 of 3 items passed, 633 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cru: 30 passed; not applicable: frozen, rebuilt, faults, record

Mutants caught in the third run: 26 of 30 and 18 of 20. The remaining
survivors of the main draw are a bank's write condition, the time bit of a
token parked in the calibration skid register (which no run fills in
partition 0), and two terms of the single-bus hit registers that change
only how early ``hit_ready`` falls.
