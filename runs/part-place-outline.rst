Partition placement and its outline basis
=========================================

The first placed partition (run part-place of 21:20, depth 16) was sized so
that its synthesized cells filled 53% of the free rows. After scan
replacement, tie cells and repair it sat at 61.9%. The same held at depth 8,
where run part-place of 22:12 placed 41,120 cells on 62.5% of the rows. Scan
adds about 15 um2 to each flop, every flop without a reset gets a tie cell,
and repair adds buffers, which together add 18% to the synthesized area.

The specification counts utilization with the placed cells, so the floorplan
now sizes the rows from the synthesized area times a growth of 1.18. At the
channel's own width (a die of 777 um) the partition core would then grow to
about 2,015 um in height, and the die would move further from 1.6:1. The partition was widened to
850 um (run part-place of 22:31) and then to 880 um (run part-place of
22:44), which gives a top die of 3,647 x 2,315 um at 1.58:1. The derivation
is in the specification, section *Floorplan*.

From the log of run part-place of 22:44:

::

   floorplan: synthesized 35450 standard cells (3141 buffers), 547432 um2
   [INFO RSZ-0042] Inserted 4672 tie sg13g2_tiehi instances.
   floorplan: core 880.32 x 1761.48 um, 466 rows, channel 72.0 um
   [INFO MPL-0035] Macro u_table0/u_macro placed. Bounding box (4.800um, 1545.490um), (690.290um, 1765.260um). Orientation R0
   [INFO MPL-0035] Macro u_table1/u_macro placed. Bounding box (4.800um, 1245.720um), (690.290um, 1465.490um). Orientation R0
   die_um 889.92 x 1769.04
   cells 40531
   cell_area_um2 645919
   row_area_um2 1219404
   utilization_pct 53.0
   setup_wns_ns 0.628
   setup_tns_ns 0.000
   hold_wns_ns -0.709

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - part-place of 22:12
     - part-place of 22:31
     - part-place of 22:44
   * - Row basis
     - synthesized area
     - placed area
     - placed area
   * - Core width
     - 767.52 um
     - 850 um
     - 880.32 um
   * - Die
     - 777.12 x 1,780.38 um
     - 859.68 x 1,833.30 um
     - 889.92 x 1,769.04 um
   * - Placed cells
     - 41,120
     - 40,584
     - 40,531
   * - Utilization
     - 62.5%
     - 53.0%
     - 53.0%
   * - Setup WNS
     - +0.577 ns
     - +0.596 ns
     - +0.628 ns
   * - Hold WNS
     - -0.70 ns
     - -0.709 ns
     - -0.709 ns

The worst setup paths run from the table read data into the capture flops.
The hold misses sit at the table input registers and are expected, because
the delay cells of the hold budget come after the clock tree. Two place runs
from one floorplan gave byte-identical databases with 4 threads.

Not run: clock tree, hold repair and routing. The early sign-off check was
last run on the database of 22:28 (SIGNOFF PARTIAL, 4 of 4 checks pass),
not on that of 22:44. The growth of 1.18 is measured on one RTL and must be checked
again at RTL freeze. It held at 1.18 after the slot change, when the
partition was widened to 910 um (see *Spill slots of one run and the 910 um
partition*).
