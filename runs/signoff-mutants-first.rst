First mutant run
================

The sign-off command's mutant check ran once on the top, on the RTL of about
21:57, with 2 threads. It took 23 minutes and failed the bar for all
modules, while the control logic passed its own bar:

::

   FAIL  mutants      1 of 2 items passed, 1366 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
           note: survivor 7 (all): rtl/fmu_part_queue.sv:28: 'push && FW'(i) == fill' stuck at 1
           note: survivor 13 (all): rtl/fmu_spill_link.sv:237: '... || sp_rsp_valid' inverted, in the logic of gen_link[3].u_link.busy
           note: survivor 29 (all): rtl/fmu_ring_snapshot.sv:85: u_ring.u_snapshot.core_ack stuck at 0 in '!core_ack'
           note: survivor 90 (control): rtl/fmu_mbist_collar.sv:58: u_part0.u_collar0.read stuck at 0

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Set
     - Caught
     - Bar
     - Result
   * - All modules
     - 23 of 30
     - 26
     - fail
   * - Control logic
     - 16 of 20
     - 14
     - pass

Eleven mutants survived. Two are in the MBIST collar, whose fail path the
testbench could not reach without a fault in a macro. Others sit in the busy
flags of the link and the builder, the reset bypass of test mode, the
snapshot handshake, the partition queue, the drain sorter, the bucketer's
table swap and the link's refill rotation. SRAM fault models and further
test cases were then added to the testbench. A baseline run on the RTL of
22:25 caught 24 of 30 over all modules and about 18 of 20 in control logic,
still below the bar of 26.

Not checked: coverage has not been run. The mutant runs on the new test
cases are in *Mutant survivors after the testbench work*.
