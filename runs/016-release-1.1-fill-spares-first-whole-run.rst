Release 1.1: fill, spares and shared ties, first whole run
==========================================================

This record covers the work of release 1.1 up to its first whole sign-off
run: fill at both levels, spare cells and shared tie cells, the top's port
diodes and ``clk_link`` tree (run record 015), the fixes that the review of
the implementation asked for (design review R28 to R36), and the three
attempts at the kit's Metal4 density. The locked limits of both levels now
run the kit's density rules.

Whole run
---------

``make signoff`` ran in a fresh clone of commit fb37ef7, with ``--record``.
Its build folder was seeded with the layouts that the same commit had built,
so the run went straight to sign-off. The partition gave SIGNOFF OPEN, with
only the Metal4 density rules failing, both on the pending list:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 1503 s
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (425.04, 956.34) in cru_partition
           fail rule/M4Fil.h: 4 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   SIGNOFF OPEN cru_partition (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.8018e+05 ... power_mw=21.663 ... setup_slack_ns=0.49073 hold_slack_ns=0.066509

The top gave SIGNOFF FAIL on two checks that follow from the partition's
open run, and passed the other 27:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 824 s
           error inside/cru_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   ERROR drc          2 of 3 items passed, 4254 s
           error run: klayout exited with -9: ... Memory Usage (9336648K) : Executing rule AFil.c
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL cru (not signed off): 27 passed; failed: drc, lvs; open: levels
   figures: ... cell_area_um2=5.7683e+05 ... power_mw=100.74 ... setup_slack_ns=0.89853 hold_slack_ns=0.000927

With the partition's run OPEN, nothing signs the partition's GDS clean, so
the top's LVS cannot take it as a black box, and the top's DRC checks inside
the four partitions. That DRC ran beside the top's DRC with the extra rules,
which ``make signoff`` started in the background when the partition's run
ended, and the two ran the machine out of memory. The extra-rules DRC of the
top was then stopped by hand. ``make signoff`` now starts it after the top's
whole run. An earlier ``--only drc`` run of the filled top, alone on the
machine, had finished in 2,298 s with the Metal4 density rules and 2,048
off-grid Metal1 pin markers inside the kit's memory cell
``RM_IHPSG13_1P_BLDRV`` at y = 1607.1 um, which the partition's own run
treats as the kit's black box. Both stand in the pending list, the second
with the reason 'tool:'. The top's hold slack of +0.001 ns (a scan path from
a synchronizer's first stage) rose to +0.051 ns on commit a58e659.

The records of this run were not committed: the release compares with the
routine run of the commit that it releases.

Own checks of the same run
--------------------------

.. code-block:: text

   cru_partition, DRC with the extra rules:  OPEN drc 3 of 5 items passed, 1015 s (M4.j and M4Fil.h only)
   layout: FAIL clock-spacing: 4214 trunk shapes on Metal4 and Metal5, 6 closer than twice the spacing to another net   (partition)
   layout: FAIL clock-layers: 686 trunk nets of 1733 clock nets, ... 5.0 um elsewhere on 1 nets                         (top)
   scan: PASS (both levels)
   xcheck: PASS (both levels)
   idle check: 64 cycles, 582 clock gates and 36 memory ports probed (RTL, partition and top netlists, BENCH PASS)
   flat: func setup slow all 0.688 ns, func hold fast all 0.001 ns, shift setup slow across 12.486 ns

The partition's six trunk shapes were 0.22 um from leaf nets on Metal5,
which the router had left at the normal spacing. The clock repair after
routing now reroutes trunks that pass signal wires too closely, and on
commit a58e659 both levels' layout checks pass (0 shapes too close, 0 um of
trunk off Metal4 and Metal5). The run's later steps gave:

.. code-block:: text

   antenna: worst ratio 0.9937 of the limit: Ant.b to Metal4 198.7 against 200 ... in u_config.g_partition\[2\].port_data\[7\]$_DFF_P_
   antenna: 0 markers, 0 gates at or above their limit
   compliance: clock-spacing    FAIL   0.330 um (limit 0.420 um)                 (partition)
   compliance: clock-layers     FAIL   5 shapes below Metal4 away from pins      (top)
   readback: PASS cru_partition
   readback: PASS cru
   signoff: failed: signoff-top check-layout-partition check-layout-top compliance-partition compliance-top decks-extra-top

The worst antenna ratio is now inside the block, at a flop of the bottom
strip, and no input port's net is among the worst: every input has its
diode. The compliance failures are the two layout check failures above, and
both pass on commit a58e659 (clock spacing 0.425 um in the partition and
0.420 um at the top, no trunk shape off Metal4 and Metal5, fill 0.840 um
from the trunks). The hand-off views of both levels read back, with 802
open spare outputs listed at the top.

Fill
----

