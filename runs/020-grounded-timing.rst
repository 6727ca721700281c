Timing with the fill and the dummy Metal4 grounded
==================================================

Sign-off's extraction does not see the metal fill, which each database holds
as fill objects, and release 1.2 adds floating dummy Metal4 that only the GDS
holds. Neither reaches sign-off's slack, the flat timing or the hand-off
SPEF. ``make grounded-timing`` now extracts a copy of each level's final
layout with both drawn in as VSS shapes, the pessimistic case for floating
metal, and times it at the partition, at the top on the partition's views and
flat, in both modes. ``make signoff`` runs it before the hand-off, and the
hand-off SPEF files come from it, scaled by 1.12 and 0.88 at the slow and
fast corners as sign-off's are.

The run below used the release 1.1 databases and sign-off netlists (run
record 017), with the fill stage's new dummy files (13,642 pieces in the
partition, 37,272 at the top). The final DEFs are unchanged by the dummy.

.. code-block:: text

   grounded: cru_partition extraction metal4_dummy.txt 13642 shapes on VSS (Metal4 13642)
   grounded: cru_partition extraction 19690 nets of 19690 routed signal nets
   grounded: cru_partition func setup slow 0.203 ns hit_data[15] -> u_hit_path.u_merge.candidate_age[11]$_DFF_P_/D
   grounded: cru_partition func hold fast 0.067 ns hit_data[38] -> u_hit_path.g_bus[1].u_fifo.g_entry[2].stored[12]$_DFF_P_/D
   grounded: cru func setup slow 1.927 ns u_config.g_partition[0].port_data[18]$_DFF_P_/Q -> scan_out[16]
   grounded: cru func hold fast 0.054 ns g_bus[26].g_single.u_hit_register.bus_accepted$_DFF_PN0_/Q -> g_bus[26].g_single.u_hit_register.g_single.entry_valid[1]$_DFF_PN0_/SCD
   flat: func setup slow all 0.380 ns u_partition_3/u_hit_path.u_merge.candidate_valid[1]$_DFF_PN0_/Q -> u_partition_3/u_hit_path.u_merge.candidate_age[83]$_DFF_P_/D
   grounded: PASS cru_partition/summary.txt
   grounded: PASS cru/summary.txt
   grounded: PASS flat/summary.txt

Figures
-------

Slack in ns, functional mode unless the row says shift. "Sign-off" is the
report of run 017. "Flow" is the layout flow's own final extraction, which
counts the fill objects in its own way. "Before" has the fill grounded and no
dummy (release 1.1), "after" the fill and the dummy. Flat rows give the worst
path over the whole unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow
     - Before
     - After
   * - Partition, setup slow
     - +0.403
     - +0.317
     - +0.247
     - +0.203
   * - Partition, hold slow / fast
     - +0.312 / +0.067
     - +0.323 / +0.090
     - +0.300 / +0.069
     - +0.298 / +0.067
   * - Partition, shift setup slow
     - +24.358
     - +24.272
     - +24.202
     - +24.158
   * - Partition, net capacitance (typical)
     - 210.8 pF
     - 227.9 pF
     - 235.6 pF (+11.8%)
     - 243.6 pF (+15.6%)
   * - Top, setup slow
     - +2.016
     - +1.997
     - +1.977
     - +1.927
   * - Top, hold slow / fast
     - +0.293 / +0.051
     - +0.280 / +0.098
     - +0.294 / +0.057
     - +0.285 / +0.054
   * - Top, shift setup slow
     - +14.189
     - +14.117
     - +14.002
     - +13.903
   * - Top, net capacitance (typical)
     - 272.4 pF
     - 287.2 pF
     - 294.2 pF (+8.0%)
     - 312.2 pF (+14.6%)
   * - Flat, setup slow
     - +0.714
     - +0.480
     - +0.444
     - +0.380
   * - Flat, hold slow / fast
     - +0.292 / +0.052
     - +0.280 / +0.098
     - +0.281 / +0.057
     - +0.280 / +0.054
   * - Flat, shift setup slow
     - +13.942
     - +13.882
     - +13.734
     - +13.653

Every check keeps positive slack with the fill and the dummy grounded, and
the total negative slack is 0 everywhere. Setup loses most: 0.200 ns in the
partition and 0.334 ns flat against sign-off. The dummy alone takes 0.044 ns
in the partition and 0.064 ns flat. Hold moves by 3 ps at most at the fast
corner. The partition's worst setup path is now a hit input into the merge,
where sign-off's was ``frame_time``.

About 0.04 ns of the partition's setup loss comes from the extractor and not
from the metal. The same database without its fill objects, extracted as the
grounded copies are, has 2.8% more capacitance than sign-off's extraction
(216.6 pF) and +0.364 ns of setup. The timing script itself agrees with
sign-off within 5 ps on sign-off's parasitics (+0.408 / +0.312 / +0.068 ns
in the partition, +2.016 / +0.293 / +0.052 ns at the top).

Both extractions take about 3 s and 0.3 GB, the whole ``make grounded-timing``
29 s with 0.93 GB at most (the flat session). The hand-off with the grounded
SPEF files read back with 0 unannotated drivers at every corner and mode
(``readback: PASS`` at both levels).

Faults
------

``make test-grounded-timing`` times the partition with every capacitance four
times as large, runs the extraction on a fill folder without the dummy file,
and gives the verdict a report with a section missing, a line it cannot read
and an extraction without nets. Each fails on its own line:

.. code-block:: text

   grounded: FAIL cru_partition func setup slow: -10.737 ns
   Error: ground_fill.tcl, 9 ground fill: no file .../grounded_faults/no_dummy/fill/metal4_dummy.txt
   grounded: FAIL cru_partition func hold fast: missing
   grounded: FAIL line not understood: grounded: cru_partition timing looks fine
   grounded: FAIL cru_partition: 0 nets extracted of 19690 routed

Not checked
-----------

- No whole ``make signoff`` has run with the step in it. The figures above
  come from the step's own targets on run 017's databases.
- The GDS with the dummy merged in was not taken into the hand-off, whose GDS
  is held to the hash that sign-off recorded for the release 1.1 GDS.
- Sign-off itself still times without the fill and the dummy.
