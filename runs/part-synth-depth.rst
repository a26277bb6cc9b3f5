Trial synthesis and the bucket depth
====================================

Run part-synth of 21:00 synthesized the partition on the RTL of 20:41 at
BUCKET_DEPTH 16, 12 and 8, with the flow's own synthesis at the slow corner,
module hierarchy kept and the ABC area script. The requirements estimate
16,000 cells for a partition and allow a depth of 8 to 16. No depth came near
the estimate:

::

   BUCKET_DEPTH  cells(with 2 macros)  std cells  of which buffers  flops  std-cell area um2
   16            45,937                45,935     4,721             7,177  718,800
   12 (scratch)  39,743                39,741     3,388             6,377  623,800
    8 (scratch)  33,642                33,640     2,946             5,641  540,500

Flops take about a third of the area, and scan adds about 15 um2 to each.
At depth 16 the bucketer alone took 149,000 um2, and each of the spill
sorter, drain sorter, three heads and drain took 72,000 to 78,000 um2. A
plain Yosys synthesis without scan or buffers gave 21,412 cells at depth 8
and 28,533 at depth 16, so even the floor lies above the estimate.

BUCKET_DEPTH was set to 8, the depth nearest the estimate. Run part-synth of
22:12 repeated the comparison on the RTL of 21:55:

::

   Current RTL, BUCKET_DEPTH 8 (22:12 run): 35,826 synthesized std cells (3,154 buffers),
   5,415 flops, 544,800 um2
   BUCKET_DEPTH 16 on the same RTL: 49,016 cells, 7,040 flops, 735,500 um2

The sign-off size check allows 1.5 times the planned 32,000 cells, 48,000
cells. Depth 16 would fail it and depth 8 passes with room. The stock ABC
script gave 26,940 cells at the same area (542,100 um2) on that RTL, so the
cell count depends on the mapping more than the area does. The area script
was kept because it maps for delay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Depth 16
     - Depth 8
   * - Standard cells (part-synth of 22:12)
     - 49,016
     - 35,826
   * - Flops
     - 7,040
     - 5,415
   * - Cell area
     - 735,500 um2
     - 544,800 um2
   * - Against 48,000 cells
     - fails
     - passes

Not checked: the size check of the sign-off command has not been run, so the
bar above is applied by hand to the synthesized count. A depth of 8 doubles
the spill rate. Its effect on the output rate was measured afterwards (see
*Workload rate from 1.68 to 2.0*).
