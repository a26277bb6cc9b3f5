Release 1.2
===========

Release 1.2 is one ``make signoff`` in a fresh clone of fd1f490 with an
empty build folder. It started at 2026-12-27 19:18:27 and ended at
2026-12-28 00:24:46, 5 h 6 min 19 s later, with exit 0
(``build/signoff/duration.txt``).
The thread counts are pinned: the partition's layout stages run on 8
threads (synthesis, floorplan and placement on 4), the top's on 12 and the
ECO stage on 4. The partition's sign-off run uses 4 jobs, each top-level
sign-off run 8, and the own checks run four at a time. No commit was
pulled into the clone during the run.

The make built both levels from the frozen sources, as release 1.1 did.
It then applied the patches in ``eco/`` to a copy, synthesized the patched
top and ran the ECO stage on the top's final database. It ran the sign-off
command on ``fmu_part``, on ``fmu_top`` and on the ECO's configuration
(``signoff/fmu_top_eco.toml``), and every own check on the ECO'd top. The
change is that a spare threshold of 0xFF turns must-repair off (the
interface guide, section *Line-list output*; the specification, section
*Release 1.2 change*).

**Verdicts.**

- signoff fmu_part of 2026-12-27 21:34: SIGNOFF PASS, 30 checks (setup
  +0.224 ns, hold +0.099 ns, DRC in 2,750 s).
- signoff fmu_top of 2026-12-28 00:00, the base top: SIGNOFF PASS, 31
  checks (setup +0.015 ns, hold +0.057 ns, DRC in 5,584 s).
- signoff fmu_top_eco of 2026-12-28 00:24, the ECO'd top: SIGNOFF PASS, 32
  checks, with ``frozen``, ``goals`` and ``record`` among them (setup
  +0.015 ns, hold +0.057 ns, DRC in 5,828 s). ``faults`` and ``rebuilt``
  are not applicable: the configuration lists no fault and no rebuilt
  view.
- own-checks of 2026-12-28 00:04, on the ECO'd top: all 13 pass.

``signoff/pending`` is empty, and the make exited 0. The partition's and
the base top's figures equal those of the release 1.1 run, and the ECO'd
top's those of the full sign-off run of the trial ECO (signoff
fmu_top_eco of 2026-12-27 21:02), apart from the simulator's own run
time.

Timeline
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Partition synthesized, placed, tree built, globally routed
     - 19:19, 19:22, 19:25, 19:32
   * - Partition routed, final (two repair rounds), GDS
     - 20:05, 20:43, 20:45
   * - Top synthesized, placed, tree built, globally routed
     - 20:48, 20:55, 20:58, 21:04
   * - signoff-record fmu_part
     - 21:03
   * - signoff fmu_part (DRC 2,750 s)
     - 21:34
   * - Top routed, repaired on the routes, ECO of its own flow, GDS
     - 21:36, 22:00, 22:25, 22:27
   * - Patched sources and their synthesis
     - 22:27, 22:28
   * - signoff-record fmu_top
     - 22:45
   * - ECO stage (eco-layout), GDS
     - 22:44, 22:47
   * - Views of the released top
     - 22:53
   * - signoff-record fmu_top_eco
     - 23:08
   * - signoff fmu_top, base top (DRC 5,584 s)
     - 00:00 (2026-12-28)
   * - own-checks on the ECO'd top
     - 00:04 (2026-12-28)
   * - signoff fmu_top_eco (DRC 5,828 s)
     - 00:24 (2026-12-28)

The make took 5 h 6 min 19 s, against the aim of about five hours. The
two top-level sign-off runs overlapped from 22:47 to 00:00, and the own
checks ran beside them. The ECO's sign-off run, which can start only once
the ECO stage has written its GDS, ended last, on its DRC deck (5,828 s).

