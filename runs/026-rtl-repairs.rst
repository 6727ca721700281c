RTL repairs and throughput during a readout
===========================================

Four faults of the RTL frozen at commit 008b042 are mended, each with a test
that fails on the old RTL, and both levels are laid out again from the new
RTL. The throughput figure now also covers one update per hit while a frame
is read out, where the design gives 3.82975 hits per cycle.

Faults and mends
----------------

- Lateness after a ``frame_time`` wrap. ``cru_merge`` kept the stamp of the
  last hit released in order, and each input FIFO that of the last hit taken
  from its bus, and compared 12-bit stamps with them modulo 4096. About
  4096 - W cycles after the last release an on-time hit looked older than
  the stored stamp and was counted late, and ``port_late`` and
  ``port_behind`` took such a hit out of the merge. The merge now forgets
  its stamp when its age on ``merge_time`` reaches 4094 (no new flop), and
  each FIFO forgets its taken stamp in the cycle in which ``frame_time``
  comes back to it (one flop, ``taken_passed``, set when ``frame_time``
  passes zero). Ages up to 4095 therefore still compare exactly, for any
  gap.
- Frame of a stale hit. ``release_frame`` was ``frame ^ reach``, from the
  released time, which the idle merge's time markers move past the close a
  few cycles after it. A hit stamped before the close and released after
  that, not late, took the next frame. The merge keeps the last close time
  (``close_known``, forgotten at age 4094) and gives a hit that is not late
  and is stamped before it the closed frame.
- Reset views. ``core_port_rst_n`` and ``link_port_rst_n`` asserted at once
  and cleared both sides of both asynchronous FIFOs in mid-cycle under the
  readout sequencer, the configuration unit and the framer, which keep their
  clocks when the other domain alone is reset. Every view now samples the
  pin's level on its own clock (two stages, three for the readout FIFO's
  write side), so that it asserts just after an edge. The specification's
  Resets section derives the stages: a running reader's side must be in
  reset by the second edge of its clock after the other side clears its
  pointer. Only ``hit_ready``, ``command_ready`` and ``readout_valid`` keep
  views that assert at once.
- Calibration write at a core reset. ``load_write`` in ``cru_calibration``
  was cleared at once and drives the single-port macro's enable, write
  enable and address mux. The core view now asserts just after a
  ``clk_core`` edge, so the macro's controls change only where the timing
  of the memory pins is checked.

The merge mends add 11 flops and 62 other cells to each partition in
synthesis (14,759 to 14,832 cells). The ports of ``cru_partition`` and
``cru`` are unchanged.

Tests
-----

Each test was run on the old RTL (commit 51d0056) and on the new one.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Old RTL
     - New RTL
   * - Lateness after a wrap
     - ``+test=stamps`` (testbench), ``make merge-stamps``
     - ``frame 0 trailer: late count 6, expected 0 to 0``; 36 failing runs
       of ``merge-stamps``, first ``W 3 gap 4092: late 1, expected 0``
     - pass
   * - Frame of a stale hit
     - ``+test=stamps``, ``make merge-stamps``
     - ``frame 2 word 857 pixel (5,7) bin 0: count 1, expected 0``
     - pass
   * - Reset views
     - ``make reset-phase`` cases (a), (b), (c)
     - ``unknown in cru_readout_sequencer``, ``unknown in cru_config``,
       ``unknown in cru_link_framer``, and the readout hangs after the link
       reset
     - pass, seeds 1 to 8
   * - Calibration write
     - ``make reset-phase`` case (d)
     - ``unknown in calibration macro 0 at a clk_core edge: enable x write x``
     - pass

``make reset-phase`` runs the RTL in four states. The pin under test is
unknown for 1 ns either side of an edge of the logic that is checked, the
first stage of every synchronizer resolves an unknown to a random 0 or 1,
and a flop whose asynchronous clear is unknown becomes unknown where it
differs from its reset value, as the kit's flop models do. Plain four-state
simulation of the RTL treats an unknown clear as released and passed the old
RTL.

Throughput
----------

The workload run now takes a second window of 4,000 cycles inside the
readout of a frame (501 to 4,501 cycles after its close), with single-pixel
clusters on even rows at W = 4 and ``THRESHOLD0`` = 0, so that each
partition updates one bank in every cycle. ``FIGURE hits_per_cycle`` is the
lower of the two windows.

.. code-block:: text

   rate window of 24000 cycles, 2 x 2 photons: 96000 hits taken at the ports, 4.00000 hits per cycle
   rate window of 4000 cycles, single even-row hits during the readout of frame 1, from 501 cycles after its close: 15319 hits taken at the ports, 3.82975 hits per cycle
   FIGURE hits_per_cycle 3.82975

Each pixel read takes a port cycle of its bank from the updates, one in 23.5
cycles at the link's pace, so 4 x (1 - 8.5 / 200) = 3.830 is the most that
the bank structure allows there. Seeds 2 to 4 gave 3.83000, 3.82950 and
3.82975. The miss stands in the pending list under
``cru:goals:bench_hits_per_cycle``.

Layout
------

