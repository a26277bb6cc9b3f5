Integration of the fail-bitmap sort-merge unit
==============================================

You receive the FMU as one hardened block, ``fmu_top``, with its four
partitions inside. The Makefile builds its views for chip integration: GDS,
LEF, Liberty, the netlist, SPEF and the SDC of each mode. The ports and ring
registers are described in *Interface of the fail-bitmap sort-merge unit*,
and the sizes, budgets and floorplan in *Fail-bitmap sort-merge unit
specification*.

Hand-off views
--------------

``make views``, which ``make signoff`` runs, writes the views of both levels
from the final databases of that run. No view is committed. The views of
``fmu_top`` are in ``build/views/fmu_top/`` and those of the partition in
``build/views/fmu_part/``, each file named after its level. You integrate
``fmu_top``. Use the partition's views where you time or verify below the top,
because the top's netlist instantiates ``fmu_part`` as a cell and its SPEF
holds only the nets of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``fmu_top.gds``
     - Layout for the chip's stream, with the layout of the partitions and
       SRAMs merged in.
   * - ``fmu_top.lef``
     - Abstract for floorplanning and routing. Metal1 to TopMetal2 are
       blocked over the block, and the supplies are pins on TopMetal2.
   * - ``fmu_top_slow.lib``, ``fmu_top_typ.lib``, ``fmu_top_fast.lib``
     - Timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C, SRAMs at -55 C) corners, for timing the chip with
       the block as one cell.
   * - ``fmu_top.v``
     - Netlist for gate-level simulation, equivalence and LVS.
   * - ``fmu_top_slow.spef``, ``fmu_top_typ.spef``, ``fmu_top_fast.spef``
     - Parasitics of the block's nets at each corner, for timing the chip
       with the block's netlist.
   * - ``fmu_top_func.sdc``, ``fmu_top_mbist.sdc``, ``fmu_top_shift.sdc``,
       ``fmu_top_capture.sdc``
     - Constraints of the functional, MBIST, scan-shift and scan-capture
       modes. The partition has no capture mode.

The timing models are written in the functional mode with ``scan_en`` left
free, which gives the scan pins arcs as well. ``test_mode`` and ``mbist_mode``
are held at 0 and have no arcs. Time the test modes with the netlist, the SPEF
and the SDC of that mode. The minimum and maximum clock tree paths of
``core_clk`` in a model include the clock trees of the partitions.

The corner SPEF files are one nominal extraction with its capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast one. To time the block flat,
read the top's SPEF and the partition's SPEF once for each instance
(``u_part0`` to ``u_part3``).

In the SDC files the port delays count from the register whose clock arrival
is nearest the mean at all three corners, named with ``-reference_pin``. That
pin lies inside the block. Read these files with the netlist of the block, not
with its Liberty model.

Each view is checked as it is written, and ``make views`` fails on a missing
input and on a netlist or SPEF that does not match the database.

Placement and power
-------------------

The block is 3,927 x 2,434 um. This outline was fixed at RTL freeze, and the
floorplan section of the specification gives its derivation. The fail ports
are on the north edge, each group above its partition. Place the capture logic
of the tester to the north. The line-list output is on the east edge, and its
budget assumes that the repair-analysis engine is across the die. Clock,
reset, ring, scan and MBIST pins are on the south edge.

The block presents its supplies on TopMetal2. Connect your grid to them on
TopMetal2 and keep the kit's TM2.bR spacing where your straps run beside the
block's. The block's share of the 3% static IR drop is 2.0% in each partition
and 1.0% at the top. Of that share, the routed layout of the second pass uses
0.136% in the partition and 0.189% at the top. Budget the drop of your grid up
to the block's pins on top of that share.

Clocks and constraints
----------------------

