Seventh layout pass, one clean make signoff
===========================================

This pass is one ``make signoff`` in a fresh clone of 9826a8a with an empty
build folder, started at 23:07:46 on the pinned thread counts (partition
layout on 8 threads with synthesis, floorplan and placement on 4, top on
12, the partition's sign-off run on 4 jobs and the top's on 8). Every
figure of the README comes from it. It differs from the sixth pass (record
*Sixth layout pass, the top closed*) in two ways: the top's ECO stage holds
the partitions' inputs to their hold budgets, and the make starts the own
checks once the top's sign-off run has extracted its parasitics, so that
they run beside its DRC deck. The unused procedure for strings of repair
buffers left the top's flow in 69b5e28.

The clean-clone run of bf72053 (record *Sixth layout pass, the top
closed*) was stopped by the end of its session during its top's sign-off
run, and was not resumed. A clean clone of 69b5e28 started at 22:19 was
stopped at 23:07, in its partition's detailed routing, to make way for
this one.

Input hold budgets in the ECO
-----------------------------

The partition's SDC takes the data at each input as changing no earlier
than its reference register's clock plus the input's minimum delay (0, or
-0.1 ns at the fail inputs). The view's own hold check at an input is what
the partition needs after its internal delays, which it meets with room,
so the top's flow, which repaired hold against the view, left the top's
side of the spill input hold at -0.005 ns at fast in the sixth pass
(``u_part0/sp_req_ready``).

The ECO now sets each read input's hold check to its budget: the view's
mean register latency at the corner, early-derated by 0.95, plus the
minimum delay. A first try in the sixth pass took that figure less the
0.05 ns of hold uncertainty as the check and read +0.082 ns at that pin,
while the own check read -0.005 ns. Reading the two paths side by side on
the sixth pass's final database gave the causes:

- The timer adds the hold uncertainty (0.05 ns) to the check and takes off
  the common path's pessimism (0.050 ns at fast for a launch on the same
  trunk), and the budget counts neither, so a check without the
  uncertainty term matches the budget's definition only where the two
  cancel. For the fail inputs, whose launch registers sit on other
  branches, the same check read up to 0.09 ns worse than the own check.
- The flow's fast extraction put the launch register's clock 0.031 ns
  later than sign-off's (mostly on the net of ``clock_part0_2``), and the
  view's mean register latency (0.896 ns) is 0.012 ns below the
  reference register's that the own check takes (0.908 ns).

So each pin's check is now offset by the difference between the timer's
slack and the budget's slack on its worst paths, and the repair's hold
margin (0.05 ns) covers the extraction's difference.

On the sixth pass's final database (flow extraction, fast corner), the
check with the offset read these worst budget slacks per input group,
against the own check's figures on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Inputs
     - ECO session, with the offset
     - Own check (own-checks of 19:05)
   * - ``sp_req_ready`` of ``u_part0``
     - +0.032 ns
     - -0.005 ns
   * - ``ms_ready``
     - +0.039 ns (``u_part1``)
     - +0.009 ns (stream group)
   * - fail inputs (``in_data``, ``in_valid``)
     - +0.029 ns (``u_part3/in_data[27]``)
     - +0.068 ns (fail group)
   * - ``scan_in``
     - 0.000 ns (``u_part0/scan_in[3]``)
     - +0.043 ns (test group)

The two extractions still differ by up to 0.04 ns either way at these
pins, which the repair's hold margin of 0.05 ns covers.

Trial on the sixth pass's database
----------------------------------

The ECO stage with the new checks ran by hand on the sixth pass's repaired
database (12 threads, 22:34 to 22:53), writing to a scratch folder:

::

   top: 1016 partition input hold checks set to their budgets, 32 without a check arc
   top: worst input hold budget slack -0.003 ns at u_part1/scan_in[1] at the fast corner
   top: setup -3.159 ns, hold -0.003 ns before the ECO
   top: shift-mode hold -0.008 ns before repair
   [INFO RSZ-0032] Inserted 142 hold buffers.
   top: setup -3.159 ns, hold 0.050 ns after the edits
   top: 569 cells new, moved or resized by the ECO
   top: 0 router markers, 0 nets over the antenna ratio