The record runs (``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``) ran
beside the make on each level's final files, and on the ECO's final files
as ``fmu_top_eco``. The ECO configuration had no row in
``runs/signoff.csv`` before this run, and its record check needs one: a
full sign-off run of the configuration on a trial ECO (see *Release 1.2
ECO, trials on release 1.1's top*) failed on that alone. The trial's
figures were put into the clone's ``runs/signoff.csv`` before the make
reached the ECO's sign-off run. The record run on this run's own ECO files
then wrote them again, and they came out the same.

The base top is release 1.1's
-----------------------------

The partition and the base top of this run are those of the release 1.1
run (cd1caf9, whose flow and design content this commit keeps) to the
byte. Every database, netlist and DEF that the two runs wrote at both
levels is the same, with one exception: nine bytes of the partition's
``cts.odb`` differ, and every later database of the partition is the same
again. The SPEF files differ only in their date line. The partition's views
for the top, the ECO stage's final database, DEF and netlist are the same
as those of the trial ECO on release 1.1's top (eco-layout of
2026-12-27 17:04). So the own checks of release 1.1 (own-checks of
2026-12-27 17:37) are the own checks of this run's base top, and the figures
"before the ECO" below are taken from them where the make ran the own checks
on the ECO'd top alone.

The two make runs were six hours apart, under different loads, on the
same machine. This shows that the flow repeats on this machine at the
pinned thread counts. It does not show that it repeats on another machine
of the kind.

ECO figures against the targets
-------------------------------

The targets were set in the specification (section *Release 1.2 change*,
*ECO targets*) from the gate-level patch before the first ECO run. The
figures are those of the sign-off command's ``frozen`` check against the
start database, and its ``goals`` check judges them (signoff fmu_top_eco of
2026-12-28 00:24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Release 1.2
   * - cells_added
     - at most 16
     - 13
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - at most 4
     - 1 (``ll_ready_port_buffer``, sg13g2_buf_4 to sg13g2_buf_2)
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 48
     - 42

The 13 added cells are the patch's logic cells (``eco_*``). The stage
added no buffer and no delay cell for hold. It removed 18 filler cells
under the new cells and added 21 in the gaps left, which the sign-off
command counts in no figure. The ``[frozen]`` table's items (ports, pins,
pin order, outline, clock tree, placement, logic and netlist) read 0
changes outside the listed exceptions.

What the ECO changed
--------------------

- A decode on each of the ring's core-domain threshold copies
  (``THRESH_ROW`` and ``THRESH_COL``): an ``sg13g2_nand4_1``, an
  ``sg13g2_nand3_1`` and an ``sg13g2_nor3_2``, whose output is 1 at 0xFF
  alone.
- The load term (one ``sg13g2_nand2b_1``, ``ll_ready`` or not
  ``ll_valid``) and two masks (``sg13g2_and2_1``), which both lanes share.
- In each lane, an ``sg13g2_mux2_1`` selected by the skid head's key order,
  and an ``sg13g2_nor2b_1`` that clears the must-repair register's next
  state where the mask is 1.
- ``ll_ready_port_buffer`` resized in place from ``sg13g2_buf_4`` to
  ``sg13g2_buf_2``.
- 42 nets routed again: the 36 that the stage touches (13 new and 23 of
  the start, as the specification counts them) and 6 neighbours that the
  router took up beside them. No cell moved. The partitions, with their
  views and GDS, and the top's ports, pins, outline, registers, clock tree
  and power grid are those of the start.

