Third layout pass, with the idle clock gates
============================================

This pass is the first ``make signoff`` of both levels with the idle clock
gates in the RTL, the allocator's registered candidates, the interface
registers placed before the top's global placement and the fixes that the
second pass called for. It ran in a fresh clone with an empty build folder,
on 8 threads for the layout stages of both levels, and stopped twice in the
partition before its layout held. Each stop was diagnosed on its databases,
fixed at the cause, and the run was resumed in the same clone, where a
stage reran only if the content of its inputs had changed.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Start
     - Commit
     - What happened
   * - 19:43
     - 847957f
     - Clean clone, empty build folder. Pulled to a8cb29d and 2f72110
       before any top stage (ring-input delay cells, top setup repair with
       ``scan_en`` held low). Stopped after 9.5 minutes at the partition's
       global route with 125 overflow (GRT-0116).
   * - 20:02
     - c3bb161
     - Resumed at global route. Stopped by hand at 21:14 in the partition's
       final stage, whose first repair round read 4.48 ns of insertion and
       2.18 ns of arrival spread at the slow corner.
   * - 21:34
     - d9f80ea
     - Resumed at the partition's clock tree. Later pulls (to 2085fff)
       changed only the top's scripts, the sign-off configuration, the
       netlist MBIST and documents before the stages that read them.

Partition global route
~~~~~~~~~~~~~~~~~~~~~~

Every overflow lay at the east end of the band between the two tables,
where each net of table 0's registers leaves the band:

::

   Metal3          224744         89265           39.72%             2 /  0 / 26
   Metal4          320332        102492           32.00%             0 /  1 / 20
   Metal5          390508         29318            7.51%             3 /  0 / 79
   [ERROR GRT-0116] Global routing finished with congestion.

With the idle gates, 209 nets needed the detour through the east channel
past the lower table, against 151 in the second pass. Commit c3bb161 gives
Metal3 an adjustment of 0.4 and Metal5 one of 0.05, in place of 0.5 and
0.15, which routed the same tree database with no overflow. A region
adjustment over the band alone broke the router's capacities (GRT-0113
underflow) and overflowed more.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The resumed run routed without overflow, but the clock spread grew at each
stage after the tree:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage (run of c3bb161)
     - Insertion, slow (ns)
     - Arrival spread, slow (ns)
     - Hold, slow (ns)
   * - Clock tree, repaired
     - 2.767
     - 0.469
     - +0.075
   * - Global route
     - 3.487
     - 1.281
     - +0.013
   * - Detailed route
     - 4.292
     - 1.996
     - -0.682
   * - First repair round
     - 4.480
     - 2.178
     - -0.181

The registers of the table wrappers and collars arrived at 4.0 to 4.5 ns
on the routes and every other group at 2.4 to 2.8 ns. Both table gates
stood in the band above the lower table, while most of table 1's registers
lie below it and a few of table 0's too, so the trees below the gates
crossed the lower table 47 times. Metal2 to Metal4 are blocked over the
tables, and each crossing net took a buffer in the east channel at global
route, which the tree had not been balanced for:

::

   clock detour channel_buffer_43 table_clk\[0\] -> channel_net_43 loads 2
   clock detour channel_buffer_168 clknet_5_0_0_table_clk\[0\] -> channel_net_168 loads 7
   clock detour channel_buffer_161 clknet_5_9_0_table_clk\[1\] -> channel_net_161 loads 4

The tree builder's ``-obstruction_aware`` gave the same tree, and leaving
the clock nets out of the detour overflowed Metal4 by 248. Commit d9f80ea
gives a gate whose registers lie on both sides of the lower table a twin
for the smaller side before the tree is built (10, 23 and 29 registers for
the two table gates and the ingest gate), and places every gate at the
middle of its registers. On the same stitched database the tree stage then
read 2.539 ns and 0.300 ns, and global route 2.604 ns and 0.477 ns, with
no overflow.

Top trial before the top's stages
---------------------------------

The top had not been built with the idle gates. Its synthesis, floorplan,
placement and tree stages were tried in a separate clone on the partition
of the run of c3bb161, with 4 threads, and the balance session stopped
three times:

::

   Error: top_balance.tcl, 133 top: no leaf buffer of u_llbuf0 can take u_llbuf0.u_macro
   Error: top_balance.tcl, 247 divide by zero
   Error: top_balance.tcl, 281 invalid command name "NULL"

The wrappers' port registers now sit behind their port gates, while the
macros stay on the ungated clock, so no spine leaf of a wrapper stood near
its macro. One port gate had all of its 141 registers across the middle of
the die, so its twin took them all and left a tap with no register. And
the chain inserter looked up the gates' bracketed pin names in their
unescaped form. Commit ced024f gives each macro a buffer of its own on the
spine hub, balanced as a tap, moves a gate whose registers all lie across
the middle instead of twinning it, and finds chain pins through the timer.
The trial then balanced every tap to within 0.06 ns of its target and went
on through the tree repair and global route. Its timing is not a figure of
this pass, because the partition views that it read came from a database
without a built tree.

