Release 1.1: whole run from a clean checkout
============================================

``make signoff`` ran in a fresh clone of commit 2f9cc0b with an empty build
folder and ``--record``. It rebuilt both levels to GDS (the DEFs are byte for
byte those of commit a58e659) and wrote ``runs/signoff.csv``. Because the
Metal4 density rules stand in the pending list, this run, and not
``make release``, is the release run of 1.1. It is not signed off.

.. code-block:: text

   SIGNOFF OPEN cru_partition (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN cru (not signed off): 27 passed; open: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record
   signoff: decks-extra-top exit 2
   signoff: failed: decks-extra-top

The partition fails only M4.j and M4Fil.h. The top fails M4.j, M4Fil.h and
the 2,048 off-grid Metal1 pin markers inside the kit's memory cell
``RM_IHPSG13_1P_BLDRV`` (tried again with signoff 1.6d, same result), its
LVS cannot take the unsigned partition, and its levels check is open because
the partition's run is. Every one of these is on the pending list.

The top's DRC with the kit's extra rules was killed after 10,629 s
(``klayout exited with -9``, in the extra rules). It ran alone on the
machine after the antenna check; the memory log of the run reached 47.2 GB
of 48 GB at 12:58. With the partition's run OPEN, the deck checks inside the
four partitions, so the flat die does not fit. It passed on the unfilled
release 1.0 GDS, with the partitions as signed black boxes (run record 014).
The partition's own extra-rules DRC gave only M4.j and M4Fil.h (978 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0 (run 013)
     - Partition 1.1
     - Top 1.0 (run 013)
     - Top 1.1
   * - Setup, slow (ns)
     - +0.384
     - +0.403
     - +1.448
     - +2.016
   * - Hold, slow / fast (ns)
     - +0.270 / +0.069
     - +0.312 / +0.067
     - +0.253 / +0.057
     - +0.293 / +0.051
   * - Flat timing, setup slow / hold fast (ns)
     -
     -
     - +0.686 / +0.057
     - +0.714 / +0.052
   * - Shift, setup or recovery slow / hold fast (ns)
     - +24.3 / +0.069
     - +24.36 / +0.067
     - +13.52 / +0.057
     - +14.19 / +0.051
   * - Cell area (um2)
     - 376,786
     - 380,088 (48.7%)
     - 548,157
     - 568,620
   * - Static drop, worst rail
     - 0.49%
     - 0.40%
     - 0.74%
     - 0.35%
   * - Power on the workload (mW)
     - 21.1
     - 21.6
     - 97.0
     - 99.8
   * - Worst antenna ratio of the merged top
     -
     -
     - 0.9994
     - 0.9923, 0 markers
   * - ``clk_link`` port skew, slow (ns)
     -
     -
     - 0.416
     - 0.072

Density per layer is that of run record 016 (the same layouts), measured
again on this run's GDS with ``scripts/measure_density.py``: Metal4 24.16% /
17.51% in the partition and 20.94% / 10.85% at the top, every other layer
within the kit's bounds.

Own checks and hand-off
-----------------------

.. code-block:: text

   layout: PASS (both levels; utilization 48.7%, 7,479 and 10,045 padded cells)
   compliance: PASS (clock spacing 0.425 / 0.420 um, fill 0.840 um from trunks, no Metal4 fill)
   scan: PASS (4 partition chains, 20 top chains)   xcheck: PASS (both levels)
   idle check: 64 cycles, 582 clock gates and 36 memory ports probed
   antenna: worst ratio 0.9923 of the limit ... in u_partition_3/u_histogram.g_bank\[0\].buffered\[16\]$_DFF_P_
   antenna: 0 markers, 0 gates at or above their limit
   readback: PASS cru_partition / PASS cru
   spares: 531 (partition, reach 89.0 um) and 779 (top, reach 93.6 um)

The hand-off spare list of the top held 603 of its 779 spares: the script
read only report lines with a clock, and the 22 channel groups have none.
Commit 12946a5 reads every line and fails on one that it cannot parse
(shown on a report with one mangled line). The list was not regenerated in
this run's hand-off folder.

Not done: the top's extra-rules DRC on the filled GDS (above), and a run
with the release bars, which cannot pass while rows are pending.
