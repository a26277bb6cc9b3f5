Release 1.4, first run
======================

Release 1.4 lays out the sources that validate the ring's takes across the
two resets (the MBIST results and the core threshold copies) and state the
hot-bucket bound as a measured figure. This record is of the one
``make signoff`` run of them, from an empty build folder.

The run
-------

A fresh clone of 4f958c7 with an empty build folder (a link to a folder
under ``/var/cache``). It started at 2026-12-28 20:02:59 and ended at 2026-12-29 02:06:50,
6 h 3 min 51 s later, with exit 2 (``build/signoff/duration.txt``). A first start of
the same make at 52b93ea, at 19:33, was stopped at 20:02 during the
partition's detailed route, because its record check could not have
passed: the testbench of 52b93ea prints eight figures (the hot-bucket
measurements at the bound and their duplicate shares) that
``runs/signoff.csv`` did not hold. 4f958c7 adds them by
``signoff run --record --only bench`` on both levels and changes nothing
else.

The thread counts are pinned as in release 1.3: the partition's layout
stages on 8 threads (synthesis, floorplan and placement on 4), the top's on
12, the partition's sign-off run on 4 jobs, the top's on 8, and the own
checks four at a time.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Partition GDS
     - 21:43
   * - Top synthesized, placed, tree built, globally routed
     - 21:48, 21:52, 21:56, 22:01
   * - signoff fmu_part (DRC 2,965 s)
     - 22:35
   * - Top routed, repaired on the routes, ECO stage
     - 22:38, 22:59, 23:31
   * - Top touch-up and GDS
     - 00:26 (2026-12-29)
   * - own-checks
     - 01:48
   * - signoff fmu_top (DRC 6,027 s)
     - 02:06

The partition's stage databases (synthesis to ``final.odb``) have the same
MD5 sums as those of the release 1.3 run, since the partition's sources and
flow did not change; only its GDS file differs.

Verdicts
--------

- signoff fmu_part of 2026-12-28 22:35: SIGNOFF PASS, 30 checks, with the
  figures of release 1.3 (setup +0.327 ns in func and mbist and +0.131 ns
  in shift at slow, hold +0.087 ns at fast; 59.80 mW; IR drop 0.122%), the
  testbench figures of 52b93ea (mbist 10,277 cycles; the three hot-bucket
  measurements at the bound 2.0000 at d = 0.1993, 0.1996 and 0.1996) and
  DRC clean in 2,965 s.
- signoff fmu_top of 2026-12-29 02:06: SIGNOFF FAIL, 27 checks passed,
  four failed:

  - ``slack``: setup -0.109 ns in func and mbist at slow,
    ``gen_link[2].u_link.pending[1]`` to ``gen_link[2].u_link.read_written``,
    2 of 13,245 endpoints missing by 0.136 ns in all. Hold +0.090 ns.
  - ``electrical``: 13 to 15 pins over the slew limit in every mode and
    corner, worst ``_35827_/A1`` 5.77 ns of 2.507 at slow.
  - ``antenna``: 4 nets on Metal3 over the ratio of 200, worst
    ``net15671`` at ``_56941_/D`` (581.34).
  - ``record``: setup slack -0.109 ns against the recorded +0.069,
    wire length 3,416,489 um against 3,217,690 (+6.2%) and 5,924
    excepted endpoints against 5,840. ``runs/signoff.csv`` holds release
    1.3's top.

  Every other check passed, among them DRC (6,027 s), LVS, IR drop,
  crossings, equivalence, gate simulation, coverage and mutants; power
  332.93 mW, 36,237 cells synthesized.
- own-checks of 2026-12-29 01:48: 11 of 13 pass. ``flat_timing`` fails
  setup in func and mbist at the slow corner, -0.074 ns on 2 of 65,792
  endpoints (``gen_link[2].u_link.pending[1]`` to
  ``gen_link[2].u_link.read_written``); every other mode and corner holds.
  ``idle_power`` ended with ``Error: stoll`` in OpenSTA after it had
  written both activity dumps (workload 1.1 GB, idle 62 MB) and linked
  the final netlists; no power figure was made. The cause was not found in
  this session. The other 11 pass: utilization, channels, clock tree,
  metal spacing, clock slew, link loads, port budgets, four-state, both
  shift runs and netlist-mbist.

Why the top did not close
-------------------------

The top's stages up to the repair on the routes ran as in release 1.3
(0 nets over the antenna ratio after the repair). The ECO stage's reroute
of every net at a partition pin or port then left functional setup at
-6.561 ns, 156 pins above 90% of a slew or capacitance limit (worst slew
``_56944_/A`` 13.25 ns of 2.507, worst capacitance ``place15636/X``
1,755 fF of 300) and 2 nets over the antenna ratio (6_eco.log). In release
1.3 the same stage left -0.065 ns. The touch-up stage resized 70 drivers
(``place15636`` and others from ``sg13g2_buf_1`` to ``sg13g2_buf_16``) and
added diodes, and its own extraction then read functional setup
-0.109 ns, worst slew 5.770 ns of 2.507 at ``_35827_/A1`` (230%), a
fanout of 19 of 8 at ``_35690_/Y``, 17 pins above 90% of a limit and 4 nets
over the antenna ratio (6_final.log). The touch-up is one round and is not
followed by a repair of what its own reroute lengthens; the README lists
that as an open item of release 1.3, and this run is the case it warned
of. The worst setup path is the one of release 1.3's first run: link 2's
``pending[1]`` through the refill read logic to ``read_written``, on a
clock that arrives through the spill clock gate's twin 0.3 ns later than
the link register's.

What was not done
-----------------

The run ended too late in the session for another round. The top is not
signed off at 4f958c7, and the changes of this release have no signed-off
layout. The record runs were not made on this top, so its layout figures
in ``runs/signoff.csv`` are still release 1.3's.