The patched synthesis has 27,873 cells with buffers and ties aside, against
27,918 in the frozen synthesis (the size check's count, at most 34,500).
The ECO'd layout has 42,774 placed cells, against 42,761.

Margins before and after the ECO
--------------------------------

"Before" is this run's base top: its sign-off run (signoff fmu_top of
2026-12-28 00:00), the top's final stage for the electrical margins, and,
for flat timing, skew and the port budgets, the own checks of release 1.1
on the same files (own-checks of 2026-12-27 17:37). "After" is the ECO'd top:
signoff fmu_top_eco of 2026-12-28 00:24, the ECO stage's final report, and
the own checks on the ECO'd top (own-checks of 2026-12-28 00:04).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Margin
     - Before the ECO
     - After
   * - Top setup, func and mbist, slow
     - +0.0155 ns (link 1's ``read_written``)
     - +0.0155 ns (the same path)
   * - Top setup, func and mbist, typical and fast
     - +1.624 ns, +2.316 ns
     - +1.610 ns, +2.296 ns
   * - Top setup, shift, slow
     - +2.228 ns
     - +2.228 ns
   * - Top hold, func and mbist, at slow, typical and fast
     - +0.151, +0.119, +0.089 ns
     - +0.151, +0.119, +0.089 ns
   * - Top hold, shift, fast
     - +0.0573 ns
     - +0.0572 ns
   * - Flat setup, func and mbist at slow and fast
     - +0.015 ns, +2.285 ns
     - +0.015 ns, +2.265 ns
   * - Flat setup, shift at slow and fast
     - +2.267 ns, +6.068 ns
     - +2.267 ns, +6.068 ns
   * - Flat hold, slow; func and mbist at fast; shift at fast
     - +0.151 ns; +0.085 ns; +0.027 ns
     - +0.151 ns; +0.085 ns; +0.027 ns
   * - Clock insertion and skew across both levels, slow (limits 5.1 and
       0.7 ns)
     - 3.469 ns, 0.434 ns
     - 3.469 ns, 0.434 ns
   * - The same at fast
     - 1.544 ns, 0.197 ns
     - 1.544 ns, 0.197 ns
   * - Sign-off clock skew, port skew and clock-pin slew
     - 0.538 ns, 0.365 ns, 74.3 ps
     - 0.538 ns, 0.365 ns, 74.3 ps
   * - Least port-budget side, setup (fail input, top side, slow)
     - +0.137 ns
     - +0.137 ns
   * - Least port-budget side, hold (spill output, partition side, fast)
     - +0.021 ns
     - +0.021 ns
   * - Test output setup, top side, slow
     - +0.525 ns
     - +0.525 ns
   * - Worst slew on the final database (flow's extraction, slow)
     - 79.4% (``_30750_/A2``, 1.990 of 2.507 ns)
     - 79.4% (the same pin)
   * - Worst capacitance on the final database
     - 93.9% (``place15519/X``, 281.6 of 300 fF), 3 pins above 90%
     - 93.9% (the same pin), 3 pins above 90%
   * - Sign-off electrical, slow: worst slew, capacitance and fanout
     - 0.4113 of 0.5952 ns, 281.6 of 300 fF, 7 of 8
     - the same pins and figures
   * - IR drop, VDD and VSS
     - 0.273%, 0.226%
     - 0.273%, 0.226%
   * - Power (typical, workload)
     - 327.715 mW
     - 327.72 mW
   * - Idle power against full load
     - 10.2% (32.674 of 320.113 mW)
     - 10.2% (32.675 of 320.122 mW)

Every port-budget side at slow and fast is the same before and after, to
the last digit that the check prints. The ECO spends no margin that a
sign-off or own check binds on. Setup at the typical and fast corners
lost 14 and 20 ps, on paths that keep more than 1.6 ns, and flat setup at
fast 20 ps.

Endpoint by endpoint, ``scripts/slack_compare.py`` compares the two
sign-off runs' timing tables (signoff fmu_top of 2026-12-28 00:00 against
signoff fmu_top_eco of 2026-12-28 00:24; its output is in
``runs/excerpts/release-1.2-slack-compare.txt``). Both runs time the same
endpoints in every mode and corner (29,314 in func at each corner). In func
mode at the slow corner:

- 270 setup endpoints lost more than 10 ps. The largest loss is the
  ``ll_valid`` output, from +2.911 to +2.598 ns: the load term's new input
  hangs on the ``ll_valid`` register's output net (``ll_valid_port``),
  which also drives that port. Next come scan data inputs fed from
  registers whose outputs gained a load, by up to 0.303 ns with more than
  6 ns left. The least slack left among the 270 is lane 1's list
  counters, +0.153 ns, which lost 22 ps.
- 28 hold endpoints lost more than 10 ps, the least slack left among
  them ``ll_colmajor[0]`` at +0.505 ns.

At the fast corner, 133 setup endpoints lost more than 10 ps, the least
left +2.296 ns, and 7 hold endpoints, the least left the must-repair
register of lane 0 at +0.239 ns (from +0.307 ns), whose next state now
passes the patch. The ECO added no delay cell: at placement the least
hold of a new path was +0.150 ns at fast, above the stage's hold margin.

The ECO stage's own timing on the flow's extraction (eco-layout of
2026-12-27 22:47) shows where the change lies:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Endpoint group (slow setup; fast hold)
     - Before the ECO
     - After
   * - Lane 0 list counters
     - +0.764 ns; +0.242 ns
     - +0.766 ns; +0.242 ns
   * - Lane 1 list counters
     - +0.231 ns; +0.242 ns
     - +0.209 ns; +0.242 ns
   * - ``ll_repair[0]``
     - +0.592 ns; +0.307 ns
     - +0.472 ns; +0.220 ns
   * - ``ll_repair[1]``
     - +0.959 ns; +0.160 ns
     - +0.793 ns; +0.198 ns

Lane 1's list counters lose 22 ps of setup at slow to coupling beside
the new decode wires, as in the trials. They keep +0.209 ns, and they are
not among the top's worst paths.

Tests of the change
-------------------

- The testbench's twelve runs pass on the patched RTL (bench, 16 of 16
  items) and in gate simulation of the patched synthesis and the ECO'd
  netlist, from three random starts and from all ones (gatesim, 24 of 24
  items), in signoff fmu_top_eco of 2026-12-28 00:24.
