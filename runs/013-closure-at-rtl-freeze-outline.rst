Closure on the outline of RTL freeze
====================================

``make signoff`` from a clean checkout of commit 0bcb23b, with an empty build
folder, gave SIGNOFF PASS for ``cru_partition`` (29 checks) and ``cru`` (30
checks), with the outline goals of the limits in both runs. The project's own
checks ran after them in the same make call. Every one of them passed except
two, which did not run to a verdict (see below), so the make call failed.
The release run that followed (run record 014) repeated all of it on the
same layout and passed.

.. code-block:: text

   SIGNOFF PASS cru_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cru: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: failed: antenna-top decks-extra-top

The layouts were first built in the same folder by a ``make release`` call
that stopped at once, because a release run compares its figures with
``runs/signoff.csv`` and cannot write it. That call built both layouts from
the empty folder and ran no sign-off check. ``make signoff`` then went on from
those layouts, whose content stamps matched, and wrote the record with
``--record``. The release target now leaves ``--record`` out.

What changed since run 012
--------------------------

* Limits. The outline is a goal of both levels: the partition's die width
  (850.0 to 850.2 um) and area, and the top's die area. The run meets them at
  850.08 x 1912.68 um and 3520 x 2211.30 um.
* Clock layers at the top. The compliance report (below) found four clock
  nets without the double-spacing rule and 6.44 um of Metal3 on
  ``clk_core_partition_1_net`` at (1662.62, 116.66). These are the nets from
  the buffer under each partition to its clock pin. The flow counted any
  block input on a clock net as a leaf, as the memories' clock pins are. A
  partition's clock pin is on Metal4 and leads into the partition's own tree,
  so these nets are trunks. Only a block pin below Metal4 now makes a leaf,
  in the flow and in both checks. The top has 643 trunks, none without the
  rule.
* Partition ties. Four ``sg13g2_tielo`` cells drove nothing. Synthesis had
  buffered the tied scan outputs, the stitch took ``scan_out`` off the
  buffer, and the repair later removed the buffer and left its tie. The
  stitch now removes the old drivers back to the tie, as the top's does.
* Pin diodes. 56 diodes sat on tied partition inputs that the tie repair had
  moved to ties of their own, so the diodes and their old ties drove nothing.
  Tied inputs get no diode now: 1,344 pin diodes remain.
* Hold of the top's scan inputs. After these changes sign-off found
  ``scan_in[18]`` to ``u_frame_control.frame_number[1]`` 0.020 ns short of
  hold at the fast corner. Sign-off counts the core port budgets from the
  mean arrival at the port registers (0.899 ns at fast, mostly the hit
  registers of the top strip), while the chain head in the bottom strip
  clocks at 1.099 ns. The flow's own mode now holds the core scan inputs to
  a reference 0.2 ns earlier, and the path passes with the others.
* Testbench. The throughput figure is counted over a window at whose ends
  the buffers hold the same number of hits (review R21), and prints five
  decimals. The idle behaviour of every clock-gate enable and SRAM chip
  enable is specified and checked by ``make enables-*`` on the RTL and the
  final netlists.
* New own checks in ``make signoff``: the enable check, the compliance
  report of both levels, the antenna check of the merged top, the partition's
  DRC with the extra rules, the top's DRC with the extra rules (in the
  background) and ``make handoff``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Partition setup, slow / hold slow, fast
     - +0.478 / +0.263, +0.088 ns
     - +0.384 / +0.270, +0.069 ns
   * - Top setup, slow / hold slow, fast
     - +1.312 / +0.199, +0.038 ns
     - +1.448 / +0.253, +0.057 ns
   * - Flat setup / hold fast
     - +0.810 / +0.038 ns
     - +0.686 / +0.057 ns
   * - Shift setup, partition / top
     - +24.4 / +13.8 ns
     - +24.3 / +13.52 ns
   * - Partition utilization
     - 48.0%
     - 48.3% (376,786 um2)
   * - Placed cells, partition / top / unit
     - 20,028 / 23,375 / 103,487
     - 19,920 / 22,856 / 102,536
   * - Static drop, partition / top
     - 0.46% / 0.29%
     - 0.49% / 0.74%
   * - Power on the workload, partition / unit
     - 20.7 / 95.2 mW
     - 21.1 / 97.0 mW
   * - Throughput
     - 4.000
     - 4.00000 hits per cycle
   * - Frame drain
     - 51,520 ns
     - 51,512 ns
   * - Mutants caught, partition / top
     - 27 of 30, 19 of 20 / 26 of 30, 18 of 20
     - 28 of 30, 20 of 20 / 28 of 30, 20 of 20
   * - Coverage, lines / branches
     - 100% / 99.5%, 98.9%
     - 100% / 99.5%, 98.9%

The shift setup figure is the least slack of sign-off's setup report in the
shift mode at the slow corner, recovery at the reset pins included. For the
top it is the recovery of ``rst_core_n`` at the reset pin of
``g_bus[31].g_single.u_hit_register.hit_ready`` (+13.52 ns, +16.05 ns
typical, +17.46 ns fast), read again by ``signoff run signoff/cru.toml --only
slack`` on the layout rebuilt from commit cb73de9, which repeats run 013's
setup and hold figures to the picosecond. This table first gave +14.8 ns,
which is the slack of the setup item alone (``setup/shift/slow_1p08V_125C``,
+14.842 ns, data pins only). The partition's least slack in the shift mode
is the setup item itself (+24.34 ns, against +24.71 ns of recovery). Run
012's figures were read the same way as the first +14.8 ns and were not
read again.