(The flow's setup figure counts ``scan_en``, which the flow leaves free;
sign-off times it only in shift mode.) The sixth pass's ECO changed 70
cells. A first try, whose check left out the offset, read -0.053 ns before
the ECO and changed 1,098 cells; it was stopped during its routing once
the per-pin figures above showed why.

A sign-off run of the timing checks alone on the trial's files (``signoff
run --only parasitics,slack,clocks,electrical``, a partial run that is no
sign-off) read setup +0.045 ns and hold +0.030 ns, and all four checks
passed. The own port-budget and clock-tree checks on its files passed:
the spill inputs' top side had +0.042 ns at fast and the skew across both
levels was 0.696 ns. The flow change was committed (9826a8a) on those
figures, and the clean-clone run below started.

The clean-clone run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Step
     - Ended
     - Result
   * - Partition synthesis (started 23:07:46)
     - 23:08
     -
   * - Partition floorplan, placement, scan stitch, clock tree
     - 23:14
     -
   * - Partition global route
     - 23:18
     -
   * - Partition detailed route
     - 23:43
     -
   * - Partition repair, ECO, final database and GDS
     - 00:21
     - final netlist and DEF identical to the sixth pass's (release 1.0's)
   * - Partition views for the top
     - 00:23
     -
   * - Top synthesis and floorplan
     - 00:24
     -
   * - Top placement, repair and detour copies
     - 00:29
     - the same 6 detours as in the sixth pass
   * - Top clock tree and balance
     - 00:31
     -
   * - Top global route
     - 00:34
     -
   * - Top detailed route
     - 01:02
     - database identical to the sixth pass's
   * - Top repair round on the routes
     - 01:17
     -
   * - Top ECO, final database and GDS
     - 01:32
     - final netlist and DEF identical to the trial's (above)
   * - signoff fmu_part (4 jobs, beside the top's flow)
     - 01:02
     - SIGNOFF PASS, 30 checks, DRC in 2,269 s
   * - Hand-off views (``make views``, beside the top's sign-off run)
     - 01:38
     -
   * - signoff-record fmu_top (3 jobs, beside the make run)
     - 01:49
     - setup +0.045 ns, hold +0.030 ns, 329.1 mW
   * - Own checks, the make's own step (from 01:39:18)
     - 02:50
     - every check passes (own-checks of 02:50)
   * - signoff fmu_top (8 jobs)
     - 03:10
     - SIGNOFF PASS, 31 checks, DRC in 5,875 s

The make ended at 03:10:35 with exit status 0, 4 h 3 min (14,569 s) after
it started. The partition's layout took 1 h 14 min and the top's 1 h 11
min, its views included. The own checks started at 01:39:18, once the
hand-off views were written; the top's sign-off run, started at 01:32, had
extracted its parasitics by then. They ended at 02:50, 20 minutes before
that run, whose DRC deck took 5,875 s. In the sixth pass the own step
followed the top's sign-off run and took another 56 minutes. A CI dry run
(23:08 to 23:23) and own checks on the trial's files (23:09 to 23:50, two
at a time) shared the machine with the partition's layout; the thread
counts of the make's stages were as pinned, so its results are not
affected, but its duration may be.

The record run (``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, the
same form as in the sixth pass) wrote the top's new figures to the clean
clone's ``runs/signoff.csv`` while the top's sign-off run was going, and
that run's record check read them. The file was committed as it stood.

Results
-------

signoff fmu_part of 01:02 passed all 30 checks that apply (SIGNOFF PASS),
with the same figures as the sixth pass's, since the partition's files are
byte for byte the same. signoff fmu_top of 03:10 passed all 31 checks that
apply, the record check reading signoff-record fmu_top of 01:49 and the
levels check reading signoff fmu_part of 01:02:

::

   PASS  slack        60 of 60 items passed, 243 s
   PASS  drc          3 of 3 items passed, 5875 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fmu_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sixth pass (signoff fmu_top of 19:57)
     - This pass (signoff fmu_top of 03:10)
   * - Setup at slow (func and mbist)
     - +0.038 ns
     - +0.045 ns (``u_llbuf0`` read path)
   * - Hold
     - +0.040 ns (slow), +0.052 ns (fast)
     - +0.030 ns (slow), +0.052 ns (fast)
   * - Clock-pin slew at typical
     - 88.0 ps
     - 88.0 ps
   * - IR drop
     - 0.193%
     - 0.193%
   * - Power (typical, workload)
     - 329.0 mW
     - 329.1 mW
   * - Cell area, placed cells
     - 745,816 um2, 42,089
     - 748,157 um2, 42,239
   * - DRC run time
     - 6,151 s
     - 5,875 s

The worst hold path is now at slow, in every mode: from the ring's
``u_ring.thresh_col[6]`` into the scan input of
``gen_builder[3].u_builder.in_valid`` (+0.030 ns). The worst setup path is
the line-list buffer's read path into ``u_llbuf0.b_rdata[0]`` (+0.045 ns),
and shift has +2.024 ns (recovery of ``core_rst_n``).

Own checks
----------

The make's own step (own-checks of 02:50) passed every check:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Utilization
     - pass: partition 53.2%, top 52.6%
   * - Channels
     - pass: 15.36 um (3 channels)
   * - TopMetal2 spacing
     - pass
   * - Clock slew
     - pass, with nothing to measure: the SDCs set no clock-path limit
   * - Link loads
     - pass: worst 0.2330 of 0.300 pF (link 0) and 1.9546 of 2.5074 ns
       (link 0)
   * - Four-state
     - pass: 16,345 core edges, 0 unknown outputs, RTL and netlists
   * - Scan shift
     - pass: partition 4 chains of 1,425 to 1,426 flops, top 20 chains of
       1,425 to 1,509
   * - Netlist MBIST
     - pass: three runs of 10,263 cycles
   * - Idle power
     - pass: 31.997 mW idle against 321.586 mW at full load, 9.9%
   * - Flat timing
     - pass: setup +0.045 ns (func and mbist, slow), +2.066 ns (shift,
       slow); hold +0.068 ns (slow) and +0.042 ns (fast) in every mode
   * - Clock tree
     - pass: skew 0.696 ns (slow), 0.323 ns (fast); insertion 3.670 ns
       (slow), 1.662 ns (fast)
   * - Port budgets
     - pass: every group and side at slow and fast; the spill inputs'
       top side has +0.042 ns of hold at fast (was -0.005 ns), the stream
       input's +0.013 ns

Flat timing's summary (``build/checks/flat/summary.txt``):

::

   mode   corner  setup WNS   setup TNS failing   hold WNS    hold TNS failing endpoints  result
   func   slow       0.045       0.000       0      0.068       0.000       0     65433  PASS
   func   fast       2.202       0.000       0      0.042       0.000       0     65433  PASS
   mbist  slow       0.045       0.000       0      0.068       0.000       0     61152  PASS
   mbist  fast       2.202       0.000       0      0.042       0.000       0     61152  PASS
   shift  slow       2.066       0.000       0      0.068       0.000       0     65347  PASS
   shift  fast       5.810       0.000       0      0.042       0.000       0     65347  PASS

The make's last step read the own checks' status and both sign-off
verdicts, and passed. The pending list is empty. Excerpts of both runs
are in ``runs/excerpts/top-signoff-0310.txt`` and
``runs/excerpts/own-checks-0250.txt``.

CI
--

The CI entry (``.ci/run``) on a clean clone of 9826a8a with an empty home
folder exited 0 in 872 s (14 min 32 s), the own checks' new self-test
for the wait included. On 0ba692f, which added this record, it exited 0
in 970 s (16 min 10 s).

What is left
------------

- Margins are thin: 0.004 ns of skew across both levels at slow, 0.030 ns
  of top hold and 0.045 ns of top setup. The latest clock sinks are still
  the ingest drop counters of ``u_part3``, whose leaf buffer stands 600 um
  from them beside their gate; moving it means a new partition layout.
- The flow's and sign-off's extractions differ by up to 0.04 ns on the
  top's paths into the partitions' inputs, which the ECO's hold margin
  covers; the stream input's top side keeps +0.013 ns.
