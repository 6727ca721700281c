Runs
====

Each run that decided something has a record in this folder. Timing is at
the slow corner for setup and at the fast corner for hold, from the flow's
own estimates unless the stage says sign-off. Area is the standard-cell area
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 002 partition clock tree
     - global route
     - +0.633
     - 0
     - +0.100
     - 0
     - not run
     - 379,752
   * - 003 partition route
     - final GDS
     - +0.541
     - 0
     - +0.095
     - 0
     - 0 (router)
     - 379,801
   * - 004 partition sign-off
     - sign-off, final GDS
     - +0.339
     - 0
     - +0.077
     - 0
     - 0
     - 379,801
   * - 005 partition at 6 entries
     - sign-off, final GDS
     - +0.246
     - 0
     - +0.072
     - 0
     - 0
     - 363,132
   * - 007 top congestion
     - global route
     - +0.742
     - 0
     - +0.093
     - 2 tracks
     - not run
     - 548,181
   * - 008 top route and sign-off
     - sign-off timing, final GDS
     - +1.092
     - 0
     - +0.033
     - 2 tracks
     - 0 (router), deck running
     - 548,181
   * - 009 top flat timing
     - flat timing, final GDS
     - +0.565
     - 0
     - +0.037
     -
     -
     -
   * - 010 partition whole sign-off
     - SIGNOFF PASS
     - +0.429
     - 0
     - +0.070
     - 0
     - 0
     - 374,282
   * - 011 top whole sign-off
     - SIGNOFF PASS (third run)
     - +1.092
     - 0
     - +0.033
     - 2 tracks
     - 0
     - 548,181
   * - 012 outline of RTL freeze, make signoff
     - SIGNOFF PASS at both levels, own checks pass
     - +1.312 (top), +0.478 (partition)
     - 0
     - +0.038 (top), +0.088 (partition)
     - 0
     - 0
     - 551,817 (top), 374,583 (partition)
   * - 013 closure at the outline of RTL freeze, make signoff
     - SIGNOFF PASS at both levels; antenna and top extra-rules DRC without a
       verdict
     - +1.448 (top), +0.384 (partition)
     - 0
     - +0.057 (top), +0.069 (partition)
     - 0
     - 0
     - 548,157 (top), 376,786 (partition)
   * - 014 release 1.0, make release
     - SIGNOFF PASS at both levels with the release bars, extra-rules DRC
       and own checks pass
     - +1.448 (top), +0.384 (partition)
     - 0
     - +0.057 (top), +0.069 (partition)
     - 0
     - 0
     - 548,157 (top), 376,786 (partition)
   * - 015 top port diodes and clk_link tree
     - top final GDS, sign-off checks by --only
     - +1.370
     - 0
     - +0.066
     - 0
     - density and partition pin grid only
     - 553,390
   * - 016 release 1.1 first whole run, make signoff of fb37ef7
     - partition SIGNOFF OPEN (Metal4 density only); top FAIL on DRC (out of
       memory) and LVS inside the unsigned partition
     - +0.899 (top), +0.491 (partition)
     - 0
     - +0.001 (top), +0.067 (partition)
     - 0
     - Metal4 density at both levels
     - 576,830 (top), 380,180 (partition)
   * - 017 release 1.1 whole run, make signoff of 2f9cc0b from a clean
       checkout
     - SIGNOFF OPEN at both levels (pending rows only); own checks and
       hand-off pass; top extra-rules DRC out of memory
     - +2.016 (top), +0.403 (partition)
     - 0
     - +0.051 (top), +0.067 (partition)
     - 0
     - Metal4 density at both levels; top memory-cell pins (tool)
     - 568,620 (top), 380,088 (partition)
   * - 018 release 1.1, top DRC with the extra rules (run 017's GDS)
     - DRC OPEN on the pending rows only; extra rules 0 markers;
       hand-off read-back PASS
     - +2.016 (top, run 017)
     - 0
     - +0.051 (top, run 017)
     - 0
     - Metal4 density; top memory-cell pins (tool)
     - 568,620 (top), 380,088 (partition)
   * - 019 Metal4 density map of release 1.1 (run 017's layouts) and the
       dummy pattern
     - map only; no layout changed
     - +2.016 (top), +0.403 (partition), run 017
     - 0
     - +0.051 (top), +0.067 (partition), run 017
     - 0
     - not run; Metal4 projected 39.19% / 38.04% (partition) and
       40.61% / 37.60% (top), global / worst window
     - 568,620 (top), 380,088 (partition)
   * - 020 timing with the fill and the dummy Metal4 grounded (run 017's
       databases)
     - grounded timing PASS at the partition, the top and flat; hand-off
       read-back PASS
     - +1.927 (top), +0.203 (partition), +0.380 (flat)
     - 0
     - +0.054 (top), +0.067 (partition)
     - 0
     - not run
     - 568,620 (top), 380,088 (partition)
   * - 021 release 1.2 layouts (run 017's with the dummy metal), sign-off
       and own checks in a working build
     - SIGNOFF PASS at both levels (not recorded, no release bars); own
       checks, grounded timing and hand-off pass
     - +2.016 (top), +0.403 (partition); grounded +1.927, +0.203, flat
       +0.380
     - 0
     - +0.051 (top), +0.067 (partition); grounded +0.054, +0.067
     - 0
     - clean at both levels, extra rules included
     - 568,620 (top), 380,088 (partition)
   * - 022 coupling across the partition outlines (run 021's build)
     - grounded timing with the other level's shapes within 5 um of every
       outline: PASS at the partition, the top and flat
     - +1.927 (top), +0.200 (partition), +0.379 (flat)
     - 0
     - +0.054 (top), +0.067 (partition)
     - 0
     - not run
     - 568,620 (top), 380,088 (partition)
   * - 023 release 1.2: make signoff --record, then make release, from a
       clean checkout of 376f20a
     - SIGNOFF PASS with the release bars at both levels (30 and 31
       checks); extra-rules DRC, own checks, grounded timing and hand-off
       pass
     - +2.016 (top), +0.403 (partition); grounded +1.927, +0.203, flat
       +0.380
     - 0
     - +0.051 (top), +0.067 (partition); grounded +0.054, +0.067
     - 0
     - clean at both levels, extra rules and density included
     - 568,620 (top), 380,088 (partition)
   * - 024 partition area breakdown (release 1.2 build)
     - release 1.2 layouts, reports only
     - +0.403 (partition)
     - 0
     - +0.067 (partition)
     - 0
     - not run
     - 380,088 (partition), 48.73%: the plan's measures give at most
       4,079 of the 5,668 um2 over the target
   * - 025 partition area recovery: make signoff --record from a clean
       checkout of 317709a
     - SIGNOFF PASS at both levels (29 and 30 checks); extra-rules DRC
       passes; layout check fails on utilization (pending); grounded flat
       fails on its script, which was fixed and passed
     - +1.909 (top), +0.496 (partition); grounded +1.809, +0.309, flat
       +0.390
     - 0
     - +0.030 (top), +0.074 (partition); grounded +0.023, +0.075
     - 0
     - clean at both levels, extra rules and density included
     - 568,889 (top), 377,651 (partition), 48.41%
   * - 026 RTL repairs: make signoff --record from a clean checkout of
       edde34d
     - SIGNOFF PASS for the partition (29 checks), SIGNOFF OPEN for the top
       (throughput goal, pending); extra-rules DRC passes; layout check
       fails on utilization (pending)
     - +1.035 (top), +0.259 (partition); grounded +0.823, +0.017, flat
       +0.128
     - 0
     - +0.061 (top), +0.065 (partition); grounded +0.060, +0.057
     - 0
     - clean at both levels, extra rules and density included
     - 571,072 (top), 382,544 (partition), 49.04%
   * - 027 ready ports at a reset: make signoff --record of 2aa3681 on
       layouts built from a clean checkout of 3c5df84
     - SIGNOFF PASS for the partition (29 checks), SIGNOFF OPEN for the top
       (throughput goal, pending); extra-rules DRC passes; layout check
       fails on utilization (pending)
     - +2.064 (top), +0.259 (partition); grounded +1.901, +0.017, flat
       +0.128
     - 0
     - +0.005 (top), +0.065 (partition); grounded +0.004, +0.057, flat
       +0.003
     - 0
     - clean at both levels, extra rules and density included
     - 573,439 (top), 382,544 (partition), 49.04%