Two flow faults showed on the new RTL and are mended.

- The floorplan holds the cells on a partition's own bottom-edge nets under
  its pin field. Synthesis gave ``u_partition_3`` a buffered branch of
  ``test_mode`` of its own, and the rule took the clock gates of two hit
  registers, whose flops sit in the top strip, into the bottom strip. Their
  flops came 0.9 ns late and the top failed its port skew (0.888 of 0.5 ns,
  27 of 915 port registers). A clock gate now joins that group only through
  the registers that it clocks. The top's port skew then passed.
- After global placement one merge flop of the partition still lay over the
  top-left memory (257.6, 1596.7 um), 135.2 um from a spare group, and the
  early reach check stopped the flow. Cells over a macro have no place yet,
  so the early check leaves them to the check of the final layout, which
  measures every cell.

The partition's area rose from 377,651 to 382,544 um2 (48.41% to 49.04%).
Synthesis accounts for about 1,100 um2 of it. Global placement's timing
buffers grew from 2,539 cells (19,247 um2, release 1.2, run record 024) to
2,770 (21,181 um2), and the sizing recovery gave back 744 um2 where it gave
1,317 before. The cells at each stage come from the first part of
``make area-breakdown`` on the working build of the same layout. The utilization row of the pending
list carries the new figure.

Whole run
---------

``make signoff`` (with ``--record``) from a clean checkout of commit edde34d
with an empty build folder, 23:12 to 01:38. The partition's final DEF gives
the same slack as the working build's (+0.2587 ns), so the run repeats
exactly.

- ``cru_partition``: SIGNOFF PASS, 29 checks, the bench with its 12 runs,
  gate-level simulation, mutants (the same two survivors as in run record
  013) and coverage among them.
- ``cru``: SIGNOFF OPEN, 29 checks passed and the goals open on
  ``bench_hits_per_cycle``, as the pending row says. The top's port skew
  passed with the clock gates back in the top strip.
- DRC with the kit's extra rules: partition 1,238 s, top 6,421 s, both
  clean.
- Own steps: all passed but ``check-layout-partition``, which fails on the
  utilization, as the pending row says. Among them ``reset-phase`` and
  ``merge-stamps`` (new), the four-state reset runs, scan shift, enables,
  flat timing, the compliance report, the grounded timing at three levels,
  the antenna check of the merged top (0.9993 of the limit at worst, 0
  markers) and the hand-off.

.. code-block:: text

   SIGNOFF PASS cru_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fail bench_hits_per_cycle: 3.8298 (at least 4) [open: ...]
   SIGNOFF OPEN cru (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   layout: FAIL utilization: 49.0% (20136 cells, 382544 um2 over 780042 um2 free of macros and 20 um halos), 49.04% against at most 48.0% and at least 46.0%
   grounded: cru_partition func setup slow 0.017 ns u_hit_path.g_bus[0].u_fifo.count[2]$_DFF_PN0_/Q -> status_idle
   reset-phase: PASS
   merge_stamps: PASS

Figures against run record 025 (the area recovery on the old RTL). Slack in
ns, grounded copies in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 025
     - This run
   * - Partition utilization, cell area
     - 48.41%, 377,651 um2
     - 49.04%, 382,544 um2
   * - Partition cells (synthesized)
     - 19,884 (14,754)
     - 20,136 (14,827)
   * - Partition setup slow
     - +0.496 (+0.309)
     - +0.259 (+0.017)
   * - Partition hold slow / fast
     - +0.292 / +0.074 (+0.303 / +0.075)
     - +0.260 / +0.065 (+0.163 / +0.057)
   * - Partition worst slew and load slack, grounded, slow
     - 0.258 ns, 21.6 fF
     - 0.266 ns, 6.3 fF (a memory output, 57.7 of 64 fF)
   * - Top setup slow
     - +1.909 (+1.809)
     - +1.035 (+0.823)
   * - Top hold slow / fast
     - +0.224 / +0.030 (+0.208 / +0.023)
     - +0.281 / +0.061 (+0.256 / +0.060)
   * - Flat setup slow, hold fast
     - +0.575 / +0.026 (+0.390 / +0.023)
     - +0.341 / +0.061 (+0.128 / +0.057)
   * - Top cells (synthesized), placed
     - 14,918, 24,869
     - 14,964, 25,060
   * - Power on the workload, partition and unit
     - 21.57 mW, 99.52 mW
     - 23.01 mW, 105.46 mW (the workload now holds the second window)
   * - Throughput figure
     - 4.00000
     - 3.82975

The partition's worst path on sign-off's parasitics runs from ``hit_data``
through the select of the merge to ``older[9]`` (+0.259 ns); the stored-stamp
compares that the mend added sit on it. The grounded copy's worst path is a
partition output, ``status_idle`` (+0.017 ns).

Not run or not checked: ``make edge-coupling`` and
``scripts/measure_density.py`` were not run on these layouts (the DRC's
density rules passed at both levels). The merge's released time and a close
time that is still pending are compared modulo 4096 as before; that rests on
the merge never standing still for 4096 cycles, by reasoning only.