Partition
---------

From the resumed tree stage the partition took 70 minutes to its final
database: the tree and its repair 2 minutes, global route 2, detailed
route 35 (0 markers), and the two repair rounds 21 and 10. The figures are
the flow's own stage reports, at the slow corner unless marked.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 14 14

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Hold fast (ns)
     - Insertion (ns)
     - Spread (ns)
     - Cells
   * - Placement
     - +0.424
     - -0.714 (before the tree)
     - not run
     - not built
     - not built
     - 41,553
   * - Clock tree, repaired
     - +0.077
     - +0.030
     - +0.026
     - 2.539
     - 0.300
     - 44,313
   * - Global route
     - -0.044
     - -0.082
     - -0.051
     - 2.604
     - 0.477
     - 44,517
   * - Detailed route
     - +0.003
     - -0.073
     - -0.057
     - 2.616
     - 0.532
     - 44,517
   * - Repair round 1
     - +0.127
     - +0.112
     - -0.007
     - 2.613
     - 0.532
     - 44,698
   * - Repair round 2 (final)
     - +0.081
     - +0.110
     - +0.050
     - 2.615
     - 0.534
     - 44,704

The sign-off run of make (signoff fmu_part of 23:39) passed 29 checks and
failed one. Its record check compared with the figures that a
``signoff --record`` run on the same build had written a few minutes
before (run signoff-record fmu_part of 23:10); the renewed file is
committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Setup, worst over modes and corners
     - +0.178 ns (shift, slow); func +0.332 ns at slow, +2.608 ns at fast
   * - Hold, worst
     - +0.043 ns (func, fast); +0.110 ns at slow
   * - DRC, LVS, antenna, routing
     - 0 violations, match, pass, 0 router markers
   * - IR drop
     - 0.150% (1.80 mV), limit 2.0%
   * - Power
     - 60.24 mW (typical, workload activity)
   * - Coverage, mutants
     - lines 100%, branches 99.64%; mutants 90% and 95%
   * - Size
     - 36,096 synthesized cells, 44,917 placed
   * - Clocks
     - **fail**: two register clock pins at 207.2 ps of slew at typical
       against 150 ps

::

   FAIL  clocks       12 of 15 items passed, 1642 s
           fail slew/func/typ_1p20V_25C: 207.2 ps (at most 150), u_ingest/drop_count[7]$_DFFE_PN0P_/CLK; 2 of 5702 pins over

A leaf net of the ingest gate's tree runs 1 mm from its buffer at (497,
1051) um to the drop-count registers at (211, 26) um, which stand by their
output pins on the south edge while the rest of the gate's registers lie
by the fail pins in the north. Commit 66caec8 makes each repair round
buffer register clock pins over 0.15 ns at the slow corner, in groups of
neighbours, as the top's final stage does. One such round run by hand on
this final database buffered 7 pins in 5 groups, routed with 0 markers and
0 antenna nets, kept setup at +0.126 ns and hold at +0.051 ns (fast), and
left the worst clock-pin slew at 104 ps at typical.

Top
---

