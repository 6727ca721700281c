Outline of RTL freeze and make signoff from a clean checkout
============================================================

The partition was laid out at the outline derived at RTL freeze, 850.08 x
1912.68 um (506 rows), which makes the die 3520 x 2211.30 um. ``make signoff``
was then run from a fresh clone with an empty build folder, which rebuilds
both levels from their sources to GDS, runs the whole sign-off of the
partition and of the top, and then the project's own checks. Each whole run
took about 22 minutes, the layouts about three.

First run (commit af1e553)
--------------------------

An earlier attempt had shown that the top's sign-off step named the
partition's step as a prerequisite and ran it again, and the flat timing did
the same with the top's. The steps now name the reports that they read.

The partition passed. The top failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 466 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_link_n
   SIGNOFF FAIL cru (not signed off): 29 passed; failed: electrical

The port buffer of ``rst_link_n`` was present after placement. The setup
repair after detailed placement rebuilt that net for the recovery path of the
link reset synchronizer, put a new buffer on the port and hung
``u_link_reset.stage2`` straight on the port as well. The nets between the
ports and their buffers are now marked do-not-touch once the buffers are in
place (``flow/top/port_buffers.tcl``, 1005 nets, the two clock ports left to
the clock tree).

The new layout then failed the project's trunk spacing check at 10 shapes on
three trunks, two near the clock root at the bottom centre and one in the top
strip, each 0.335 um from a supply via stack against 0.42 um. The trunk
repair ran its three rounds, but each round removed its keep-outs before the
next, so a trunk routed again beside one stack landed beside the next one.
The repair now keeps the keep-outs of every round for the rounds after it, runs
up to six rounds and ends with a pass that counts what is left
(``flow/top/post_drt.tcl``). It converged in the second round:

.. code-block:: text

   clock repair: 34 trunks to route again, 37 keep-outs
   clock repair: 2 trunks to route again, 2 keep-outs
   clock repair: 0 trunks to route again, 0 keep-outs
   clock repair: 39 keep-outs removed, 0 trunks left

The partition takes the same script with neither setting and its layout came
out identical.

Second run (commit 0172b4a)
---------------------------

This run carried both fixes and the testbench cases of review findings R15,
R16, R17 and R19. Every step passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1311 s
   SIGNOFF PASS cru_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cru: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: every step passed

.. code-block:: text

   layout: ok   utilization: 48.0% (20028 cells, 374583 um2 over 780042 um2 free of macros and 20 um halos), target 48 +- 2
   layout: ok   clock-spacing: 6626 trunk shapes on Metal4 and Metal5, 0 closer than twice the spacing to another net
   flat: func setup slow all 0.810 ns
   flat: func hold fast all 0.038 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 010, 011)
     - After
   * - Partition outline
     - 850.08 x 1890.00 um
     - 850.08 x 1912.68 um
   * - Partition utilization
     - 49.2%
     - 48.0%
   * - Partition setup at slow, hold at fast
     - +0.429, +0.070 ns
     - +0.478, +0.088 ns
   * - Top setup at slow, hold at slow and fast
     - +1.092, +0.225, +0.033 ns
     - +1.312, +0.199, +0.038 ns
   * - Flat setup at slow, hold at fast
     - +0.565, +0.037 ns
     - +0.810, +0.038 ns
   * - Scan shift setup, partition and top
     - +24.4, +13.8 ns
     - +24.4, +13.8 ns
   * - Static IR drop, partition and top
     - 0.44%, 0.40%
     - 0.46%, 0.29%
   * - Power, partition and unit
     - 20.7, 95.1 mW
     - 20.7, 95.2 mW
   * - Top trunk spacing
     - 2 shapes too close
     - none
   * - Placed cells, partition and top
     - 19,685 and 22,959
     - 20,028 and 23,375

The mutant figures of this run are 27 of 30 and 19 of 20 at the partition,
26 of 30 and 18 of 20 at the top. The tests for six more survivors were added
after it (commit db6f5bb) and merged with the review cases (commit 7ba70b9).
CI on that commit, which runs the bench, coverage and mutant checks at both
levels, gave 28 of 30 and 20 of 20 at both levels. No whole sign-off run has
been made with the merged bench; the layouts and the RTL are those of the
second run.
The four survivors left change no port in functional mode: an always
open read-data clock gate and an always enabled calibration memory, whose
extra reads are never latched, a bank write condition that only differs in
cycles that load nothing, and the empty flag of bus 9's buffer, which only
feeds the idle condition of calibration loads and never differs while the
partitions are idle.
