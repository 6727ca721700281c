Flat timing across the hierarchy
================================

Sign-off times the top with the partitions' Liberty views, so it leaves out
the paths inside each partition and the real clock arrival at its registers.
``make flat-top`` (``scripts/flat_timing.tcl``) times the whole unit flat:
the top's and the partition's routed netlists as sign-off exported them, the
top's parasitics and the partition's, read four times with ``read_spef -path
u_partition_N``, and the top's own constraints with the clock tree built.
Both come from sign-off's own extraction at each corner (runs
``build/signoff/cru_timing`` and ``build/signoff/cru_partition_timing``).
Setup is checked at the slow corner and hold at the slow and fast corners,
one session a mode, and the check fails on any negative slack.

Each line names the worst path of all, of those inside one partition, and of
those that cross or pass a partition's edge:

.. code-block:: text

   flat: func setup slow all 0.565 ns u_partition_2/u_hit_path.u_calibration.load_data[15]$_DFF_P_/Q -> scan_out[8]
   flat: func setup slow inside 0.660 ns u_partition_2/u_hit_path.u_merge.frame$_DFFE_PN0P_/Q -> u_partition_2/u_hit_path.u_merge.held_time[11]$_DFF_P_/D
   flat: func hold slow all 0.177 ns g_bus[15].g_guard.u_hit_register.hit_ready$_DFF_PN0_/Q -> hit_ready[15]
   flat: func hold fast all 0.037 ns g_bus[15].g_guard.u_hit_register.hit_ready$_DFF_PN0_/Q -> hit_ready[15]
   flat: func hold fast inside 0.070 ns u_partition_1/u_histogram.g_bank[1].u_bank.read_readout$_DFF_P_/Q -> u_partition_1/u_histogram.g_bank[1].u_bank.access_readout$_DFF_P_/D
   flat: func hold fast across 0.093 ns g_bus[23].g_guard.u_hit_register.g_shared.g_consumer[0].copy[2]$_DFF_P_/Q -> u_partition_2/u_hit_path.g_bus[8].u_fifo.g_entry[1].stored[2]$_DFF_P_/D

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Top by views (sign-off)
     - Partition alone (sign-off)
   * - Setup, func, slow
     - +0.565 ns
     - +1.092 ns
     - +0.429 ns
   * - Setup, shift, slow
     - +12.52 ns
     - +13.78 ns
     -
   * - Hold, func, slow
     - +0.177 ns
     - +0.225 ns
     -
   * - Hold, func, fast
     - +0.037 ns
     - +0.033 ns
     - +0.070 ns
   * - Hold, shift, fast
     - +0.037 ns
     - +0.033 ns
     -
   * - TNS, every mode and corner
     - 0
     - 0
     - 0

Flat, the worst setup path runs from a register inside ``u_partition_2``
out of its scan port to the top's ``scan_out[8]``, which the top's own run
sees only through the view's clock-to-output arc. It is 0.53 ns worse than
the top's figure. Inside the partitions the worst setup path is 0.660 ns,
better than the partition's own +0.429 ns, which is a hit-bus input path
timed against the partition's 3.4 ns budget. In flat timing that path starts
at the top's hit register, which leaves more of the cycle. Hold inside the
partitions is the same figure as in the partition's own run (+0.070 ns at
the fast corner). The worst hold path of the unit is the ``hit_ready``
output, 4 ps better than with views, because the port budget now counts from
the mean arrival over the registers of both levels.

Notes
-----

* The derates and uncertainties are the top's constraints. The partitions'
  own port budgets play no part in flat timing.
* In shift, no path across a partition's edge was among the 2,000 worst hold
  endpoints at the slow corner, so that line reads ``none``.
* The typical corner was not timed flat.
