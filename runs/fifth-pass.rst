Fifth layout pass, release 1.0
==============================

This pass is the ``make signoff`` from a fresh clone that release 1.0
cites. It carries two fixes over the fourth pass: the partition's global
route moves late clock branches up their buffer chains (c88c024), and the
top's ECO stage makes weak buffers on near paths into ``sg13g2_buf_4``
before its repair (c88c024). It ran in a fresh clone with an empty build
folder, on 8 threads for the partition's layout stages and 12 for the
top's. A stage reran only if the content of its inputs had changed.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Start
     - Commit
     - What happened
   * - 10:03
     - 9cdd24f
     - Clean clone, empty build folder. The partition reached its global
       route at 10:13 and its detailed route at 10:53. Stopped by hand at
       11:00 in the route's repair round, to take the clock-branch moves at
       global route, which had been tried on the fourth pass's tree
       database meanwhile (below).
   * - 11:01
     - c88c024
     - Restarted by ``make signoff`` in the same clone. Synthesis, the
       floorplan, placement, scan stitching and the clock tree read the
       same inputs at c88c024 as at 9cdd24f and were kept; the partition
       restarted at global route. 538dd20 (the pending list and the
       specification's clock section) was pulled at 11:20, before any
       sign-off run had started; no layout stage reads those files.

Every layout stage of this pass thus ran on the content of c88c024, and the
sign-off runs read the pending list of 538dd20. signoff --record ran on the
same build beside the make run for each level (signoff-record fmu_part of
12:54 and signoff-record fmu_top of 14:39), so that the record check reads
this pass's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended
     - Result
   * - Partition final database and GDS
     - 12:34
     - 0 router markers; insertion 2.608 ns, arrival spread 0.520 ns (slow, flow)
   * - signoff fmu_part
     - 13:21
     - SIGNOFF PASS, 30 checks
   * - Top final database and GDS
     - 14:21
     - 0 router markers, 0 nets over the antenna ratio
   * - signoff fmu_top
     - 15:57
     - SIGNOFF FAIL on slack alone; 30 checks pass

Clock branches at global route
------------------------------

On the fourth pass the 218 registers in the band above the lower table
arrived 0.2 to 0.3 ns after the others, because their clock nets go round
the table through the east channel, which the tree was not balanced for.
Global route now moves the input of each clock buffer in the channel, and
of each clock gate, whose registers arrive more than 0.05 ns after the mean
of the others up the buffers that drive it, twice on placement estimates and
once on the global routes (c88c024). Tried on the fourth pass's clock-tree
database, at global route and on 2 to 3 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route (slow corner, flow)
     - Fourth pass
     - Moves on placement estimates
     - Moves on both
   * - Insertion delay
     - 2.624 ns
     - 2.536 ns
     - 2.421 ns
   * - Register arrival spread
     - 0.542 ns
     - 0.455 ns
     - 0.339 ns
   * - Hold before repair, slow / fast
     - -0.077 / -0.129 ns
     - +0.016 / -0.025 ns
     - +0.018 / +0.006 ns
   * - Setup before repair
     - -0.024 ns
     - -0.034 ns
     - -0.034 ns

Moves on placement estimates alone left the 4 ingest registers behind
``channel_buffer_166`` at 2.536 ns: placement's estimate read them 0.01 ns
early and the global routes 0.22 ns late. The pass's own global route gave
the same figures as the last column.

The band came into line at every later stage. The latest sinks at the
partition's final database are now the ingest unit's drop counters by the
south edge (``u_ingest/drop_count[0]`` at 2.608 ns). Their leaf buffer
stands beside the ingest gate, 600 um away, and the final repair gives them
two clock-pin buffers for slew.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Partition, slow corner (flow)
     - Fourth pass
     - This pass
     - Change
   * - Route: insertion, spread
     - 2.696, 0.607 ns
     - 2.445, 0.345 ns
     - -0.251, -0.262 ns
   * - Route: setup, hold
     - -0.182, -0.075 ns
     - -0.455, -0.088 ns
     - the route's repair round meets both
   * - Final: insertion, spread
     - 2.696, 0.580 ns
     - 2.608, 0.520 ns
     - -0.088, -0.060 ns

Weak buffers in the top ECO
---------------------------

The fourth pass's ECO rerun left one endpoint 0.0006 ns short, behind three
``sg13g2_buf_1`` in a row, one of them driving 96 fF in 0.59 ns. The ECO
stage now makes each ``sg13g2_buf_1`` or ``sg13g2_buf_2`` on a functional
path within 0.1 ns of missing that drives more than 30 fF into a
``sg13g2_buf_4``, before its repair. Rerun on the fourth pass's repaired
database on 6 threads, it upsized 16 buffers, and the worst functional
endpoint before the repair went from -0.102 to +0.024 ns. The sign-off
command's slack check on that database read +0.047 ns of setup and
+0.051 ns of hold in every mode and corner (slack-only run of 11:14, which
failed only on the two pending rows that no longer matched a miss).

In this pass the ECO upsized 3 buffers and put 10 buffers after heavy
drivers; its repair read +0.111 ns before its reroute.

Partition result
----------------

signoff fmu_part of 13:21 passed all 30 checks that apply (SIGNOFF PASS),
with the record check reading signoff-record fmu_part of 12:54.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourth pass (signoff fmu_part of 05:34)
     - This pass (signoff fmu_part of 13:21)
   * - Setup at slow
     - +0.284 ns (shift), +0.350 ns in func
     - +0.308 ns (func and mbist), +0.350 ns in shift
   * - Hold, fast
     - +0.050 ns
     - +0.050 ns
   * - Clock-pin slew at typical
     - 93.9 ps
     - 79.5 ps
   * - Register clock skew, port skew (slow)
     - 0.580 ns, not recorded
     - 0.520 ns, 0.334 ns
   * - IR drop
     - 0.139%
     - 0.127%
   * - Power (typical)
     - 59.68 mW
     - 59.69 mW
   * - Cell area
     - 746,381 um2
     - 747,368 um2

Its DRC took 2,813 s and its LVS 759 s, beside the top's flow.

Top result
----------

The top's layout stages ran from 12:35 to 14:21 on 12 threads. The ECO
upsized 3 weak buffers and put 10 buffers after heavy drivers, and the
final database has 0 router markers and 0 nets over the antenna ratio.
signoff fmu_top of 15:57 passed 30 checks (electrical 28 of 28, clocks
with a clock-pin slew of 84.7 ps, IR 0.287%, power 329.0 mW, LVS, DRC in
5,779 s, levels and record among them) and failed slack:

::

   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.10035 ns (at least 0),
           ll_ready to gen_lane[0].u_lane.list_count[8]$_DFFE_PN0P_/D;
           28 of 13177 endpoints miss, by 1.29 ns in all

All 28 endpoints are list counters of output lane 0, reached from the input
``ll_ready`` (excerpt ``top-signoff-1439.txt``). The path's clock is
launched at the reference register of the port's input delay, 4.2 ns
before the data, and carries 3.23 ns of logic and buffered wire, with
buffers of 200 to 280 fF on the way. The ECO's repair read +0.111 ns on
this endpoint before its reroute of the 2,578 block-pin and port nets. A
session of the flow on the final database and its own extraction read
-0.039 ns, with the same path delays as the sign-off command; the
remaining 0.061 ns is the reference register, which the flow takes as
``bist_data`` (3.158 ns) and the sign-off command as
``gen_link[1].u_link.u_write_queue.count[0]`` (3.219 ns).

The ECO stage was also run on this pass's repaired database with a setup
margin of 0.25 ns in place of 0.1 ns, on 3 threads in a copy of the build.
Its repair reached +0.116 ns, and the sign-off command's slack check read
-0.1006 ns on the same endpoints (slack-only run of 15:55): the margin
gains nothing while the ECO's reroute moves these paths after its repair.

Own checks on the sign-off files
--------------------------------

The own checks ran on a copy of the run's build from 14:24, once the top's
sign-off run had written its netlist and parasitics, beside the make run's
own sign-off run. All but idle power had ended at 14:46 (own-checks of
14:46); idle power ended at 15:32. The make run's own step of own checks
reads the same files and starts after the top's sign-off run; it started
at 15:58 and was still running when this record was written.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Utilization
     - pass: partition 53.2%, top 52.4%
   * - Channels
     - pass: 15.36 um (3 channels)
   * - TopMetal2 spacing
     - pass
   * - Clock slew
     - pass, with nothing to measure: the SDCs set no clock-path limit
   * - Link loads
     - pass: worst 0.2558 of 0.300 pF and 1.9312 of 2.5074 ns (link 0)
   * - Four-state
     - pass: 16,345 core edges, 0 unknown outputs
   * - Scan shift
     - pass: partition 4 chains of 1,425 to 1,426 flops, top 20 chains of
       1,425 to 1,509
   * - Netlist MBIST
     - pass: three runs of 10,263 cycles; the one-macro fault reads
       ``u_part2.u_table1`` alone
   * - Idle power
     - pass: 31.915 mW idle against 321.481 mW at full load, 9.9% (ended
       15:32)
   * - Flat timing
     - fail (pending): func and mbist setup -0.124 ns at slow on 30
       endpoints, all from ``ll_ready``; shift setup +2.073 ns; hold
       +0.068 ns (slow) and +0.043 ns (fast) in every mode
   * - Clock tree
     - fail (pending): skew 0.707 ns at slow (2.923 to 3.630 ns), insertion
       3.630 ns; fast 0.324 ns and 1.652 ns
   * - Port budgets
     - fail (pending): the top's side of the stream output setup at slow,
       -0.242 ns at ``u_part1/ms_valid``; every other side holds at slow
       and fast, the spill input hold at fast with +0.003 ns

Flat timing reads the final netlists of both levels and the sign-off
command's extraction of each, with the partition's SPEF read into each of
the four instances by its path, one corner at a time, under the top's SDC
in each mode. Its summary (``build/checks/flat/summary.txt``):

::

   mode   corner  setup WNS   setup TNS failing   hold WNS    hold TNS failing endpoints  result
   func   slow      -0.124      -1.989      30      0.068       0.000       0     65433  FAIL
   func   fast       2.013       0.000       0      0.043       0.000       0     65433  PASS
   mbist  slow      -0.124      -1.989      30      0.068       0.000       0     61152  FAIL
   mbist  fast       2.013       0.000       0      0.043       0.000       0     61152  PASS
   shift  slow       2.073       0.000       0      0.068       0.000       0     65347  PASS
   shift  fast       5.873       0.000       0      0.043       0.000       0     65347  PASS

The worst setup path in func and mbist mode, at both corners, runs from
``ll_ready`` to ``gen_lane[0].u_lane.list_count[8]``. The worst hold path
at the fast corner, in every mode, runs from
``gen_builder[0].u_builder.in_key[1]`` to ``held_key[1]`` of the same
builder. The worst paths of shift-mode setup and of hold at the slow corner
were not read out of the reports for this record.

Idle power compares two runs of the testbench on the final netlists with
the sign-off extraction at the typical corner: the sustained workload
(``test=workload``, all four partitions loaded) for full load, and the core
clock running with no records for idle.

The clock tree's latest sinks are the drop counters of each partition's
ingest unit (``u_part3/u_ingest/drop_count[0]`` at 3.630 ns). They stand
by the south edge, 600 um from the ingest gate, beside which the tree
builder left their leaf buffer, and the final repair put two clock-pin
buffers ahead of them for slew. Against the fourth pass, the band above the
lower table no longer sets the skew, and the latest sinks came 0.056 ns
earlier.

The flat setup misses are the top's ``ll_ready`` paths. The stream output
budget's miss is on the top's side, from the partition's ``ms_valid`` to
the line-list builder's ``ms_ready`` register; flat, that path meets (the
flat misses are all from ``ll_ready``), so the top's side takes more than
its share of the budget there. Its path was not read further in this pass.
