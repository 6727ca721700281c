Release 1.0
===========

``make release`` from a clean checkout of commit b3facd0, with an empty build
folder, rebuilt both levels to GDS and ran sign-off with the release bars
(``--release``), comparing every recorded figure with ``runs/signoff.csv`` of
run 013. Both levels gave SIGNOFF PASS. The DRC of both levels with the kit's
extra rules, the project's own checks and the hand-off followed in the same
make call.

.. code-block:: text

   SIGNOFF PASS cru_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cru: 31 passed; not applicable: frozen, rebuilt, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   signoff: decks-extra-top exit 0
   signoff: every step passed

The checkout was moved to commit 82fdce5 while the top's whole run went on,
before any later step ran. That commit changes only the antenna check's
output path (run record 013). The layouts, netlists and sign-off inputs of
the two commits are the same, and the DEF of both levels is byte for byte
the one of run 013.

Figures
-------

The figures of both levels are those of run 013, which the record check held
within its bounds: setup +0.384 ns at the partition and +1.448 ns at the top,
hold at the fast corner +0.069 ns and +0.057 ns, 19,920 and 22,856 placed
cells, 48.3% partition utilization, a static drop of 0.49% and 0.74%, 97.0 mW
for the unit on the workload, 4.00000 hits per cycle and a frame drain of
51,512 ns.

DRC with the kit's extra rules
------------------------------

Both levels ran the kit's decks again with the extra rules on the release
GDS, each under its own output folder, and passed with no marker:

.. code-block:: text

   cru_partition (signoff/cru_partition.toml --only drc):
   PASS  drc          3 of 3 items passed, 874 s
   cru (signoff/cru_extra_rules.toml --only drc):
   PASS  drc          3 of 3 items passed, 5152 s
           note: black boxes, not checked inside: cru_partition (passed in .../signoff/cru_partition/report.json)
           note: density was not checked

The top's run took 86 minutes. Together
with the run on the GDS of run 012 (run record 013, 4,663 s, no marker), this
is the record that the top's routine configuration cites for leaving the
extra rules out.

Own checks and hand-off
-----------------------

Every step passed:

.. code-block:: text

   layout: ok   (utilization, padding, clock layers, clock spacing, reserved tracks; both levels)
   scan: PASS   (4 partition chains, 20 top chains)
   xcheck: PASS (both levels)
   idle check: 64 cycles, 582 clock gates and 36 memory ports probed   (RTL, partition and top netlists)
   flat: func setup slow all 0.686 ns, func hold fast all 0.057 ns
   antenna: worst ratio 0.9994 of the limit: Ant.b to Metal5 199.9 against 200, gate of 0.072 um2 at (200.52, 2182.10) in input6235 (sg13g2_buf_1)
   antenna: - net hit_data[79] at pin A, port hit_data[79]
   antenna: 0 markers, 0 gates at or above their limit
   compliance: PASS cru_partition.def
   compliance: PASS cru.def
   readback: PASS cru_partition
   readback: PASS cru
   manifest: cru, 13 files, sign-off PASS

The antenna check measured all 4,868,584 gates of the merged top, the
partitions' and the memories' included. 2,399 gates are at half their limit
or more. The worst are the top's input buffers of the hit buses, whose nets
reach no diffusion and stop just under the router's own limit of 200. The
worst gates inside the partitions are at 99.9% of the limit under the
stricter diode rule, which the kit's rule counts as protected.

Compliance
----------

``make handoff`` wrote the compliance report into both folders. Its figures:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``cru_partition``
     - ``cru``
   * - Utilization
     - 48.3% (376,786 um2 over 780,042 um2 free of macros and 20 um halos)
     - 44.0%, no target
   * - Channels between partitions
     -
     - 29.28 um each (limit 30 um)
   * - Padding, cells that need it
     - 7,419 (scan cells, cells of five or more signal pins; no 4-input mux
       placed, and the kit has no full adder)
     - 9,991
   * - Padding, smallest free space beside one
     - 0.480 um on each side (one site)
     - 0.480 um on each side
   * - Clock nets above the leaf level
     - 282, wire 27,176 um on Metal4 and 29,934 um on Metal5, 1,623 um on
       Metal2 and Metal3 within 3 um of a pin
     - 643, wire 24,782 um on Metal4 and 76,388 um on Metal5, 2,829 um on
       Metal2 and Metal3 within 3 um of a pin
   * - Clock shapes below Metal4 away from pins
     - 0
     - 0
   * - Smallest clock spacing to another net away from pins
     - 0.430 um (twice the rule: 0.420 um)
     - 0.420 um (0.420 um)
   * - Reserved Metal4 tracks, pitch and offset
     - 443, 1.92 um from x = 0.96 um
     - 1,833, 1.92 um from x = 0.96 um
   * - Area exempt under the SRAMs
     - 5 footprints, 682,320 um2
     - 20 footprints, 2,729,282 um2
   * - Shapes in the reserved tracks
     - 0
     - 0 (1,740 shapes of the top over the partitions checked as well)

Not run or not checked
----------------------

* Density rules were not checked, as in every run.
* The fault cases of the antenna check, the compliance report and the
  hand-off read-back ran on the layout of run 012, not on this one.
* The scan description was not read by a test-generation tool, and the
  hand-off views were read back by the layout tool only.
* Current density in the grid, dynamic drop and test-pattern generation are
  not part of the sign-off (integration notes, Not checked).
