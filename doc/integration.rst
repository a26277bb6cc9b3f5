Integration of the fail-bitmap sort-merge unit
==============================================

You receive the FMU as one hardened block, ``fmu_top``, with its four
partitions inside. The Makefile builds its views for chip integration: GDS,
LEF, Liberty, the netlist, SPEF and the SDC of each mode. The ports and ring
registers are described in *Interface of the fail-bitmap sort-merge unit*,
and the sizes, budgets and floorplan in *Fail-bitmap sort-merge unit
specification*.

Placement and power
-------------------

The block is 3,927 x 2,434 um, the outline fixed at RTL freeze, and the
specification's section on the floorplan gives its derivation. The fail ports are on the north edge, each group above its
partition, so place the tester's capture logic to the north. The line-list output is on the
east edge, and its budget assumes that the repair-analysis engine is across
the die. Clock, reset, ring, scan and MBIST pins are on the south edge.

The block presents its supplies on TopMetal2. Connect your grid to them on
TopMetal2 and keep the kit's TM2.bR spacing where your straps run beside the
block's. The block's share of the 3% static IR drop is 2.0% in each
partition and 1.0% at the top, of which the routed layout of the second
pass uses 0.136% in the partition and 0.189% at the top. Budget the drop of your grid up to the block's pins on top of
that share.

Clocks and constraints
----------------------

Drive ``core_clk`` at 120 MHz and ``ring_clk`` at 25 MHz, with no phase
relation between them. Declare the two clocks asynchronous in your
constraints. In shift mode ``core_clk`` runs at 25 MHz and the block moves
its ring registers onto it. The block's insertion delay from the
``core_clk`` pin is given in its Liberty view, so balance your tree to that
figure. The port budgets in the block's SDC count from the mean clock
arrival at its registers.

Bringing the block up
---------------------

1. Assert ``core_rst_n`` and ``ring_rst_n`` for at least their minimum
   lengths, with ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0.
2. Release both resets, in either order.
3. Write THRESH_ROW and THRESH_COL over the ring if the defaults do not suit
   your spare rows and columns. The ring ignores the bytes of the first 2
   ``ring_clk`` edges after ``ring_rst_n`` rises, so start the first frame
   at the third edge or later.
4. Send passes on the fail ports once ``failP_ready`` rises.

Running MBIST
-------------

1. Assert ``core_rst_n`` and set ``mbist_mode`` to 1 while it is asserted.
2. Release ``core_rst_n``. The controller starts on its own.
3. Wait for ``mbist_done``. The specification gives the cycle count.
4. Read ``mbist_fail``, or read MBIST_LO and MBIST_HI over the ring to find
   the failing macros.
5. Assert ``core_rst_n``, set ``mbist_mode`` to 0 and release the reset. The
   results stay readable on the ring until the next session or a ring reset.

Scan
----

Set ``test_mode`` to 1 while ``core_rst_n`` is asserted, and keep it at 1 for
the whole test. The block has 20 chains (``scan_in`` and ``scan_out``), which
shift on ``core_clk`` at 25 MHz while ``scan_en`` is 1. The reset
synchronizers pass ``core_rst_n`` and ``ring_rst_n`` straight through in test
mode, so your patterns control the resets directly.

Reading the drop counts
-----------------------

Write 1 to CONTROL bit 0, wait until STATUS bit 1 is set, and then read the
DROP registers. A counter saturates at 0xFFFF and is cleared only by the core
reset, so work with the difference between two snapshots.

Using the line lists
--------------------

Each lane carries the lists of two partitions, and their entries can
interleave. Separate them by site[3:2] of ``ll_data``. A set must-repair flag
is final. When a list is marked partial, its line can have more entries in
other lists of the same pass, so add up the counts of one line over the pass
before you decide on a clear flag. Every pass of every partition ends with
exactly one ``ll_pass_end``, on an empty entry if the pass left no list.
