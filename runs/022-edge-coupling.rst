Coupling across the partition outlines
======================================

Each level's grounded extraction (run record 020) sees only its own layout.
A top wire beside a partition misses the partition's edge wiring, fill and
dummy metal, and a partition wire at its edge misses the top's wiring, fill
and dummy and the top's TopMetal2 straps above it (design review R48).
``make edge-coupling`` (commit bd14392) measures what that leaves out: it
repeats ``make grounded-timing`` with each level's copy also carrying the
other level's shapes within 5 um of every partition outline as grounded
shapes, and compares each net's capacitance with the grounded extraction.

- The top's copy gets, at each of the four copies, every partition shape in
  a 5 um band inside the outline: supply wiring, signal wiring of the nets
  that reach no port, metal fill and dummy Metal4, 29,444 shapes.
- The partition's copy gets the top's shapes within 5 um around all four
  copies at once, the worst neighbourhood of each edge, in the partition's
  coordinates: signal wiring of the nets that meet no pin of that copy,
  supply wiring (the TopMetal2 straps over the partition among it), metal
  fill and dummy Metal4, 41,818 shapes.
- Wiring of a net that crosses the outline is left out on the other side,
  since it is the same net as the wire it lands on. The coupling of one
  port's wire to a neighbouring port's wire across the outline is therefore
  not counted.

The run used the release 1.2 build of run record 021 (release 1.1 layouts
with the dummy drawn), the same layouts as the release run.

.. code-block:: text

   edge shapes: 41818 shapes of cru within 5 um (signal 1088, supply 11794, files 28936) for 4 copies
   edge shapes: 29444 shapes of cru_partition within 5 um (supply 4024, signal 3492, files 21928) for 4 copies
   grounded: PASS cru_partition/summary.txt
   grounded: PASS cru/summary.txt
   grounded: PASS flat/summary.txt
   edge: cru_partition 19690 nets, 8434 with more capacitance, largest +1.952 fF (hit_data[243]), largest share +20.7%
   edge: cru 22877 nets, 118 with more capacitance, largest +8.111 fF (net8642), largest share +5.4%

Figures
-------

Slack in ns. "Grounded" is ``make grounded-timing`` on the same build,
"with the edges" is ``make edge-coupling``.

.. list-table::
   :header-rows: 1

   * - Check
     - Grounded
     - With the edges
   * - Partition, setup slow, functional
     - +0.203
     - +0.200
   * - Partition, hold slow / fast
     - +0.298 / +0.067
     - +0.297 / +0.067
   * - Partition, shift setup slow
     - +24.158
     - +24.155
   * - Top, setup slow / hold slow / hold fast
     - +1.927 / +0.285 / +0.054
     - unchanged
   * - Top, shift setup slow
     - +13.903
     - unchanged
   * - Flat, setup slow (all / inside / across)
     - +0.380 / +0.380 / +1.870
     - +0.379 / +0.379 / +1.870
   * - Flat, hold fast (all / inside / across)
     - +0.054 / +0.083 / +0.108
     - unchanged

The partition's nets gain most: 8,434 of 19,690 gain some capacitance,
mostly under the top's TopMetal straps, which the partition's extraction
never sees, and at most 1.95 fF. Without the TopMetal1 and TopMetal2 shapes
(an extraction of the partition alone, by hand, with those lines taken out
of the shape file) 370 nets gain, at most 1.93 fF. At the top, 118 nets gain, at most 8.1 fF
(5.4%). No slack moves by more than 3 ps, and every slack stays positive.

What was not run: the coupling between two port wires across an outline
(above), and the partition's Liberty views written with the edges. The
check is run by hand and is not a step of ``make signoff``.

``make test-edge-shapes`` sees the shape script stop on a reach of zero and
on a top DEF without partitions.