Drive ``core_clk`` at 120 MHz and ``ring_clk`` at 25 MHz, with no phase
relation between them. Declare the two clocks asynchronous in your
constraints. In shift and capture ``core_clk`` runs at 25 MHz and the block moves its
ring registers onto it. The insertion delay of the block from the ``core_clk``
pin is given in its Liberty view. Balance your tree to that figure. The port
budgets in the block's SDC count from the mean clock arrival at its registers.

Partition port budgets
----------------------

Each partition is hardened and signed off separately, and its SDC gives each
port a budget. The budget is the delay outside the partition, counted from the
clock arrival at the partition's reference register, which is the register
nearest the mean clock arrival of the partition's registers. A latest time
counts from its late arrival and an earliest time from its early arrival. The
data ports are registered on the partition's side, and the test pins and the
core reset are static or bounded apart. The budgets follow from the budgets of
the top, from the wire between the top's pin or register and the partition
pin, and from the clock plan of the specification.

The fail ports have 3.3 ns outside the block in func and mbist mode and 40% of
the 40 ns period in shift mode. No register of the top stands between a
``failP_*`` pin and its partition. The path consists of a port buffer, less
than 100 um of wire across the north band, and the delay cells that hold under
OCV needs there (about 0.6 ns at the slow corner on the third pass). The path
is given 1.2 ns, which leaves the partition 4.5 ns on its fail inputs (17.2 ns
in shift mode). Their minimum is -0.1 ns. The partition holds data that
changes up to 0.1 ns before the early clock arrival at its reference register,
which covers the derate on the top's tree below the buffer that the two share.
``in_ready`` needs no delay cell on its way to ``failP_ready``. The top keeps
0.4 ns there, and the partition gets 3.7 ns (16.4 ns). The flops of the top
are balanced to the clock latency of the partition, and the mean arrivals of
the two levels are therefore taken as equal. Any offset between them comes off
the top's share.

