First sign-off of the routed partition
======================================

Sign-off was run in three parts on the routed partition of run 003, built
from the 8-entry netlist (15,480 synthesized cells, 3,492 registers): the
timing group (slack, electrical, clocks, sdc, constrained, exceptions), then
``layout``, then ``decks``, one run at a time. The function checks, which
need the testbench, were left out.

Timing
------

The first timing run, on the first routed layout, passed with the least
margin on a port path.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 31 s
   PASS  clocks       10 of 10 items passed, 84 s
   figures: period_ns=8.5 setup_slack_ns=0.089083 hold_slack_ns=0.066522

   Startpoint: frame_time[7] (input port clocked by clk_core)
   Endpoint: u_hit_path.u_merge.candidate_valid[1]$_DFF_PN0_
                                           0.0891   slack (MET)

The final layout of run 003 (tree with the 140 ps slew aim, side margins,
clock repair) gained on that path. Its worst setup path is now the hit bus
into the merge.

.. list-table::
   :header-rows: 1

   * - Figure (mode func)
     - First layout
     - Final layout
   * - Setup slack, slow
     - +0.089 ns
     - +0.339 ns
   * - Setup slack, typical and fast
     - +1.99 and +3.06 ns
     - +2.17 and +3.13 ns
   * - Hold slack, fast
     - +0.067 ns
     - +0.077 ns
   * - Hold slack, typical and slow
     - +0.144 and +0.289 ns
     - +0.170 and +0.315 ns
   * - Clock latency, slow
     - 1.732 ns
     - 1.688 ns
   * - Clock skew
     - 0.172 ns
     - 0.130 ns
   * - Port skew
     - 0.088 ns
     - 0.060 ns
   * - Clock slew
     - 60 ps
     - 89 ps

Shift mode has over 24 ns of setup slack and the same hold slack as func.
TNS is 0 at every corner.

Layout and decks
----------------

.. code-block:: text

   PASS  placement    3 of 3 items passed, 12 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 21 s
   PASS  macros       11 of 11 items passed, 23 s
   ERROR power        0 of 1 items passed, 24 s
           error run: the bench does not build: %Error: tb/cru_tb.sv:67:3: Reference to 'cru_traffic' before declaration
   ERROR ir           0 of 1 items passed, 24 s
   PASS  routing      6 of 6 items passed, 96 s
   PASS  lvs          11 of 11 items passed, 297 s
   PASS  drc          3 of 3 items passed, 1006 s

Routing, antennas, grid, DRC (main and extra rules) and LVS pass. The
routing check holds nets with a non-default rule to the LEF's spacing only,
so the double spacing of the clock trunks rests on ``make
check-layout-partition``. Power and IR drop did not run, because they need
the testbench's workload, which did not build at the time.

Not run here: the function checks (bench, gatesim, mutants, coverage), power
and IR drop, and density, which the configuration leaves out. The memories
are checked as black boxes.
