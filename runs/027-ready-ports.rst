Ready ports at a reset
======================

``hit_ready`` and ``command_ready`` were cleared by reset views that
asserted as soon as a pin fell, between edges. At each of these ports the
partner and the unit's own port register sample the ready flop at the same
edge, so a ready that fell inside the setup window of that edge could be
seen high by one and low by the other. A link reset alone could then lose a
hit or count it twice, and a core reset alone could drop or double a
command word. The mend makes both ready flops change only just after an
edge of their own clock, and the top is laid out again.

Mend
----

Each ready flop is now cleared by the AND of the two sampled views behind
its port: ``core_rst_n`` and ``core_port_rst_n`` for ``hit_ready``,
``link_rst_n`` and ``link_port_rst_n`` for ``command_ready``. Both views
assert and release just after an edge of the port's clock, so the ready
flop does too. It asserts no later than the logic that takes the port's
transfers and is released only when both views are. A port now takes
transfers at the first two edges of its clock that sample a pin low and
refuses from the third; the interface's Reset section says what becomes of
those transfers. ``readout_valid`` keeps its view of ``rst_link_n`` that
asserts at once, because a link reset cuts the frame on the link in any
case. The two views of the earlier RTL that asserted at once,
``u_core_ready_reset`` and ``u_link_ready_reset``, are gone. Only
``rtl/cru.sv`` changed in function, so the partition is the same design.

Tests
-----

Each test was run on the RTL before the mend (commit 4eaa538) and after it.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - ``make reset-phase`` case (e): link reset alone while bus 3 takes a
       hit in every cycle, ``rst_link_n`` unknown around a ``clk_core`` edge
     - ``unknown in hit_ready of bus 3 at a clk_core edge: hit_ready x
       hit_valid 1``, then ``bus_accepted x``
     - pass, seeds 1 to 24; seed 1: 35 hits sent before the reset, 36
       after it, 71 passed to the partition
   * - ``make reset-phase`` case (f): core reset alone while a calibration
       load streams, ``rst_core_n`` unknown around the ``clk_link`` edge of
       its word d1
     - ``unknown in command_ready at a clk_link edge``, then
       ``word_accepted x``; the load is stored with d1 taken twice
     - pass; seed 1 loses the load as a whole, seed 19 applies it after the
       reset
   * - testbench, ready checks from the third edge of a reset
     - passes (the old ready falls earlier)
     - pass, the 12 runs

``make reset-phase`` now runs seeds 1 and 19, so that case (f) takes both
outcomes that the interface allows. The testbench's reset checks of the
ready ports fail a ready that is high from the third edge that samples a
pin low, at power-up too. Its model drops a hit taken at the first two edges
of a core reset and keeps one taken in a link reset alone; a command word
taken then belongs to a packet that is cut (link reset) or that goes on
(core reset alone). The reset runs were given stimulus that makes such
transfers happen and log them; with seed 1 reset_core takes 7 and 8 hits and
1 and 1 words at edges 1 and 2, and reset_link 11 and 10 hits and 1 and 1
words. Copies of the RTL with views of three stages, with a hit dropped at
edge 2 of a link reset and with the decoder cleared by a core reset each
made the testbench fail (the lines are in the commit message).

Layout
------

The top is synthesized and laid out again with the committed flow; nothing
in the flow changed. The partition's netlist and final DEF are byte for
byte those of run record 026. At the top, synthesis gives 14,976 cells
(14,964 before) and placement 25,236 (25,060). After global placement the
worst ``clk_core`` path was the recovery check of ``hit_ready`` on bus 31
(+0.526 ns), from the flops of the two views through the AND gate to the 32
ready flops; after the clock tree the recovery paths had +2.3 ns at sign-off.
A working build of the same commits gave the same top DEF as the clean run.

The top's hold slack at the fast corner fell from +0.061 to +0.005 ns. The
path is a scan path between two flops of the hit register of bus 11
(``head_data[6]`` to the scan input of ``entry_valid[0]``). The flow's
estimate there was +0.101 ns at global routing, against a hold margin of
0.1 ns, and +0.010 ns after detailed routing and the clock repair, which
routes the clock trunks again around the supply vias and moved the two
flops' clock arrivals apart. No ECO was made: the slack is positive at
every corner and in every copy (flat +0.003 ns, grounded +0.004 ns).

Whole run
---------