The fill script draws the metal fill into the database after routing and the
Activ and GatPoly fill into the GDS (specification, Fill). Density of the
final GDS of commit a58e659, global and in the least dense 800 um window,
against release 1.0 (``scripts/measure_density.py``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Activ
     - 31.67 / 30.62
     - 35.45 / 35.07
     - 30.82 / 28.54
     - 35.12 / 33.52
   * - GatPoly
     - 17.34
     - 17.81
     - 17.06
     - 17.57
   * - Metal1
     - 28.22 / 26.95
     - 44.37 / 43.21
     - 27.46 / 24.07
     - 44.98 / 43.24
   * - Metal2
     - 21.28 / 16.54
     - 36.49 / 30.14
     - 18.74 / 11.72
     - 36.09 / 26.46
   * - Metal3
     - 24.30 / 20.46
     - 37.96 / 31.21
     - 21.96 / 14.94
     - 37.11 / 27.68
   * - Metal4
     - 24.09 / 17.62
     - 24.16 / 17.51
     - 20.77 / 10.92
     - 20.94 / 10.85
   * - Metal5
     - 11.98 / 10.75
     - 42.05 / 37.13
     - 11.40 / 8.41
     - 41.09 / 34.45
   * - TopMetal1
     - 5.67
     - 48.77
     - 8.02
     - 44.12
   * - TopMetal2
     - 0.00
     - 32.69
     - 26.77
     - 57.82

Sign-off's extraction does not see fill: the partition's database with and
without its fill gives the same parasitics and the same slack. With every
fill shape turned into a grounded supply shape in a copy of each database
(``scripts/ground_fill.tcl``), the partition's clock nets above the leaf level
gain 18% of capacitance and all nets 8.9%; setup falls from +0.384 to
+0.295 ns and hold at the fast corner moves from +0.0688 to +0.0715 ns. At
the top the clock nets gain 6.2% and hold moves from +0.0401 to +0.0384 ns.
These were measured on the first filled layouts, before the spares and ties
were merged, and were not repeated.

The compliance report measures fill against the reserved tracks and the clock
trunks. Its first run found fill 0.42 um from 29 trunk nets in the partition
and 28 at the top, whose rule name the fill script read only from a net's
first line in the DEF, and 0.795 um from trunk via pads, which it did not
keep out. Both were fixed (commit a58e659), and both levels now read
0.840 um against 0.840 um, with no Metal4 fill near a reserved track.

Reserved lines (R24)
--------------------

On a copy of the filled top (before a58e659), ``make reserved-lines-top``
drew a 0.20 um Metal4 line on every reserved track, 1,833 tracks in 8,413
pieces cut at the 20 memories, and ran the kit's Metal4 and Metal4 fill
rules: no marker along any line. Lines drawn right up to the memories'
outlines, as the hand-off LEF's slots reach, gave 1,360 width and spacing
markers at their ends, where the memories' own Metal4 supply stripes begin;
held back by 0.21 um they gave none. The integration notes now say so. The
kit's full deck on the copy with lines to the outlines took 3,273 s and found
the same 1,360 markers, the Metal4 density rules and 512 off-grid markers
inside the kit's memory cell, which the top's sign-off treats as a black
box.

Metal4 density
--------------

Three attempts:

1. Metal4 fill between the keep-outs of the reserved tracks. Fill keeps
   0.52 um from each centre line, which leaves 0.88 um, under the kit's
   minimum fill width of 2.0 um. No Metal4 fill can be drawn outside the
   memories.
2. Metal4 fill over the memories, where the reserved tracks do not run:
   +7.4 points, 31.5% in the partition, still short, and floating metal over
   the kit's memory arrays. Not kept.
3. Drawn Metal4 supply straps, 1.24 um wide on the band centres between the
   reserved tracks (4 bands in 8 in the partition, 2 in 5 at the top),
   joined by Metal5 straps, in a build beside the flow. Metal4 reached
   38.25% / 37.72% in the partition and 35.73% / 33.34% at the top. The
   partition's global route overflowed by 10,196 (1,631 before), clock
   trunks jogged onto Metal3 at both levels, the top's Metal2 and Activ fell
   to 34.80% and 34.71%, and the top missed hold at the fast corner by
   0.014 ns. Not merged.

The best figures that keep every other target are those of the table above.
What limits them is the room that the reserved tracks leave: fill cannot fit
between their keep-outs, and drawn metal dense enough for 35% takes the
Metal4 routing that the clock trunks need. The rules stay on the pending
list.

After the whole run
-------------------

The review of the implementation (design review R28 to R36) moved the two
clock pins onto the middle track between reserved tracks, left the flop out
of the channels' spare groups (a channel flop needed clock and reset branches
of its own; its reset missed recovery by up to 2.3 ns), and kept the spare
delay cells at the top only. The layout checks then found three trunk shapes
0.22 um from a leaf net on Metal5 in the partition, so the clock repair after
routing now also reroutes trunks that pass signal wires too closely. On the
layout of commit a58e659 the layout checks and compliance reports of both
levels pass, and sign-off's slack check gives +0.403 / +0.067 ns (partition,
setup slow / hold fast) and +2.016 / +0.051 ns (top). Sign-off's clocks check
on the top gives the mean arrival at the 915 ``clk_core`` port registers, the
hit registers of the top strip, as 2.209 ns at the slow corner and 1.019 ns at
the fast one (2.075 and 0.961 ns in release 1.0), with 0.119 and 0.098 ns of
skew, and ``clk_link``'s 85 at 0.794 ns with 0.072 ns of skew. No whole run
has been made of that commit.

Not run or not met
------------------

- Metal4 density at both levels (pending).
- Partition utilization 48.7% (design review R29), within the layout check's
  48 +- 2 but above release 1.0's 48.3%.
- A whole sign-off run, the own checks and the hand-off of commit a58e659.
- The comparison of the base layers in a metal-only change (R26) waits for
  the first such change.