The top took 1 hour 56 minutes from its partition views to its final GDS
on 12 threads (commit 733c98a pinned the count before the top's stages):
synthesis, floorplan and placement 6 minutes, the tree 4, global route 5,
detailed route 42 (0 markers, 0 antenna nets after two rounds), the repair
on the routes 30 and the ECO 29. With ``scan_en`` held low, the repair on
the routes found 49 setup endpoints and took 14 minutes, against 546
rounds and 71 minutes in the second pass:

::

   [INFO RSZ-0094] Found 49 endpoints with setup violations.
          0* | ... |   -1.216 |      -29.5 |       -2.6 |     49 | u_spill_alloc.high_q\[0\]$_DFF_PN1_/D
       final | ... |   -0.026 |      -20.6 |       -0.0 |      8 | u_llbuf0.b_rdata\[6\]$_DFFE_PP_/D

The ECO then buffered 21 drivers above 90% of their capacitance limit,
repaired shift-mode hold (-0.031 ns before) and setup with ``scan_en``
held low, and routed with 0 markers and 0 antenna nets. The balance
session brought every tap within 0.06 ns of its target of 3.18 ns at the
slow corner, with 7 to 19 buffers of delay ahead of each. The flow's own
figures below are in its own mode, whose setup figure is the partitions'
``scan_en`` pins at the functional period (about -4 ns), which sign-off
times in shift mode only. The func-mode slack is taken from flat timing.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 20 22

   * - Stage
     - Hold slow (ns)
     - Hold fast (ns)
     - Skew over both levels, slow (ns)
     - Cells of its own
   * - Clock tree, repaired
     - +0.022
     - +0.039
     - 0.561
     - not counted
   * - Global route, repaired
     - +0.050
     - +0.050
     - 0.677
     - not counted
   * - Detailed route
     - -0.057
     - +0.010
     - 0.603
     - not counted
   * - Repair on the routes
     - +0.031
     - +0.047
     - 0.634
     - not counted
   * - ECO (final)
     - +0.051
     - +0.050
     - 0.646
     - 41,065, 52.3% (flow)

Checks on the top's flow files
------------------------------

The top's sign-off run had not ended when this record was written. The
own checks across both levels were run by hand on the top's final netlist
and the flow's extraction scaled to each corner (``final_slow.spef`` and
``final_fast.spef``), with the partition's files from signoff fmu_part of
23:39 (run flow-files checks of 00:55). The sign-off run extracts on its
own, so its figures can differ by a few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Slow
     - Fast
   * - Flat setup, func and mbist
     - +0.019 ns
     - +2.137 ns
   * - Flat hold, func and mbist
     - +0.051 ns
     - +0.036 ns
   * - Flat setup and hold, shift
     - +2.394 ns, +0.051 ns
     - +6.071 ns, +0.036 ns
   * - Clock insertion and skew (limits 5.1 and 0.7 ns)
     - 3.705 ns, 0.689 ns
     - 1.658 ns, 0.299 ns
   * - Spill-link loads, worst of four links
     - 0.2248 of 0.300 pF (link 3), 2.135 of 2.507 ns (link 0)
     - not run
   * - Partition port budgets, top side
     - **fail**: fail inputs -0.628 ns, scan in -0.267 ns, scan out -0.344
       ns
     - **fail**: fail inputs -0.026 ns setup, -0.015 ns hold

The nine ring inputs now meet shift-mode hold across both levels (+0.051
ns at slow, against -0.057 ns in the second pass). Every partition side of
every budget holds. The top's side misses on the fail inputs, where the
top's hold repair put a delay cell of about 0.6 ns after each port buffer
(the fail ports' minimum input delay is 0) into the 0.4 ns that the budget
leaves the top, and on the scan pins, whose wire across the spine takes
about 1.3 ns against the 1.0 ns budgeted. Flat timing meets because the
partition leaves slack on the same paths.

Scan and MBIST on the final netlists
------------------------------------

Run by hand with the make targets on the final netlists of both levels:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Run
     - Result
     - Time
   * - scan-shift-part
     - PASS, 4 chains of 1,425 to 1,426 flops
     - 1 min 5 s
   * - scan-shift-top
     - PASS, 20 chains of 1,425 to 1,509 flops, 28,842 scan flops, all on
       chains
     - 11 min 36 s
   * - netlist-mbist
     - PASS, 10,263 cycles in each of three runs: clean (all twelve
       macros pass), a stuck cell in every macro (all twelve read fail),
       and a stuck cell in ``u_part2.u_table1`` alone (only that macro
       reads fail on the ring)
     - 12 min 3 s

The third MBIST run is made by the netlist MBIST only, because the
sign-off command holds a bench to 12 runs. The same run on the second
pass's repaired top and final partition also passed (netlist-mbist of
21:50).

Not run or not finished
-----------------------

The top's sign-off run, the hand-off views and the make run's own checks
had not ended when this record was written. Four-state, TopMetal2 spacing,
clock slew, utilization and channels were not run by hand. The partition's clock fix (66caec8) was
taken through its final stage and a sign-off run in a second clone
(``make signoff-part`` on the same routed database), which had not ended
either.

Idle power and the top's sign-off figures
-----------------------------------------

Idle power on the final netlists of both levels, at the typical corner with
extracted parasitics and propagated clocks, run by hand with
``scripts/idle_power.sh final`` (idle-power of 01:30):

::

   idle-power: workload cells 326.269 mW (sequential 129.944, combinational 22.987, clock 173.417), macros 25.558 mW left out
   idle-power: idle     cells 33.715 mW (sequential 7.473, combinational 0.090, clock 26.152), macros 0.864 mW left out
   idle-power: idle     1538 registers still clocked, 7.455 mW of the cells' 33.715 mW (22%)
   idle-power: idle 33.715 mW / full load 326.269 mW = 10.3% (limit 15%)
   idle-power: PASS

Against 23.3% on the first pass's final netlists, with 5,611 registers
clocked in idle, the gates stop 27,317 registers. The registers that still
run are those that the specification's section on clock gates lists.

A ``signoff --record`` run on the top's final files (signoff-record fmu_top
of 01:30) renewed the top's recorded figures: setup +0.019 ns and hold
+0.050 ns over every mode and corner, 331.9 mW, 36,230 synthesized cells.
The make run's own top sign-off had passed 26 checks and failed electrical
on the spine hub when this record was written, with DRC still running.