The spill link, the merged stream, the MBIST bus and the drop count run
from a register in one level to a register in the other. Of the 8.333 ns
period, 0.25 ns go to setup uncertainty, 0.7 ns to the skew allowed between
the two registers (the specification's skew limit across both levels) and
0.3 ns to the 5% derate on their clock paths below the buffer that they
share. Each level keeps 3.5 ns of the 7.08 ns left for its register, logic
and part of the wire, and 0.08 ns is spare. The partition's budget is
therefore 8.333 - 0.25 - 3.5 = 4.583 ns. In shift mode the partition keeps
the same 3.5 ns, which leaves 36.25 ns outside.

The test and static pins get 40% of the period at the south pins of the block.
Their path crosses the spine and the macro row, about 500 um of buffered wire.
That wire is given 1.6 ns, which leaves the partition 4.933 ns (17.6 ns in
shift mode). The third pass measured 1.27 to 1.34 ns on that wire at the slow
corner. In each mode ``test_mode``, ``scan_en`` and ``mbist_mode`` are held by
case analysis and ``part_id`` is tied. Only ``scan_in`` and ``scan_out`` carry
timed paths.

The core reset is asserted asynchronously and has no hold check. The top
bounds it to one period from the ``core_rst_n`` pin, with clock latency
ignored. The partition keeps 4.0 ns from its pin to its reset synchronizer
(in test mode, to every flop it clears), which leaves the top 4.333 ns up to
each partition pin.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 14 8 8 18

   * - Group
     - Partition ports
     - Top's budget
     - Wire and clock
     - Func, mbist
     - Shift
     - The top must meet
   * - Fail port
     - ``in_valid``, ``in_data``, ``in_last``, ``in_colmajor`` in
     - 3.3 ns at ``failP_*`` (shift 16.0 ns)
     - 1.2 ns for the port buffer, hold delay cells and the north wire
     - 4.5 ns, minimum -0.1 ns
     - 17.2 ns
     - 1.2 ns from ``failP_*`` to the partition pin, and no change earlier
       than 0.1 ns before the partition's early clock arrival
   * - Fail ready
     - ``in_ready`` out
     - 3.3 ns at ``failP_ready`` (shift 16.0 ns)
     - 0.4 ns for the north wire and the port buffer
     - 3.7 ns
     - 16.4 ns
     - 0.4 ns from ``in_ready`` to ``failP_ready``
   * - Spill link
     - ``sp_req_ready``, ``sp_rsp_*`` in, ``sp_req_valid``,
       ``sp_req_write``, ``sp_req_slot``, ``sp_req_head``, ``sp_req_data``
       out
     - 3.5 ns for the top's register, logic and wire
     - 0.25 ns uncertainty, 0.7 ns skew, 0.3 ns derate
     - 4.583 ns
     - 36.25 ns
     - Inputs at the pin within 4.583 ns of the partition's clock, outputs
       taken in 4.583 ns before the next edge
   * - Merged stream
     - ``ms_ready`` in, ``ms_valid``, ``ms_data``, ``ms_last``,
       ``ms_empty``, ``ms_partial``, ``ms_pass_end``, ``ms_colmajor`` out
     - As the spill link
     - As the spill link
     - 4.583 ns
     - 36.25 ns
     - As the spill link
   * - MBIST bus
     - ``bist_valid``, ``bist_port``, ``bist_write``, ``bist_addr``,
       ``bist_data`` in, ``bist_fail`` out
     - As the spill link
     - As the spill link
     - 4.583 ns
     - 36.25 ns
     - As the spill link
   * - Drop count
     - ``drop_count`` out, read by the ring through the top's snapshot
       register
     - As the spill link
     - As the spill link
     - 4.583 ns
     - 36.25 ns
     - As the spill link
   * - Test
     - ``test_mode``, ``scan_en``, ``mbist_mode``, ``scan_in``,
       ``part_id`` in, ``scan_out`` out
     - 40% of the period at the south pins (3.333 ns, shift 16.0 ns)
     - 1.6 ns for about 500 um across the spine
     - 4.933 ns
     - 17.6 ns
     - 1.6 ns from the south pin to the partition pin and back
   * - Core reset
     - ``core_rst_n`` in
     - 8.333 ns from the ``core_rst_n`` pin
     - Clock latency ignored
     - 4.0 ns inside
     - 4.0 ns inside
     - 4.333 ns from the ``core_rst_n`` pin to each partition pin

A partition output of a registered group settles 3.5 ns after the partition's
clock (8.333 - 0.25 - 4.583), and the top's wire, logic, setup time and clock
skew at its capturing register must fit into the 4.583 ns that remain. Every
minimum delay but the fail inputs' is 0. The top must therefore not change a
partition input before the early clock arrival at the partition's reference
register, or a fail input more than 0.1 ns before it. A partition output can
change 0.05 ns after the late arrival, and the top's receiving register covers
the rest of its hold time with the delay cells that the hold repair adds where
a boundary path is short (see the specification's section on hold budgets).

Checking the budgets
~~~~~~~~~~~~~~~~~~~~

``make own-port-budgets`` reads both levels flat, as the flat timing check
does, from the netlists and parasitics that their sign-off runs leave, and
fails if any of them is missing. You can name other files in
``FLAT_TOP_NETLIST``, ``FLAT_PART_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_PART_SPEF``, one corner at a time. It runs func mode at the slow and
fast corners. ``BUDGET_MODES="func mbist"`` adds mbist mode, and
``BUDGET_CORNERS`` picks the corners. Shift mode is not judged, because the
scan enable cuts every functional port path there, and the scan pins are
timed in func mode.

For every path that crosses a partition pin, the check splits the flat slack
at the pin. On an input the top's side ends at the time that the partition's
budget gives it, and on an output the partition's side ends at the time that
its budget requires. The other side takes the rest, so the two add up to the
flat slack. Those times count from the reference register of the partition as
its sign-off sees it, with no derate above its clock pin. The derate on the
clock tree of the top is therefore left on the top's side. Because the flat
parasitics give no arrival at the hierarchical pin itself, the whole net that
crosses the boundary counts on the top's side too.

The check reports both sides of setup and hold for each group in
``build/checks/port_budgets/MODE_CORNER.txt``. It fails when either side is
negative, when a group's pattern matches no pin, when a pin that the other
level reads carries no timed path, or when a partition pin is in no group.
Pins held by case analysis or a tie and pins that nothing reads are counted
but not judged. ``make own-port-budgets-selftest`` shows the check failing
on a missing netlist and on the budgets of
``tests/cases/port_budgets_tight.tcl``.

Checks of the released top
--------------------------

``make signoff`` builds both levels from a clean checkout and runs the
sign-off command on ``fmu_part`` and ``fmu_top``. Once the partition is
routed, its sign-off run overlaps the top's flow. The own checks run on the
routed top from the moment that the top's sign-off run has extracted its
parasitics, beside its DRC deck. The make writes its start, end and duration
to ``build/signoff/duration.txt``, and it fails if either sign-off run or any
own check fails, except for a check that ``signoff/pending`` lists. The logs
of the own checks are in ``build/own/``.

The own checks read the top's files from the variables ``OWN_TOP_SIGNOFF``
(the sign-off run's netlist and parasitics), ``OWN_TOP_DB``, ``OWN_TOP_GDS``,
``OWN_TOP_NETLIST``, ``OWN_TOP_SYNTH`` and ``OWN_TOP_SOURCE``, and the
partition's sign-off files from ``OWN_PART_SIGNOFF``. Each defaults to the
file that ``make signoff`` writes in ``build/``. Set them to check a copy.
The idle-power and four-state scripts read the top's files at fixed paths,
so for a top elsewhere they run in ``build/activity/root``, a folder of
links to its files, and write their results below it.

Bringing the block up
---------------------

1. Assert ``core_rst_n`` and ``ring_rst_n`` for at least their minimum
   lengths, with ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0.
2. Release both resets, in either order.
3. Write THRESH_ROW and THRESH_COL over the ring if the defaults do not suit
   your spare rows and columns. The ring ignores the bytes of the first 2 or
   3 ``ring_clk`` edges after ``ring_rst_n`` rises. Start the first frame at
   the fourth edge or later.
4. Send passes on the fail ports once ``failP_ready`` rises.

Running MBIST
-------------

1. Assert ``core_rst_n`` and set ``mbist_mode`` to 1 while it is asserted.
2. Release ``core_rst_n``. The controller starts by itself.
3. Wait for ``mbist_done``. The specification gives the cycle count.
4. Read ``mbist_fail``, or read MBIST_LO and MBIST_HI over the ring to find
   the failing macros.
5. Assert ``core_rst_n``, set ``mbist_mode`` to 0 and release the reset. The
   results stay readable on the ring until the next session or a ring reset.

Scan
----

Set ``test_mode`` to 1 while ``core_rst_n`` is asserted, and keep it at 1 for
the whole test. The block has 20 chains (``scan_in`` and ``scan_out``), which
shift on ``core_clk`` at 25 MHz while ``scan_en`` is 1. In test mode the reset
synchronizers pass ``core_rst_n`` and ``ring_rst_n`` straight through, and
your patterns control the resets directly.

Reading the drop counts
-----------------------

Write 1 to CONTROL bit 0, wait until STATUS bit 1 is set, and then read the
DROP registers. A counter saturates at 0xFFFF and is cleared only by the core
reset. Work with the difference between two snapshots.

Using the line lists
--------------------

Each lane carries the lists of two partitions, and their entries can
interleave. Separate them by site[3:2] of ``ll_data``. A set must-repair flag
is final. When a list is marked partial, its line can have more entries in
other lists of the same pass. Before you decide on a clear flag, count the
distinct records (``ll_data``) of one line over the lists of the pass. Each
pass of each partition ends with a single ``ll_pass_end``, carried on an
empty entry if the pass left no list.
