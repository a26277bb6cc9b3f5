Release 1.1, first run
======================

The first run of release 1.1 was one ``make signoff`` in a fresh clone of
b486109 with an empty build folder, started at 2026-12-27 07:34:45 on the
pinned thread counts (partition layout on 8 threads with synthesis,
floorplan and placement on 4, top on 12, the partition's sign-off run on 4
jobs and the top's on 8). The commit that recorded it is tagged
``v1.1-rc1``. Release 1.1 itself is the later run of cd1caf9 (record
*Release 1.1*), which closed the two misses below.

**This run did not sign off.** The partition passes the sign-off command
(signoff fmu_part of 2026-12-27 10:13, 30 checks). The top fails its
electrical check on one pin's slew at the slow corner, 2.532 ns against
2.507 ns, and passes every other check (signoff fmu_top of 2026-12-27
12:38). Of the own checks, the top's side of the test group's output budget
misses by 0.122 ns, and the make's own step counts the utilization check as
failed because it was stopped (see below); run by hand on the same files it
passes. The two misses stood in ``signoff/pending``.

The release changes the flow, not the RTL:

- The top's detour copies remove their left-over buffers in the order of
  the net names (85113a7). The top's repair stage then repeated at every
  thread count and load tried (see `Where the layouts parted`_).
- The first cell of every read-data net of the twelve macros and the cells
  after it up to the wrapper's capture register are placed against the
  macro pin before global placement (``read_capture.tcl``, b486109).
- A clock gate's far cluster of registers gets a twin gate of its own in
  the partition's tree, which takes the ingest unit's drop counters off a
  leaf 600 um away (``cts.tcl``, b486109).
- Every repair of the partition keeps 20% below the slew and capacitance
  limits, the final stages of both levels repair whenever a pin is above
  90% of a limit and report the worst of each class with each macro's
  worst read-pin load (``electrical.tcl``), and the top's ECO buffers the
  drivers of pins above 90% of their slew limit as well (36edf6c).
- Hold repair keeps 0.08 ns in the partition and 0.09 ns at the top (was
  0.04 to 0.05 ns).

Two commits reached the clone while the make ran. At 08:47 the checkout
moved to 8781bc1, whose electrical report reads fanout lines over their
limit and divides fanout as a real. The partition's first repair round on
the routes had started at 08:27 on the previous script, and every later
session read the new one. The change touches only the reported fanout
line, not the repair's trigger, which counts slew and capacitance. At 10:05
the checkout moved to 36edf6c, whose ECO also buffers the drivers of pins
near their slew limit. The top's final stage, the only one that reads that
script, started at 10:45 on it. So every layout stage ran on the content of
36edf6c, up to that report line.

The first of those changes cost the own step one check. The partition's
final stage had digested its scripts at 08:27, before the change, so when
the own step's utilization check asked make for both levels' GDS at 11:17,
make found that stage out of date and started it again. It was stopped at
11:53, after its first round had rewritten ``repaired.odb`` and before it
wrote a final database (``final.odb`` kept the SHA-256 that the
partition's sign-off run had read, ``fad0fb9e...``). The own step
therefore counts the utilization check as failed (exit 143). The check
was then run by hand on the make run's final databases, with ``make -o``
on both GDS files so that nothing was rebuilt, and passed (53.3% and
53.0%).

Where the layouts parted
------------------------

A fresh clone of b70b12f (the seventh pass's design content) was built by
``make signoff`` on a second machine of the same kind (15 cores, Intel Xeon
with AVX-512, 47 GB, the same OpenROAD, Yosys and sign-off command). Its
partition signed off with the seventh pass's figures to the last digit,
and its top failed the electrical check on one read-data pin
(``u_spill0.u_macro/A_DOUT[63]`` at 66.54 fF against 64 fF), with setup
+0.069 ns and hold +0.052 ns where the seventh pass had +0.045 ns and
+0.030 ns. Its stage digests and the md5 of every database, netlist, DEF,
GDS and view were compared with the seventh pass's build:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Files
     - Against the seventh pass
   * - Every stage digest of the partition, and the top's synthesis,
       floorplan and placement digests
     - equal
   * - Every database, netlist and DEF of the partition, and the partition
       views that the top reads (LEF, Liberty, latency, SDC, stub)
     - equal
   * - The partition's GDS and its SPEF files
     - differ, as on every run (below)
   * - The top's ``synth.odb``, ``2_*.odb``, ``floorplan.odb`` and
       ``3_place.odb``
     - equal
   * - The top's ``3_repair.odb`` and every later top database and file
     - differ

The first stage whose result differs is the top's repair after global
placement, on equal inputs. Run again here from the seventh pass's
``3_place.odb`` at 12 threads, it gave ``c7325e53`` alone and ``0f69ad50``
beside two other runs, and ``6c3e3ff4`` at 1 and at 8 threads. Written
out, those databases have the same DEF, and their Verilog differs only in
the order of two net declarations (``net16574`` and ``net16575``, or
``detour3__43153__net`` and ``detour3__51852__net``). The cells, places and
connections are the same and the order of the objects in the database is
not. Later stages walk the database in that order, so the tree, the routes
and the repairs part from there.

The cause lay in the flow. The top's detour copies removed the buffers left
without loads by ``foreach net [lsort -unique $moved]``, which sorts the
nets' handles. A handle spells the object's address in memory, which
follows the allocator and the threads' timing, so the order of removal, and
with it the free database slots that the next buffers take, followed the
machine and its load. The removal now goes in the order of the net names.
From the same ``3_place.odb`` the stage then gave ``0f69ad50`` at 1, 4 and
12 threads, alone and under load.

The release run was then checked the same way. While its top was routed
and signed off, each top stage from placement to global routing ran again
from the run's own input file at 12 threads, under a load average of about
16 and at a lower priority (``nice -n 15``), and each result was compared
with the run's:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Result
     - From
     - md5 (first 8)
     - Against the run
   * - ``3_place.odb``
     - ``floorplan.odb``
     - ``1d483978``
     - equal
   * - ``3_repair.odb``
     - ``3_place.odb``
     - ``bac26eba``
     - equal
   * - ``4_stitch.odb``
     - ``placed.odb``
     - ``5abe2777``
     - equal
   * - ``4_tree.odb``
     - ``stitched.odb``
     - ``c3033006``
     - equal
   * - ``4_balance.odb``
     - ``4_tree.odb``
     - ``1b5abf36``
     - equal
   * - ``4_cts.odb``
     - ``4_balance.odb``
     - ``125ddb8c``
     - equal
   * - ``5_groute.odb``
     - ``cts.odb``
     - ``a1ea7f5a``
     - equal

The detailed route, the repair on the routes and the ECO were not run a
second time here. On this machine the seventh pass's top had matched the
sixth pass's netlist and DEF up to its ECO, and its final netlist and DEF
matched the ECO's trial. Whether a stage follows
the processor itself cannot be shown on one machine. The second machine's
partition, whose stages include detailed routing, matched to the byte, and
no top stage before the cause above differed.

The partition's GDS and SPEF differ on every run. The GDS holds the time of
writing in its library and structure headers: a second stream of the
seventh pass's DEF differed from that pass's GDS in BGNLIB and BGNSTR
records alone, out of 5,187,257. The SPEF header holds its date. Neither
changes the layout. The top's view digest reads the SPEF, so a rebuild
writes the views again, which came out equal on the second machine, and
the top's final stage digests the partition's GDS, so a rebuild reruns it.

Read data at the macro pins
---------------------------

Each wrapper captures its macro's read data in a register whose enable mux
is the first cell on the read-data net. Before global placement that cell,
and the cells after it up to the register, stand FIRM just outside the
macro edge under the pin, and the placer places the rest around them. No
read-data net had more than one load, so no buffer was needed::

   read capture: u_table0/u_macro 64 read pins, 192 cells placed against them, 0 buffers
   read capture: u_llbuf0.u_macro 64 read pins, 174 cells placed against them, 0 buffers
   read capture: u_spill0.u_macro 64 read pins, 154 cells placed against them, 0 buffers

The worst read-pin load of each macro at the slow corner, from the final
stage of each level on the flow's extraction, against 64 fF:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Macro
     - Pin
     - Release 1.1
     - Seventh pass
   * - ``u_table0`` (each partition)
     - ``B_DOUT[3]``
     - 9.51 fF
     - 32.3 fF (``B_DOUT[21]``)
   * - ``u_table1`` (each partition)
     - ``A_DOUT[17]``
     - 25.50 fF
     - 23.05 fF (``A_DOUT[25]``)
   * - ``u_llbuf0``
     - ``A_DOUT[29]``
     - 9.02 fF
     - 56.87 fF at sign-off over both buffers (``u_llbuf1``, ``B_DOUT[30]``)
   * - ``u_llbuf1``
     - ``B_DOUT[5]``
     - 12.23 fF
     -
   * - ``u_spill0``
     - ``A_DOUT[37]``
     - 10.20 fF
     - 66.54 fF on the second machine (``A_DOUT[63]``)
   * - ``u_spill1``
     - ``A_DOUT[6]``
     - 12.73 fF
     -

Sign-off's worst capacitance of the partition is that ``u_table1`` pin at
25.5 fF (signoff fmu_part of 2026-12-27 10:13). The seventh pass's column
comes from its sign-off runs and from the flow's report of its partition,
read again with the new report on its final files.

Electrical margins
------------------

Every repair of the partition keeps 20% below the Liberty limits of slew
and capacitance. The final stage of each level repairs on the routes
whenever a pin is above 90% of a slew or capacitance limit, and then
reports the worst of each class by its ratio to the limit. Sign-off
reports the pin with the least slack in each class, which for slew at the
top is also the worst ratio:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Class
     - Partition, flow (final stage)
     - Partition, sign-off
     - Top, sign-off (slow corner)
   * - Slew
     - 0.485 of 0.595 ns (81.5%, ``u_table1/u_macro/A_BIST_ADDR[6]``)
     - 0.485 ns of 0.5952 ns at slow, same pin
     - **2.532 of 2.507 ns (101%)** at
       ``gen_link[2].u_link.sp_rsp_head[1]$_DFF_P_/D``, 3 items fail
   * - Capacitance
     - 0.249 of 0.300 pF (82.9%, ``u_ingest/u_queue/head_data[10]``)
     - 25.5 of 64 fF at ``u_table1/u_macro/A_DOUT[17]``
     - 272.8 of 300 fF (90.9%) at ``place15498/X``
   * - Fanout
     - reported only
     - 6 of 8 (``clkbuf_5_5_0_core_clk_regs/X``)
     - items pass; the raw report lists ``_45513_/Y`` at 16 of 8, diodes counted

The partition meets the 10% margin in both classes. The top does not. Its
repair stage on the routes began from 110 pins above 90% (routed: a slew of
9.01 ns at ``_37646_/A``) and left 13; the ECO buffered the drivers of the
11 pins then above 90% of their capacitance limit and of 2 above 90% of
their slew limit, and its final extraction still read 3 above 90%::

   top: worst slew gen_link[2].u_link.sp_rsp_head[1]$_DFF_P_/D 2.53175 of 2.50740 (101.0% of the limit)
   top: worst capacitance place15498/X 0.27278 of 0.30000 (90.9% of the limit)
   top: 3 pins above 90% of a slew or capacitance limit

That register input is driven by an ``sg13g2_o21ai_1`` 500 um away. Before
the ECO it read under 90% (the pins then above it were buffered), and the
ECO's reroute took it over the limit. The top's repairs before the routes
keep no slew or capacitance margin (only the partition's and the final
stages' do), which leaves the routes to find such pins late. The flow's
fanout figures count the antenna diodes on a net (``_45513_/Y`` reads 16 of
8 in the flow), and sign-off's raw report lists them too, while its fanout
items pass.


Timing margins
--------------

The margins that the release keeps, against the seventh pass's. Sign-off
figures are the least over the three modes; the skew and budget figures
are the own checks' (own-checks of 2026-12-27 12:26).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Margin
     - Seventh pass
     - Release 1.1
     - Worst path now
   * - Top setup (sign-off, slow)
     - +0.045 ns
     - +0.096 ns
     - ``ll_ready`` to lane 1's list counters
   * - Top hold (sign-off, slow / fast)
     - +0.030 / +0.052 ns
     - +0.161 / +0.067 ns
     - fast in shift; in func +0.091 ns
   * - Partition setup (sign-off, slow)
     - +0.308 ns
     - +0.223 ns (shift), +0.276 ns (func)
     - ``u_table1`` read path in func
   * - Partition hold (sign-off, fast)
     - +0.050 ns
     - **+0.039 ns**
     - ``sp_rsp_slot[3]`` to ``grant_slot[3]``
   * - Flat setup / hold across both levels
     - +0.045 / +0.042 ns
     - +0.125 / +0.043 ns
     - hold in shift at fast; in func +0.073 ns
   * - Skew across both levels (limit 0.7 ns)
     - 0.696 ns
     - 0.621 ns (slow), 0.243 ns (fast)
     - latest sinks now the top's link registers of ``u_part3``
   * - Partition port skew (limit 0.5 ns)
     - 0.334 ns
     - 0.166 ns
     -
   * - Stream input hold, top side (fast)
     - +0.013 ns
     - +0.272 ns
     -
   * - Spill input hold, top side (fast)
     - +0.042 ns
     - +0.085 ns
     -
   * - Least partition side of a budget (fast)
     - not kept
     - **+0.027 ns** (spill output hold), +0.041 ns (fail input hold),
       +0.043 ns (stream output hold)
     -
   * - Test output setup, top side (slow)
     - met
     - **-0.122 ns**
     - ``u_part0/scan_out[2]`` to the ``scan_out[2]`` port

The drop counters' twin gate took the latest sinks of both levels away
from them: the partition's register clock spread fell from 0.520 to
0.284 ns at slow on its final database, its port skew halved, and the skew
across both levels fell by 0.075 ns. The top's hold margin of 0.09 ns
gave +0.067 ns or more at sign-off, and the read capture moved the top's
worst setup path off the ``u_llbuf0`` read path.

Three margins stay within reach of a 0.03 ns difference, and one budget
side misses:

- The partition's hold at fast (+0.039 ns) and the partition's sides of the
  spill output hold (+0.027 ns), fail input hold and stream output hold.
  The partition's flow repairs hold at +0.08 ns, and its final report read
  +0.081 ns on the same input path. The port delays count from a
  reference register that the SDC picks as the one nearest the mean
  register arrival (``at_mean_arrival``), at the time the SDC is read. The
  flow's repair sessions read the SDC before the routed parasitics, so the
  pick is made on other wires, and the register picked there arrives at
  0.961 ns at fast on the routes; sign-off, which reads its extraction
  first and one corner at a time, picks one at 0.920 ns. The flow's input
  paths at fast thus start 0.041 ns later than sign-off's. On the final
  files, a session that read the parasitics first read +0.039 ns on that
  path with the fast corner alone, as sign-off did, and +0.042 ns with
  both corners. The fix is to read the SDC again once the parasitics are
  in, or to repair the ports' hold in a session of the fast corner alone;
  either needs a new partition layout, which this release did not run.
- The top's side of the test group's output setup misses by 0.122 ns in
  func at slow, on the path from ``u_part0/scan_out[2]`` to the
  ``scan_out[2]`` port (5.055 ns against 4.933 ns). Its cause was not
  traced in this session.


The make signoff run
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Step
     - Ended
     - Result
   * - Partition synthesis, floorplan, placement, scan stitch (started
       07:34:45)
     - 07:39
     - 192 read-capture cells at each table
   * - Partition clock tree
     - 07:42
     - four twin gates, among them the drop counters' 1,506 um from the
       ingest gate; register clock spread 0.263 ns at slow
   * - Partition global and detailed route
     - 08:26
     - 0 router markers
   * - Partition repair on the routes (two rounds), final database and GDS
     - 09:16
     - 0 pins above 90% of a slew or capacitance limit, 0 router markers
   * - signoff-record fmu_part of 2026-12-27 09:38 (3 jobs)
     - 09:38
     - the partition's figures written to ``runs/signoff.csv``
   * - Partition views for the top
     - 09:19
     -
   * - signoff fmu_part of 2026-12-27 10:13 (4 jobs)
     - 10:13
     - **SIGNOFF PASS**, 30 checks, DRC in 3,296 s
   * - Top synthesis to global route
     - 09:36
     - 174 to 192 read-capture cells at each macro
   * - Top detailed route
     - 10:14
     - 0 router markers
   * - Top repair on the routes
     - 10:42
     - from 110 pins above 90% of a limit to 13
   * - Top ECO, final database and GDS
     - 11:10
     - 12 drivers buffered, 861 cells changed, 0 router markers, 0 nets
       over the antenna ratio
   * - signoff-record fmu_top of 2026-12-27 11:32 (3 jobs)
     - 11:32
     - the top's figures written to ``runs/signoff.csv``
   * - signoff fmu_top of 2026-12-27 12:38 (8 jobs)
     - 12:38
     - SIGNOFF FAIL on electrical alone: the register input and its driver's output on one net over their slew limit at slow, in 3 items; 30 checks pass, DRC clean in 5,291 s
   * - Own step (own-checks of 2026-12-27 12:26)
     - 12:26
     - 11 of 13 pass; the port-budget check misses (test output setup, top side, -0.122 ns), and the utilization check, stopped at 11:53, counts as failed (by hand at 11:54 it passes)

The two record runs ran beside the make, as in the seventh pass, so that
each level's record check compared the new figures. The machine ran the
check of stage repeatability above, two trials of the top on the seventh
pass's partition views and a CI dry run beside the make. Thread counts
were pinned, so the results are unaffected; the duration may be.

CI dry runs on clean clones with an empty home folder: b486109 passed in
19 min 47 s beside the make, and 36edf6c, the flow content of the release,
passed in 20 min 0 s.

