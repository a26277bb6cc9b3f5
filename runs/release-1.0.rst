Release 1.0
===========

Release 1.0 is the commit tagged ``v1.0``, the one that adds this record.
Its RTL, constraints, flow scripts and sign-off configuration are those of
commit 538dd20, on whose content every layout stage of its make signoff run
ran (the layout scripts are unchanged since c88c024). Later commits up to
the tag add the run's records, its figures in ``runs/signoff.csv``, the
pending list and documents.

**Release 1.0 is not signed off.** It goes out from the routed databases of
its own make signoff run: the partition is signed off, and the top misses
setup on one input's paths. Against the fourth pass, its top misses by
0.100 ns on 28 endpoints where that pass's make run missed by 0.153 ns on
2, the skew across both levels fell from 0.763 to 0.707 ns, and the
partition's setup rose from +0.284 to +0.308 ns.

The make signoff run
--------------------

One ``make signoff`` in a fresh clone with an empty build folder, started
at 10:03 and restarted once at 11:01 at the partition's global route
(record *Fifth layout pass, release 1.0*, which gives its course).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Step
     - Ended
     - Result
   * - Partition layout (8 threads)
     - 12:34
     - final database and GDS, 0 router markers
   * - signoff fmu_part (4 jobs)
     - 13:21
     - SIGNOFF PASS, 30 checks
   * - Top layout (12 threads)
     - 14:21
     - final database and GDS, 0 router markers, 0 nets over the antenna
       ratio
   * - Hand-off views
     - 14:32
     - every view of both levels (views of 14:32)
   * - signoff fmu_top (8 jobs)
     - 15:57
     - SIGNOFF FAIL on slack alone; 30 checks pass
   * - Own checks
     - 15:32
     - ran on a copy of the build from 14:24 (own-checks of 14:46, idle
       power at 15:32); see below

From the restart, the layout of both levels took 3 h 20 min. The top's
sign-off verdict came 5 h 54 min after the clean start (4 h 56 min after
the restart). The make run's own step of own checks starts only after the
top's sign-off run; it started at 15:58 and was still running when this
record was written. It reads the same files as the copy whose results are
given below.

Figures against the README
--------------------------

Every figure of the README's table of targets was read from the files of
this run: the reports of signoff fmu_part of 13:21 and signoff fmu_top of
15:57, their signoff --record runs (12:54 and 14:39), the logs of
own-checks of 14:46 and the idle-power log of 15:32. No figure in that
table comes from an earlier pass. The README's list of open items also
names the slack-only run of 11:14 on the fourth pass's layout, as the
evidence for the ECO change.

Result per level
----------------

- fmu_part: SIGNOFF PASS (signoff fmu_part of 13:21).
- fmu_top: SIGNOFF FAIL on slack alone (signoff fmu_top of 15:57):
  0.100 ns short at the slow corner in func and mbist mode on 28 paths from
  ``ll_ready`` to ``gen_lane[0].u_lane.list_count``.

Own checks
----------

Pass: utilization (53.2% and 52.4%), channels (15.36 um), TopMetal2
spacing, clock slew (no clock-path limit in the SDCs, so nothing to
measure), link loads, four-state, scan shift through all 20 chains,
netlist MBIST (10,263 cycles, the one-macro fault read as
``u_part2.u_table1`` alone), idle power 9.9% (31.915 of 321.481 mW, ended
15:32).

Fail, each in ``signoff/pending`` with its cause: flat timing (func and
mbist setup -0.124 ns at slow on the ``ll_ready`` paths), clock tree (skew
0.707 ns at slow against 0.7 ns) and port budgets (the top's side of the
merged stream's output setup, -0.242 ns at slow).

Open items
----------

The open items are those of the README and ``signoff/pending``, each with
its figure and cause. CI on the released content: the CI dry run of 538dd20
passed in 18 min 9 s on a clean clone with an empty home folder.
