Spill slots of one run and the 910 um partition
===============================================

At a depth of 8 a run fills 4 words, but the spill buffer was still cut into
128 slots of 8 words, so half of it was never written. In the workload run
115 of the 141 window closes came early for want of a slot. Commit d0ecf7b
sizes a slot to one run (SLOT_WORDS = RUN_WORDS), which gives 256 slots and
8-bit slot numbers on ``sp_req_slot`` and ``sp_rsp_slot``. The guaranteed
slots and the shared pool scale with it (32 for each partition, 128 shared),
and the allocator's free-slot tree has 8 levels.

The counts below were taken by a probe in a private build of the workload
run. Early closes for want of a slot are gone, and the buckets now stop at
their third run instead. Every pass is still marked partial, and the output
rate is unchanged.

========================================  =================  =================
Workload run                              before d0ecf7b     at d0ecf7b
========================================  =================  =================
Window closes                             141                95
Early closes for want of a slot           115                0
Early closes at three runs                10                 79
Passes marked partial                     16 of 16           16 of 16
Output rate (entries per clock)           2.0                2.0
Allocator alone, register to register     4.978 ns           5.077 ns
Allocator alone, area                     34,382 um2         62,023 um2
========================================  =================  =================

The allocator figures come from Yosys and ABC at the slow corner without
wires.

The larger allocator and the wider link queues grew the top. With the
partition still 880 um wide, run top-place of 00:29 came out at 3,647 x
2,387 um, which is 1.53:1. Commit dc66153 widens the partition to 910 um.
The partition then grows less tall, and the die returns to 1.63:1.

From the summary of run part-place of 00:36:

::

   die_um 919.68 x 1757.70
   cells 41691
   cell_area_um2 668185
   row_area_um2 1261505
   utilization_pct 53.0
   setup_wns_ns 0.214
   setup_tns_ns 0.000
   hold_wns_ns -0.745

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 880 um, 128 slots
     - 880 um, 256 slots
     - 910 um, 256 slots
   * - Runs
     - part-place of 22:44, top-place of 22:48
     - part-place of 00:26, top-place of 00:29
     - part-place of 00:36, top-place of 00:39
   * - Partition die
     - 889.92 x 1,769.04 um
     - 889.92 x 1,818.18 um
     - 919.68 x 1,757.70 um
   * - Partition cells, utilization
     - 40,531, 53.0%
     - 41,619, 52.9%
     - 41,691, 53.0%
   * - Partition setup WNS, hold WNS
     - +0.628 ns, -0.709 ns
     - +0.600 ns, -0.710 ns
     - +0.214 ns, -0.745 ns
   * - Top outline
     - 3,647 x 2,315 um (1.58:1)
     - 3,647 x 2,387 um (1.53:1)
     - 3,766 x 2,310 um (1.63:1)
   * - Spine for the top's cells at 53%
     - 285.4 um for 450,049 um2
     - 308.6 um for 483,169 um2
     - 292.1 um for 483,169 um2
   * - Top own cells (flops)
     - 33,102 (5,709)
     - 36,413 (6,003)
     - 36,457 (6,003)
   * - Top setup WNS, utilization
     - +0.242 ns, 53.1%
     - +0.231 ns, 53.3%
     - +0.002 ns, 53.7%

The partition's worst setup path now runs from the spill unit's reading
flag into the bucketer's queue through a chain of placement buffers, with
0.214 ns to spare. Its hold misses remain at the table input registers and
wait for the delay cells of the clock tree stage.

The top closes with 0.002 ns. Its worst path leaves the write-bank register
of partition 0's link, passes the spill bank select and ends at the input
register of ``u_spill0``. An a22oi_1 drives a long net there at 2.17 ns of
slew:

::

   Startpoint: gen_link[0].u_link.write_bank$_DFFE_PP_
   Endpoint: u_spill0.din[6]$_DFF_P_
        8    0.20    0.52    0.51    4.55 v place12844/X (sg13g2_buf_2)
        1    0.17    2.17    1.92    6.47 ^ _25938_/Y (sg13g2_a22oi_1)
        1    0.05    0.59    1.06    7.54 v _25939_/Y (sg13g2_nand2_2)
                                     7.56   data required time
                                    -7.55   data arrival time
                                     0.00   slack (MET)

If this path tightens, register the arbiter's winner and select the write
data one cycle later. That register costs no refill latency.

The target check passes 6 of 6 on both levels, with 5,700 scan flops in the
partition. The top's synthesized netlist holds 30,077 cells, the four
macros and the four partition instances included.

Not run: clock tree, hold repair, routing and the early sign-off check on
these databases. The workload counts come from a probe that is not in the
repository, and the testbench does not check the number of early closes.