- Coverage of the patched top: lines 100% (1,229 of 1,229), branches
  99.82% (543 of 544); the bar is 90%.
- Mutants of the patched top: 93.3% of 30 (28 caught, 2 proved
  equivalent) and 90% of 20 in control logic (18 caught, 1 proved
  equivalent), against bars of 85% and 70%. The four survivors lie in the
  partition's heads, a reset synchronizer's test bypass, the builder's
  busy flag and the spill allocator's tree, none in the lanes.
- Equivalence: the ECO'd netlist's 6,034 registers' next states, clocks
  and resets, and its 124 outputs, are proved equal to the patched
  synthesis (equiv). The ECO'd netlist is proved equal to the patched RTL
  for all 6,038 registers (rtl). This proves the form of the patch that the
  stage applies, with the lists of more than 255 entries.
- The lane test is not part of ``make signoff``. It runs in ``make ci``:
  the CI dry run of 531b22d (the same sources) passed it on the patched
  lanes (0 errors in 28,235 cycles) and saw it fail on the frozen lanes (16
  errors, every one a list of 256 or 300 entries flagged at 0xFF).
- ``make eco-equiv`` (in ``make ci``) proves the lanes with the first form
  of the patch, not the applied one.

Own checks on the ECO'd top
---------------------------

All 13 own checks pass on the ECO'd top (own-checks of 2026-12-28
00:04), on the ECO configuration's netlist and parasitics and the partition's:
utilization 53.4% and 53.2%, three channels of 15.36 um, clock insertion
and skew across both levels as above, flat timing in func, mbist and shift
at slow and fast, TopMetal2 spacing, the spill links' loads (worst 0.2383
pF and 1.6835 ns), every port-budget side at slow and fast, idle power at
10.2% of full load, four-state after reset on the patched RTL, the
patched synthesis and the ECO'd netlist, shift through all 4 partition
chains and 20 top chains, and the netlist MBIST with the one-macro fault
(10,263 cycles).

Not run, and open
-----------------

- The specification plans two faults of the ECO's sign-off configuration,
  the lanes' muxes with their inputs swapped and the patch without its
  load term, each planted in a copy of the ECO'd netlist, on which the
  testbench must fail. They are not written: the configuration lists no
  fault ("N/A faults no [[fault]] is listed for this run"), so the
  port-level cases of the change have not been shown to catch a faulty
  patch. The ``rtl`` and ``equiv`` checks prove the applied patch.
- ``make eco-equiv`` proves the lanes with the first form of the patch.
- The lane test runs in ``make ci`` and not in ``make signoff``.
- The make ran the own checks on the ECO'd top only. Those of the base top
  are release 1.1's, on files that are this run's to the byte.
- Lane 1's list counters lose 22 ps of setup at slow beside the new
  decode wires. Double spacing or another corridor for those wires was
  not tried.
- The three margins of release 1.1 within 0.03 ns (the top's setup on
  link 1, flat hold in shift at fast, the partition's side of the spill
  output hold at fast) stay as they were. Each needs a layout pass of a
  frozen level.
- The stage-by-stage repeat on another machine of the kind was not made.
