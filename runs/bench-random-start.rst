Random starts and the reset fixes
=================================

The testbench runs were repeated from random start states. Verilator builds
the RTL with ``--x-initial unique``, and each of the twelve runs is made with
``+verilator+rand+reset+2`` at seeds 1 to 8 and with every bit at 1. A run
fails on a missing binary, a crash, a missing BENCH PASS or any assertion.
The runs from a zero start passed, and only seeds 4 and 5 passed in full:

::

   1 | +test=workload | FAIL rc=1 |
       [238000] %Error: fmu_ll_buffer.sv:172: Assertion failed in fmu_tb.dut.gen_lane[0].u_buffer: fmu_ll_buffer: write into a full queue

   seed 7: part 3 lists carry records never sent (c504e5cd, c704e5cd: state left from before reset);
   seed 1: ll_valid=0 with ll_keep=10 at the first edges after release (ll_keep and lane fields not reset);
   seeds 2 and 6: RTL assertions fire at the first edge inside reset
   all-ones start (+verilator+rand+reset+1): fmu_spill_alloc.sv:177 "holds 3 unspent tokens"

The main cause is the reset synchronizer at power-up. When its output starts
at 0 it never falls, so an asynchronously reset flop is cleared only by a
clock edge while the reset is low. Every gated clock whose enable register
reset to 0 (the line-list, table, spill, drain, head, merge and MBIST clocks)
stayed stopped through the first reset, and its flops kept their power-up
state. Every enable register now resets to 1, so that the gates are open
during reset. Where the enable was a state flag, a separate enable register
follows the flag and resets to 1.

The second cause is in the assertions. Verilator evaluates ``disable iff`` on
the value before the edge, and at the first edge the synchronized reset still
holds its power-up value. Every assertion now checks from the second edge
(``disable iff (!rst_n) 1'b1 |=> (cond)``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Starts
     - Before
     - After
   * - Zero
     - 12 of 12 pass
     - 12 of 12 pass
   * - Seeds 1 to 8 and all ones
     - 26 of 108 pass
     - 108 of 108 pass
   * - All starts
     - 38 of 120 pass
     - 120 of 120 pass

The runs from a zero start gave the same logs before and after the changes,
with the same workload rate and 10,249 MBIST cycles.

Not run: the four-state simulation of the synthesized netlist, in which no
control output may be unknown after reset. The random starts vary only the
bits that Verilator sets, not the metastable outcome of a synchronizer.
