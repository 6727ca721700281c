Release 1.2: Metal4 density map and the dummy pattern
=====================================================

Release 1.1 misses the kit's Metal4 minimums at both levels (run record 017).
Before the flow changes, we broke its Metal4 density down by region and by
800 um window, and measured the room that drawn dummy metal may take under
the rules of the plan: 0.34 um from each reserved centre line (every dummy is
wider than 0.39 um, so M4.e applies), 0.42 um from every other Metal4 shape,
0.84 um from clock trunks, their via pads and the pins' access, none in the
memories or their 20 um halos, 0.84 um inside the partition's outline and
0.42 um outside each partition at the top.

The layouts are those of run 017 (commit 2f9cc0b from a clean checkout). The
dummy was drawn by ``flow/common/fill.py --layers Metal4 --no-base-fill
--dummy-layer Metal4`` from each level's routed DEF, once with pieces as long
as the room allows (``--dummy-length 1000``, the room) and once with the
chosen pattern. ``scripts/density_map.py`` read the final GDS (the top's with
the four partitions merged) and placed the partition's dummy in each copy.

Room
----

Between the reserved tracks' keep-outs, 16.8% of the partition's outline and
7.4% of the top's own area is free of every keep-out. Pieces of whole bands
take 15.2% and 7.2%. The rest is room where no piece of 0.40 x 1.0 um fits
on the 0.05 um steps once the wider bands are placed.

.. code-block:: text

   map: region                     area um2   Metal4      +room    +chosen
   map: whole                       1625931   24.16%     39.33%     39.19%
   map: memories                     682320   47.30%     47.30%     47.30%
   map: halos                        152260    3.85%      3.85%      3.85%
   map: top strip                    212367    8.19%     35.50%     35.18%
   map: bottom strip                  69758    2.55%     53.96%     53.69%
   map: side column                  225533   14.28%     27.51%     27.39%
   map: rows between memories        283693    4.53%     47.86%     47.50%
   map: worst window +chosen 38.04% lowest, 41.02% highest

   map: whole                       7783776   20.94%     40.78%     40.61%
   map: partitions                  6503724   24.16%     39.33%     39.19%
   map: bottom strip                 427258    2.57%     53.93%     53.54%
   map: top strip                    623885    5.66%     45.70%     45.36%
   map: margins                       60900    2.51%     52.05%     51.66%
   map: channels                     168010    6.30%     41.32%     41.03%
   map: worst window +chosen 37.60% lowest, 44.18% highest

The side column holds the clock trunk and the vertical traffic, so it has the
least room (27.4%). The halos take no dummy and stay at 3.85%. The partition's worst windows are the upper ones, over the
top strip and the calibration memory (17.5% before, 38.0% after), and the
top's are the rows over the partitions' upper halves (10.9% before, 37.6%
after).

.. list-table::
   :header-rows: 1

   * - Level
     - Global before / room / chosen
     - Worst window before / chosen
     - Highest window chosen
   * - Partition
     - 24.16% / 39.33% / 39.19%
     - 17.51% / 38.04%
     - 41.02%
   * - Top (merged)
     - 20.94% / 40.78% / 40.61%
     - 10.85% / 37.60%
     - 44.18%

Choice
------

Dummy metal runs along Metal4 in bands across each 1.92 um period of the
reserved tracks: the whole 1.24 um between two keep-outs where it is free,
then 0.58 um beside a wire on the first or the last free track, then 0.40 um
wherever a band of that width fits, stepped by 0.05 um. Bands are cut into
pieces of 50 um at 0.42 um gaps, and a piece shorter than 1.0 um is dropped
(0.40 x 1.0 um is well over M4.d). Pieces of different bands keep 0.42 um
apart. Nothing is wider than 1.24 um, so M4.f never binds.

The partition's global density is the tightest figure: the room gives
39.3% at most, against the 38% aimed for, so no sparser pattern is possible.
Cutting at 50 um costs 0.14 points and keeps every floating piece short. Every
window of both levels lies between 37.6% and 44.2%, well inside the 28% and
55% aimed for, and the kit's 25% and 75%.

Not done in this run: the dummy was not yet in any GDS that a deck read, and
timing with it was not measured.
