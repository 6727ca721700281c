Port diodes and the clk_link tree
=================================

The top was rebuilt from its placed database of release 1.0 with two
changes: a diode on every input port's net, and a balanced clk_link tree.
The partition was not rebuilt. Sign-off ran only its clocks, slack,
placement, routing, antenna, electrical, structure, DRC and LVS checks, each
with ``--only`` on the new layout, and the clocks and slack checks also on
the layout of release 1.0.

clk_link tree
-------------

Release 1.0 gave 0.416 ns of port skew on clk_link at the slow corner, against
0.149 ns on clk_core:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_link 0.4155 ns (at most 0.5),
     u_command_decoder.word[3]$_DFF_P_/CLK at 0.4339, mean 0.8494

The tree builder took clk_link's port net with its 98 registers and six
clock gates as sinks of one tree, and each gate's output net as a tree of its
own. The gates sat at the leaves of the first tree, so the 230 registers
behind them came a gate and a second tree of three levels later. The
ungated registers, among them the command word and the readout status,
arrived from 0.43 ns and the gated ones, among them the readout data and the
command bytes, up to 1.09 ns. The top's clock scripts balanced clk_core's
taps only and handed clk_link to the tree builder as it was.

clk_link now has two taps at its clock pin, one for the gates and one for the
other registers, as clk_core's strips have (``flow/top/link_trunk.tcl``).
After the trees are built, the registers' tap gets trunk buffers in front of
it until its registers' mean arrival meets that of the gated registers
(``flow/top/link_balance.tcl``). Two stages were added:

.. code-block:: text

   clk_link: registers at 0.496 ns, gated registers at 0.762 ns, 2 stages added
   clk_link: registers now at 0.697 ns, gated registers at 0.764 ns

Sign-off's clocks check, port registers (915 on clk_core, 85 on clk_link):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean arrival before
     - Skew before
     - Mean arrival after
     - Skew after
   * - clk_core, slow
     - 2.075 ns
     - 0.149 ns
     - 2.065 ns
     - 0.137 ns
   * - clk_core, typical
     - 1.361 ns
     - 0.117 ns
     - 1.351 ns
     - 0.106 ns
   * - clk_core, fast
     - 0.961 ns
     - 0.099 ns
     - 0.952 ns
     - 0.089 ns
   * - clk_link, slow
     - 0.849 ns
     - 0.416 ns
     - 0.779 ns
     - 0.076 ns
   * - clk_link, typical
     - 0.540 ns
     - 0.262 ns
     - 0.502 ns
     - 0.052 ns
   * - clk_link, fast
     - 0.366 ns
     - 0.179 ns
     - 0.347 ns
     - 0.043 ns

Over all 334 of clk_link's clock pins the spread at the slow corner fell from
0.657 ns (0.434 to 1.091 ns) to 0.179 ns (0.702 to 0.881 ns). Over clk_core's
5,667 it went from 0.374 to 0.379 ns. The whole-block figure
``clock_skew_ns`` fell from 0.657 to 0.379 ns.

Timing, sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, func, slow
     - +1.448 ns
     - +1.370 ns
   * - Setup, func, typical
     - +2.561 ns
     - +2.541 ns
   * - Setup, func, fast
     - +3.089 ns
     - +3.082 ns
   * - Hold, func, slow
     - +0.253 ns
     - +0.257 ns
   * - Hold, func, typical
     - +0.136 ns
     - +0.138 ns
   * - Hold, func, fast
     - +0.057 ns
     - +0.066 ns
   * - Setup, shift, slow
     - +13.52 ns
     - +14.69 ns
   * - Hold, shift, fast
     - +0.057 ns
     - +0.066 ns

The worst setup path is a clk_core path before and after (``u_core_reset``
to ``u_partition_3/rst_core_n``). It lost 0.078 ns to the new diodes in the
bottom row and the legalization around them. The worst clk_link paths in
sign-off's reports keep +3.28 ns of setup at the slow corner before and
after, and their hold at the fast corner went from +0.058 to +0.094 ns.

Port diodes
-----------