The top's drop rose with the power of the new workload window, which keeps
six buses of each partition at full rate. It stays within the top's 1%
share.

Survivors
---------

Four mutants survive sign-off's mutant check at each level.

* Partition 3 (``u_calibration.read`` stuck at 1 in the calibration memory
  enable) and partition 10 (a clock gate's test enable inverted, the read-data
  gate of bank 1 held open) change only power. Sign-off's rule keeps the
  bench at the ports, so the check of the enables is the project's own
  ``make enables-*``, which probes the kit's gate cells and SRAM macros by
  their cell names on the RTL and the netlists. It fails on both mutants,
  applied by hand to a copy of the RTL (``4 enables high that must be low``,
  and a test enable high from the first cycle), and on a netlist copy with
  ``A_MEN`` tied high (``tests/cases/tie_memory_enable.tcl``). They stay
  listed as survivors of sign-off's check.
* Top 1 (``access_valid`` stuck at 1 in a bank's ``hit_write``) cannot be told
  apart at any port or specified signal. ``hit_write`` takes effect only with
  ``increment_valid``, which is the previous cycle's ``access_valid``, so in
  every cycle where the two differ the word that they select reaches no
  register, no memory write and no gate enable.
* Top 26 (bus 9's ``buffer_empty`` stuck) only feeds the quiet counter of
  calibration loads, which needs three qualifying cycles in a row. While
  partition 1 is idle a hit stays in bus 9's buffer with the port register
  empty for at most one cycle, because the partition's ready is high and it
  takes the hit in the next cycle, which clears the counter again. The
  mutant can raise the count to 1 for one cycle and never to 3, so no load
  moves.

Both top survivors stay listed as known survivors.

Own checks
----------

.. code-block:: text

   layout: ok   clock-layers: 643 trunk nets of 1631 clock nets, 101170 um on Metal4 and Metal5, 0.0 um elsewhere on 0 nets
   layout: ok   reserved-tracks: 77005 Metal4 shapes, 0 within 0.310 um of a reserved track outside the macros
   scan: PASS   (every chain of both levels)
   xcheck: PASS (both levels)
   idle check: 64 cycles, 582 clock gates and 36 memory ports probed   (RTL, partition and top netlists)
   flat: func setup slow all 0.686 ns, func hold fast all 0.057 ns
   compliance: PASS cru_partition.def   (utilization 48.3%, padding 0.480 um, clock spacing 0.430 um, 0 shapes in 443 tracks)
   compliance: PASS cru.def             (channels 29.28 um, padding 0.480 um, clock spacing 0.420 um, 0 shapes in 1833 tracks)
   PASS  drc          3 of 3 items passed, 821 s     (partition, extra rules)
   readback: PASS cru_partition
   readback: PASS cru
   manifest: cru, 13 files, sign-off PASS

Antenna across the partition edge
---------------------------------

The check ran on the merged GDS and measured all 4,868,584 gates, but the
KLayout's DRC engine wrote its report beside the layout, because the
script gave it a relative output path, so the check failed with ``antenna:
FAIL cannot run: the deck wrote no antenna.lyrdb``. The script now makes the
path absolute (commit 82fdce5), and the release run's check of the same
layout gives the worst ratio (run record 014).

The fault case ran on the layout of run 012 and failed as it must:

.. code-block:: text

   antenna: worst ratio 4.7850 of the limit: Ant.b to Metal4 957.0 against 200, ... in u_partition_0/hold8542 (sg13g2_dlygate4sd1_1)
   antenna: markers Ant.b_Metal4 in u_partition_0: 6
   antenna: FAIL 6 markers

That copy has the 322 pin diodes of ``u_partition_0`` removed and a Metal4
strip of 100 um2 drawn at four of its inputs. The diodes alone removed, on
``u_partition_1``, gave no marker (2,759 gates at half the limit or more,
against 2,755), because the top's wires leave a Metal4 pin after about 2 um
and climb to Metal5, and the partition's own Metal4 and lower wiring is far
below the limit. The explanation of run record 008, that the pin diodes keep
the merged layout clean, therefore does not hold on this layout. The
diodes stay, as cheap protection for any wire the chip adds. An empty layout
and a missing kit both stop the check with ``antenna: FAIL cannot run``.

Top DRC with the kit's extra rules
----------------------------------

The decks of the top with the extra rules were run once on the GDS of run
012 (``signoff/cru_extra_rules.toml``, ``--only drc``, own output folder).
They passed in 4,663 s with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4663 s
           note: black boxes, not checked inside: cru_partition (passed in build/signoff/cru_partition/report.json)
           note: density was not checked

In this run the same decks started on the new GDS beside the top's whole
run. Two of their deck processes were stopped by hand at 20:54, mistaken for
processes left over from the earlier call, so the step ended without a
verdict. The
release run's DRC with the extra rules on the same layout stands for it
(run record 014).

Not run or not checked
----------------------

* The fault cases of the antenna check (``make test-antenna-check``), the
  compliance report (``make test-compliance-report``) and the hand-off
  read-back (``make test-handoff-check``) ran on the layout of run 012, not on
  this one. Each failed on its bad input as it must.
* The scan description was not read by a test-generation tool.
* Density rules were not checked, as in every run.
