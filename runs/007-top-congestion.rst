Top global-route congestion in the bottom strip
===============================================

The top had been taken through global routing only, and the router ended
with 1,669 tracks of overflow on 1,497 gcell edges. Rebuilt on the current
partition views and the committed RTL (12-entry buffers on the shared buses),
it ended the same way:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1672 tracks on 1538 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (1483.2, 115.2) (1512.0, 144.0) um: 104% of what detailed routing can fill

Cause
-----

The congestion map put every overflowing edge in the bottom strip, almost all
of them horizontal, on Metal3 and Metal5, and most of them beside the bottom
pin fields of ``u_partition_1`` (x = 1476 to 1605 um) and ``u_partition_2``
(x = 2356 to 2484 um). The partitions block Metal1 to Metal5, so the 113 um
strip is the only horizontal path between the four pin fields and the
serializer pins at the centre. We counted the nets across vertical cuts of
the strip from the placed cells of the previous netlist, which overflowed
the same way (1,106 tracks on 925 edges on the current views):

* The bottom strip was one region over the whole die width, and the placer
  spread its logic evenly along it, at 25 to 33% density everywhere. The
  command FIFO ended up at the left end and the readout sequencer at the right
  end, although their pins are at the centre.
* The port registers of each partition (configuration port, pixel buffer,
  status flops) were spread with it, so each partition's 130 port nets ran a
  long way along the strip. Beside the pin field of ``u_partition_1`` a cut
  crossed 335 nets, against about 340 horizontal tracks that the strip offers
  on Metal3 and Metal5 after derating.
* The strip's Metal3 is derated by half, the partition's setting, which keeps
  room for pin access in logic at 48% density. The strips run at a third to
  a half of that and mostly carry long wires.

Fix
---

* The cells on each partition's own bottom-edge nets are found by their
  connection to its pins and held in a region under its pin field, 60 um
  wider on each side (``flow/top/floorplan.tcl``, about 123 cells each).
* The rest of the bottom strip's logic is held to the middle 2000 um of the
  die, near the serializer pins.
* Metal3 is derated by 0.25 at the top (``flow/top/route_layers.tcl``); the
  partition keeps 0.5.
* The clock balance chains of the top strip's taps were piled at the taps,
  at the top of the centre channel, where their Metal4 trunks overflowed the
  four vertical tracks of one gcell. Each stage now stands one row further
  into the strip (``flow/top/clock_balance.tcl``).

Results
-------

All runs on the same netlist and views, at global route, with the flow's
estimates (setup at slow, hold at fast).

.. list-table::
   :header-rows: 1

   * - Floorplan and derating
     - Overflow (tracks on edges)
     - Tightest area
     - WNS
     - Hold
   * - Whole-width strip, Metal3 0.5 (before)
     - 1,672 on 1,538
     - 104%
     - +0.542 ns
     - +0.089 ns
   * - Port regions and middle 2000 um, Metal3 0.5
     - 151 on 144
     - 91%
     -
     -
   * - Whole-width strip, Metal3 0.25
     - 1 on 1
     - 103%, 0.1% of the die over 100%
     -
     -
   * - Port regions, middle 2000 um, Metal3 0.25, balance chains spread
     - 2 on 2
     - 98%
     - +0.895 ns
     - +0.089 ns
   * - The same, with the top strip at 44 rows and the clock gates in the
       port regions (run 008)
     - 2 on 2
     - 102%
     - +0.742 ns
     - +0.093 ns

The derating alone hides the demand from the router's count but leaves a
real hot spot above what detailed routing can fill, so both fixes stay. With
both, the tightest gcell is the port region of ``u_partition_2``, where the
pixel buffer and half of the readout word multiplexer sit, at 98 to 102%
from one placement to the next.

Open
----

Global routing still ends with 2 tracks over the adjusted capacity on 2
edges, each with free tracks, at the bottom edge of ``u_partition_2``. Wider
port regions, a wider middle region, Metal3 at 0.2 and 0.15, Metal5 at 0.05
and two more strip rows each left between 1 and 38 tracks. Detailed routing
was started on this result and ended with no violations (run 008).
