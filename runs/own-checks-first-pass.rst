Own checks, scan and netlist runs of the first pass
===================================================

The sign-off command does not measure utilization, channels, clock insertion
and skew across both levels, idle power, TopMetal2 spacing, the scan chains
or the four-state behaviour after reset. Each of those has a check of its
own, run by ``make own-checks`` and the targets of the scan and activity
make files, and ``scripts/own_checks.sh`` holds a miss to the pending list.
Every check was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Bad input and the failure it gave
     - Self-test target
   * - Utilization
     - Half the rows of a placed partition blocked: 144.2%
     - own-selftest
   * - Channels
     - A generated top with a 30 um channel between two partitions
     - own-selftest
   * - Clock insertion and skew
     - A small two-level design: insertion 6.958 ns, skew 6.958 ns
     - own-selftest
   * - Flat timing
     - The same design (WNS -5.499 ns), a missing parasitics file, a file
       missing one net, a missing report
     - own-selftest
   * - Clock slew
     - A limit of 0.01 ns: 0.085 ns at a clock buffer
     - own-selftest
   * - TopMetal2 spacing
     - Two 10 um lines 3 um apart
     - own-selftest
   * - Scan shift
     - A netlist with one scan input cut ("breaks at"), one with a dead
       scan enable (65 wrong bits)
     - scan-selftest
   * - Four-state
     - An output register without reset: ``ll_colmajor`` reads xx at 17 ns
     - activity-selftest
   * - Idle power
     - A missing dump, the runs swapped (326%), a scope that names no net
       (0.0% annotated)
     - activity-selftest
   * - Pending list
     - A miss that the list does not hold fails the run, a listed one stays
       open
     - own-targets-selftest

Scan
----

The stitcher connects every scan flop by location into four chains a
level, in strips of equal flop count walked as serpentines that start and
end in the south by the scan pins. No chain ends on a synchronizer. At the
top, the 124 ring registers go whole to the end of chain 18 behind one
lockup latch, because in shift mode their clock comes through the clock mux
on a branch of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Netlist
     - Result
     - Run
   * - Partition final, round 4
     - PASS, 4 chains of 1,425 flops, equal to the flow's chain report
     - scan-shift-part of 06:11
   * - Top and partition, stitched copies of the placed levels
     - PASS, chains 0 to 15 of 1,425 through the partitions, 16 to 19 of
       1,501, 1,501, 1,501 and 1,500
     - scan-shift-top on the copies (7 min 52 s)

The shift run uses Icarus with the kit's cell models. In Icarus the kit's
flops change Q in the time step of the clock edge, which loses bits across
long clock paths, so the run reads copies of the netlists with a delay of
0.1 ns after each flop.

MBIST on the netlists
---------------------

The testbench's MBIST runs were made on the synthesized netlists of both
levels, and on the top's synthesized netlist with the partition's final
netlist. Each took 10,263 cycles, as on the RTL. All twelve macros pass in
the clean run, and all twelve read fail in the run with a stuck cell in
each. The cells are modelled from the typical Liberty for Verilator, with
a hand-written model of the clock gate, because the kit's flop models do
not load in Verilator.

Idle power
----------

Standard-cell power at the typical corner, with activity from the
testbench's workload and idle runs on the synthesized netlists of both
levels (the top with its four partitions), macros left out:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Run
     - Standard cells
     - Macros (left out)
     - Pins annotated
   * - workload, 18,706 to 102,054 ns
     - 118.65 mW
     - 25.1 mW
     - 99.2%
   * - idle, 1,779 to 26,781 ns
     - 36.37 mW
     - 0.9 mW
     - 99.2%

Idle is 30.6% of full load, against the specification's 15%. All of it is
register clock power: 5,611 registers still have a running clock in idle,
and 23,207 are stopped by the clock gates. The largest groups are the SRAM
wrappers' registers of the tables (about 8 mW over the four partitions),
the ingest queue (3.6 mW), the heads (3.0 mW), the merged stream (2.8 mW)
and the top's links (2.7 mW). The netlists have no clock tree, so the clock
slew is set to the plan's 0.19 ns. The run on the final netlists was not
made in this pass.

Four-state simulation
---------------------

Icarus runs Yosys's elaboration of the RTL, and the synthesized netlists
with the kit's models, with every register and memory word unknown at the
start. Both resets, passes with spills and dropped records, ring frames, a
core reset in traffic, a ring reset in a frame and a full MBIST session are
applied. From the third core edge of the first reset on, 16,280 edges were
checked on fail0 to fail3 ready, every ``ll_*`` control output,
``mbist_done``, ``mbist_fail`` and ``ring_out_frame``, and none was unknown.
The data outputs are not checked.

Coverage
--------

Sign-off's coverage check reaches 100% of the lines on both levels, 99.81%
of the top's branches (531 of 532) and 99.63% of the partition's (271 of
272). The branch not reached is a slot token that arrives while the
partition holds two, which the top's allocator never sends. No exclusion is
used. Coverage now runs in CI.