In release 1.0 the worst antenna ratio of the merged top was 0.9994 of the
limit, Ant.b to Metal5 at the input buffer of ``hit_data[79]`` at (200.52,
2182.10), whose net reaches no diffusion. The chip's wire to the pin adds to
that net, so no margin inside the block can cover it. Each of the 921 input
ports, the clocks included, now has an ``sg13g2_antennanp`` in the cell row
next to its pin (``flow/top/port_diodes.tcl``, after the clock tree). The
diodes of one edge are laid out in pin order, and legalization left each
within 46 um of its pin (Manhattan distance, worst at ``hit_data[595]``). With the diode, the gates behind a pin fall under
the kit's limit for protected gates (Ant.e, 20000).

``make antenna-top`` on the new layout, 1,153 s for the deck:

.. code-block:: text

   antenna: worst ratio 0.9968 of the limit: Ant.b to Metal3 199.4 against 200, gate of 0.096 um2 at (2640.24, 118.14) in rebuffer8647 (sg13g2_inv_1)
   antenna: - net _1180_ at pin A
   antenna: next ratio 0.9905 of the limit: Ant.b to Metal4 198.1 against 200, gate of 0.130 um2 at (2173.20, 2057.54) in u_frame_control.partition_frame_time\[25\]$_DFF_P_ (sg13g2_sdfrbpq_1)
   antenna: 0 markers, 0 gates at or above their limit

No port net is among the 20 worst gates. The worst are nets inside the top
strips that the router repaired up to its own limit, and no chip wire reaches
them.

Antenna figures in the abstract
-------------------------------

The abstract writer gives a pin's metal only on the pin's layer and above,
and none where the router dropped from the pin to a lower layer at once (129
of the 1,007 signal pins in release 1.0). The kit's ratios are cumulative from Metal1, so
``flow/top/lef_antenna.tcl`` adds to the abstract what the writer left out:
the net's metal on each layer, and the diffusion and gate areas from the
cells' LEF where missing. With the diodes, the writer gives the diffusion of
every input itself:

.. code-block:: text

   views: antenna figures added on 1007 pins: 0 diffusion, 0 gate, 2014 metal layers

The read-back of the hand-off now requires on every signal pin of
``cru.lef`` the pin's metal and its diffusion, and on every input its gate
area. Run by itself on the abstracts:

.. code-block:: text

   readback: ok   cru lef: cru.lef: 3520.00 x 2211.30 um, 1007 signal pins for 1007 ports, 1007 with their antenna figures
   readback: FAIL cru lef: cru_fault.lef: ..., 1006 with their antenna figures; 1 faults: hit_data[79] has no ANTENNADIFFAREA
   readback: FAIL cru lef: cru_before.lef: ..., 76 with their antenna figures; 931 faults: clk_core has no ANTENNADIFFAREA, ...

The second abstract is the new one without the diffusion line of
``hit_data[79]`` (``tests/cases/drop_lef_antenna.tcl``), the third the
abstract of release 1.0.

Other checks
------------

Placement, routing, antenna, electrical and structure passed, and so did
``make check-layout-top``. LVS passed 10 of 11 items. The eleventh wants the
partition's own passing run, which this build folder does not hold.

DRC (2,160 s) failed on the kit's density rules, which now run with the
locked limits on a top that has no fill yet, and on 2,048 markers of
``metal1_pin_Offgrid``. These lie at y = 1606.5 to 1607.1 um across all four
partitions, in the partition's layout, which this run did not change. No
other rule gave a marker.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2160 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1760.00, 1105.65) in cru
           fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2996.88, 1607.10) in cru, ...

Antenna check's fault case
--------------------------

``make test-antenna-check`` draws Metal4 strips outward from partition
pins whose top wire leaves on Metal4 with no other wire near. The new routing
left three such pins at ``u_partition_0`` (three at ``u_partition_3``, one at
each of the others), where the case wanted four, so it stopped before the
check ran. The case now draws up to four and fails only if it finds none.
With three strips the check failed as it must:

.. code-block:: text

   pin_diode_fault: 100 um2 of Metal4 at hit_data[103], hit_data[107], hit_data[95]
   antenna: worst ratio 4.9108 of the limit: Ant.b to Metal4 982.2 against 200, gate of 0.055 um2 at (361.07, 2014.36) in u_partition_0/hold8691 (sg13g2_dlygate4sd1_1)
   antenna: markers Ant.b_Metal4 in u_partition_0: 8

Not run
-------

- A whole sign-off run of either level, and so ``make handoff``,
  ``make handoff-check`` and ``make test-handoff-antenna`` as make targets.
  The read-back of the abstract was run by itself, with the port list taken
  from the flow's netlist.
- The flat timing, scan and reset runs on the new netlist.
