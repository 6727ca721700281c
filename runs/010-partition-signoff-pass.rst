Whole sign-off of the frozen partition
======================================

The whole sign-off of ``cru_partition`` was run three times on the frozen RTL
and its final layout (850.08 x 1890.00 um, 19,685 placed cells), each time
one run on its own, with ``-j 6`` or ``-j 8``. The layout and its GDS did not
change between the runs; the testbench did.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, bench
     - Verdict
     - What failed
   * - First
     - before the shared-bus order rule (commit 9ef68aa), first bench
     - FAIL
     - record only (no row in ``runs/signoff.csv`` yet)
   * - Second
     - frozen RTL (008b042), same bench
     - FAIL
     - mutants: 25 of 30 caught, against 26
   * - Third
     - frozen RTL, bench of commit 7daa49a
     - **PASS**
     - nothing

After the RTL change the draw of the second run left five survivors: the
calibration memory's read enable, a scan test enable of a clock gate, the
merge's new order compare, two bits of the odd-row bank's forwarding paths
(bin 2 bit 8 and bin 3 bit 9). No test
drove a count past 255 through that forwarding. The hot-pixel
bursts of the bench's cluster run (counts past 256 in bin 2 and past 512 in
bin 3, one update a cycle, both row parities) caught two more survivors, and
the third run passed with ``--record``:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 601 s
   PASS  drc          3 of 3 items passed, 881 s
   SIGNOFF PASS cru_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.429 / +2.195 / +3.130 ns
   * - Hold slack, func, fast / typical / slow
     - +0.070 / +0.182 / +0.329 ns
   * - Setup slack, shift, slow
     - +24.38 ns
   * - Clock latency, skew, slew
     - 1.694 ns, 0.182 ns, 89 ps
   * - Power on the workload (typical)
     - 20.7 mW, 9.3 mW of it in the memories
   * - Static IR drop
     - 0.44% (5.2 mV), against the partition's 1%
   * - Mutants caught, all and control
     - 27 of 30 and 19 of 20
   * - Throughput and frame drain (workload run)
     - 4.000 hits per cycle, 51,520 ns
   * - Lines and branches covered
     - 100% and 99.5%
   * - Router violations, DRC, LVS
     - 0, 0, clean

The figures of the memories rest on the kit's Liberty at three corners. The
power figure comes from a simulation without cell delays, so glitch power is
left out, and the IR drop assumes ideal supplies at the partition's TopMetal1
pins, where the top feeds it.