``make signoff`` (with ``--record``) from a clean checkout of commit
2aa3681 with an empty build folder. The layouts of both levels were built
in the same build folder from commit 3c5df84 just before, by ``make
final-top``; the later commits change only the testbenches and the
reset-phase step, so no stage of the layout ran again. The run went from
05:29 to 07:58.

- ``cru_partition``: SIGNOFF PASS, 29 checks.
- ``cru``: SIGNOFF OPEN, 29 checks passed and the goals open on
  ``bench_hits_per_cycle``, as the pending row says. The crossing check
  passed (5 of 5) with the ready flops cleared through the AND gates.
- DRC with the kit's extra rules: partition 1,077 s, top 6,912 s, both clean.
- Own steps: all passed but ``check-layout-partition``, which fails on the
  utilization, as the pending row says. Among them ``reset-phase`` (seeds 1
  and 19), ``merge-stamps``, scan shift, the four-state reset runs, enables,
  flat timing, the compliance reports, the grounded timing at three levels,
  the antenna check of the merged top (0.9948 of the limit at worst, 0
  markers) and the hand-off.

.. code-block:: text

   SIGNOFF PASS cru_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fail bench_hits_per_cycle: 3.8298 (at least 4) [open: ...]
   SIGNOFF OPEN cru (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   PASS  crossings    5 of 5 items passed, 690 s
   hold/func/fast_1p32V_m40C 0.005359 ns (at least 0), g_bus[11].g_single.u_hit_register.g_single.head_data[6]$_DFF_P_/Q to g_bus[11].g_single.u_hit_register.g_single.entry_valid[0]$_DFF_PN0_/SCD
   recovery/func/slow_1p08V_125C 2.3243 ns (at least 0), u_core_port_reset.later$_DFF_P_/Q to g_bus[27].g_single.u_hit_register.hit_ready$_DFF_PN0_/RESET_B
   layout: FAIL utilization: 49.0% (20136 cells, 382544 um2 over 780042 um2 free of macros and 20 um halos), 49.04% against at most 48.0% and at least 46.0%
   reset-phase: PASS
   grounded: cru func hold fast 0.004 ns g_bus[11].g_single.u_hit_register.g_single.head_data[6]$_DFF_P_/Q -> g_bus[11].g_single.u_hit_register.g_single.entry_valid[0]$_DFF_PN0_/SCD

Figures against run record 026. Slack in ns, grounded copies in brackets.
The partition's figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 026
     - This run
   * - Top setup slow
     - +1.035 (+0.823)
     - +2.064 (+1.901)
   * - Top hold slow / fast
     - +0.281 / +0.061 (+0.256 / +0.060)
     - +0.241 / +0.005 (+0.241 / +0.004)
   * - Flat setup slow, hold fast
     - +0.341 / +0.061 (+0.128 / +0.057)
     - +0.341 / +0.003 (+0.128 / +0.005)
   * - Top scan shift, setup or recovery
     - +13.31 (+12.68)
     - +13.67 (+13.32)
   * - Top cells (synthesized), placed
     - 14,964, 25,060
     - 14,976, 25,236
   * - Top cell area
     - 571,072 um2
     - 573,439 um2
   * - Power on the workload, unit; top IR drop
     - 105.46 mW; 0.51%
     - 105.53 mW; 0.41%
   * - Antenna, merged top
     - 0.9993 of the limit
     - 0.9948 of the limit
   * - Mutants, top
     - 28 of 30 (survivors 1 and 26)
     - 28 of 30 (the same survivors)

The test command (``HOME= .ci/run``) passed on a fresh clone of commit
2aa3681 with an empty build folder, in about 28 minutes, beside the run
above.

Not run or not checked: ``make edge-coupling`` and
``scripts/measure_density.py`` were not run on this top (the DRC's density
rules passed). The reset-phase cases drive one hit bus, a single one, and
one command stream; the guard buses' shared buffers are not exercised
there. Probes with other testbench seeds, made while the run went on, found
two misses of the testbench that this change did not cause: window7 fails
with seeds 3, 9, 11 and 12 on this RTL and on that of release 1.2, because
the run does not allow an update that a busy merge delivers after the
readout of frame 3 has started (the design drops and counts it, as the
interface requires), and reset_sweep fails with seed 10 because it allows
two words after a core reset in an interrupted frame where the
specification allows three. Both are listed in the README.
