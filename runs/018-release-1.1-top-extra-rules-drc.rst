Release 1.1: the top's DRC with the kit's extra rules
=====================================================

Run 017 gave no verdict on the top's DRC with the kit's extra rules. The run
held four deck jobs side by side, as ``-j 4`` asks, and with the partitions
checked inside (their own run is open on Metal4 density) the memory log
reached 47.2 GB of the machine's 48 GB at 12:58. The front-end job of the
extra rules (``extra0``) ended there with ``klayout exited with -9``; the
other jobs finished, and the check reported the stopped job at 13:53, after
10,629 s. The record of run 017 reads this as the flat die not fitting; the
job log shows that it was the four jobs together.

Commit d5b688c runs the top's extra-rules DRC with three jobs
(``SIGNOFF_EXTRA_TOP_JOBS``) and gives its configuration three times the
tools' time-outs (``patience = 3``), because ``extra0`` had run for two hours
without finishing. ``make decks-extra-top`` of commit d5b688c then ran in the
checkout of run 017, on that run's filled top GDS, alone on the machine.

.. code-block:: text

   OPEN  drc          3 of 6 items passed, 19766 s
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' ... [open: ...]
           fail rule/M4Fil.h: 30 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio ... [open: ...]
           fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: ...' at (2996.88, 1607.10) in cru ... [open: tool: ...]
   SIGNOFF PARTIAL cru (not signed off): 0 passed; open: drc; not run: (every other check, as --only asks)

Each job's time and the memory that it held (largest resident size, from a
30 s log of the jobs):

.. list-table::
   :header-rows: 1

   * - Job
     - Run 017 (four jobs)
     - This run (three jobs)
   * - Density
     - 25 min
     - 28 min, M4.j and M4Fil.h only
   * - Extra rules, front end (``extra0``)
     - stopped after 2 h
     - 4 h 12 min, 22.8 GB, 0 markers
   * - Extra rules, the other five jobs
     - 31 to 140 min, 0 markers
     - 44 to 161 min, 0 markers
   * - Main rules (wells, front, back)
     - 15, 29 and 34 min
     - 20, 39 and 54 min
   * - Whole machine, largest use
     - 47.2 GB
     - 42.7 GB (18:49)

The kit's extra rules find nothing on the filled top, partitions included.
The only markers are those of the pending rows: Metal4 density (M4.j, 30
windows under M4Fil.h) and the off-grid Metal1 pin shapes inside the kit's
memory cell ``RM_IHPSG13_1P_BLDRV``, which the partition's own run treats as
the kit's black box (2,048 markers at y = 1607.1 um, the same as in run
017 with signoff 1.6d).

Hand-off
--------

``make handoff`` ran again on run 017's layouts in the same checkout, first
at commit d5b688c and then at commit 0ab3e95, which adds each pin's Metal1
antenna figure to the top's abstract (the cells' own pin metal on the net,
0.64 to 3.11 um2; design review R35). The spare lists now hold every spare.

.. code-block:: text

   spares: 531 spares of cru_partition listed in cru_partition_spares.txt
   spares: 779 spares of cru listed in cru_spares.txt
   views: antenna figures added on 1007 pins: 0 diffusion, 0 gate, 3021 metal layers
   readback: ok   cru lef: cru.lef: 3520.00 x 2211.30 um, 1007 signal pins for 1007 ports, 1007 with their antenna figures
   readback: PASS cru_partition
   readback: PASS cru

``make test-handoff-antenna`` showed the read-back failing on an abstract
without the diffusion figure of ``hit_data[79]``, and on one without that
pin's Metal1 figure.

Not done: a whole ``make signoff`` at commit d5b688c or later. The layouts,
the two whole sign-off runs and the other checks are those of run 017, and
no input of theirs changed.
