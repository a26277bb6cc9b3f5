Release 1.1
===========

Release 1.1 is one ``make signoff`` in a fresh clone of cd1caf9 with an
empty build folder, started at 2026-12-27 13:14:25 on the pinned thread
counts (partition layout on 8 threads with synthesis, floorplan and
placement on 4, top on 12, the partition's sign-off run on 4 jobs and the
top's on 8). No commit reached the clone while it ran. It ended at
2026-12-27 17:57:19 after 4 h 42 min 54 s, with exit 2. Every figure of the
README comes from it. The release commit is tagged ``v1.1``; the first
run of the release, which did not sign off, is recorded in *Release 1.1,
first run* and its commit is tagged ``v1.1-rc1``.

**Verdicts.** signoff fmu_part of 2026-12-27 15:25: SIGNOFF PASS, 30
checks. own-checks of 2026-12-27 17:37: all 13 pass. signoff fmu_top of
2026-12-27 17:57, the make's own run: 30 checks passed, and electrical
passed every item of the layout and failed one of the pending list, so the
run ended ``SIGNOFF FAIL fmu_top (not signed off): 30 passed;
failed: electrical``, because the checkout's ``signoff/pending`` still
listed the first run's slew miss::

   FAIL  electrical   28 of 29 items passed, 222 s
           fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row fmu_top:electrical:slew/*/slow_1p08V_125C: remove the row

The row was dropped (5ead4d3), and the sign-off command was run again on
the top's files of this build, from a checkout of cd1caf9 with that
pending list and this run's recorded figures: signoff fmu_top of
2026-12-27 18:26, SIGNOFF PASS, 31 checks. The make's exit code 2 comes
from that first top verdict alone. A ``make signoff`` of the corrected
commit from a fresh clone has not been run.

What changed since the first run
--------------------------------

The RTL is the same. The flow changes are these (cb50d99 and cd1caf9):

- The top's repairs before the routes (after placement, after the tree and
  on the global routes) keep 20% below the slew and capacitance limits, as
  the partition's do. The top's ECO buffers the far loads of drivers above
  80% of their capacitance limit and of pins above 80% of their slew
  limit (90% before). The ECO then buffered 67 drivers, against 12.
- The partitions' ``scan_out`` arcs are timed in the top's flow sessions at
  the test group's budget, as the link and ready outputs already were.
  The first run's flow had read ``scan_out[2]`` at +1.565 ns where the own
  port-budget check read its top side at -0.122 ns.
- The partition's final stage reads its SDC after the routed parasitics,
  so that the port delays count from a reference register picked on the
  routed tree, and its hold repair keeps 0.10 ns (a round runs below
  0.09 ns of hold). Both were 0.08 ns and 0.06 ns.
- The stock flow's synthesis runs one job at a time. The first start of
  this run, at 13:11, stopped in the partition's synthesis, where the two
  Yosys steps of the stock flow had run side by side under make's jobs and
  one read the memory dump that the other was writing::

     json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 120998 column 1 (char 3892691)
     make[4]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1

  The clone was made again from cd1caf9, which runs that make with
  ``-j1``, and started again with an empty build folder at 13:14:25.

Timeline
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Partition placed, tree built, globally routed
     - 13:17, 13:20, 13:27
   * - Partition routed, final (two repair rounds)
     - 14:00, 14:38
   * - signoff-record fmu_part
     - 14:54
   * - Top synthesized, placed, tree built, globally routed
     - 14:42, 14:48, 14:51, 14:55
   * - signoff fmu_part (DRC 2,808 s)
     - 15:25
   * - Top routed, repaired on the routes, ECO and GDS
     - 15:28, 15:49, 16:17
   * - signoff-record fmu_top
     - 16:40
   * - own-checks
     - 17:37
   * - signoff fmu_top (DRC 5,958 s)
     - 17:57
   * - signoff fmu_top, second run on the same files (started 16:41)
     - 18:26

The record runs (``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``) ran
beside the make on each level's final files, as in the first run, so that
the sign-off runs' record check compares with this run's figures.

Margins
-------

Timing is the sign-off command's on its own extraction, and flat timing,
skew and the port budgets are the own checks' (own-checks of 2026-12-27 17:37),
against the first run of the release:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Margin
     - Release 1.1
     - First run
   * - Top setup, func and mbist, slow
     - +0.015 ns
     - +0.096 ns
   * - Top hold, fast
     - +0.057 ns
     - +0.067 ns
   * - Partition setup (shift, slow) and func setup at slow
     - +0.224 ns, +0.329 ns
     - +0.223 ns, +0.276 ns
   * - Partition hold, fast
     - +0.099 ns
     - +0.039 ns
   * - Flat setup, func and mbist, slow
     - +0.015 ns
     - +0.125 ns
   * - Flat hold, func and mbist at fast, shift at fast
     - +0.085 ns, +0.027 ns
     - +0.073 ns, +0.043 ns
   * - Clock skew across both levels, slow and fast (limit 0.7 ns)
     - 0.434 ns, 0.197 ns
     - 0.621 ns, 0.243 ns
   * - Partition port skew and register spread
     - 0.170 ns, 0.291 ns
     - 0.166 ns, 0.284 ns
   * - Least port-budget side, setup (fail input, top side, slow)
     - +0.137 ns
     - -0.122 ns (test output, top side)
   * - Least port-budget side, hold (spill output, partition side, fast)
     - +0.021 ns
     - +0.027 ns
   * - Stream output hold and fail input hold, partition sides, fast
     - +0.050 ns, +0.113 ns
     - +0.043 ns, +0.041 ns
   * - Test output setup, top side, slow
     - +0.525 ns
     - -0.122 ns

Three margins stay within reach of the 0.03 ns by which a second
machine's tools were seen to differ:

- The top's setup, +0.015 ns at sign-off and in flat timing, on link 1's
  path from ``gen_link[1].u_link.rotate[0]`` to ``read_written``. Two
  single-drive gates on it drive long wires: an ``sg13g2_nand3_1`` with
  75.5 fF (1.035 ns of slew) and the ``sg13g2_o21ai_1`` after it with
  61.9 fF (1.026 ns, 1.200 ns of delay). The ECO upsizes only weak buffers
  on near paths, and the repair on the routes left these gates alone. The
  first run's worst path, ``ll_ready`` to lane 1's list counters, had
  +0.096 ns.
- Flat hold in shift mode at fast, +0.027 ns.
- The partition's side of the spill output hold at fast, +0.021 ns. The
  partition's own sign-off reads its hold at +0.099 ns, and the flat
  session, where each partition's clock path starts at the top's root and
  takes its derate over the whole tree, reads the same outputs later
  against a later reference register.

Each needs another layout pass of the level it lies in, and none needs an
RTL change.

Electrical margins and read pins
--------------------------------

The worst figures of each class on the final databases, from each level's
final stage on the flow's extraction at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Slew
     - Capacitance
   * - Partition
     - 86.9% (``u_table1/u_macro/B_BIST_MEN``, 0.518 of 0.595 ns)
     - 85.6% (``u_ingest/u_queue/head_data[10]``, 256.8 of 300 fF)
   * - Top
     - 79.4% (``_30750_/A2``, 1.990 of 2.507 ns)
     - 93.9% (``place15519/X``, 281.6 of 300 fF); 3 pins above 90% of
       their limit, all capacitance

The sign-off command's electrical check passes at both levels. The top's
three drivers above 90% of their capacitance limit are the open part of
the electrical margin.

The worst read-pin load of each macro at the slow corner, against 64 fF:
``u_table0`` 9.51 fF and ``u_table1`` 22.93 fF in each partition,
``u_llbuf0`` 10.88 fF, ``u_llbuf1`` 11.46 fF, ``u_spill0`` 9.87 fF and
``u_spill1`` 12.09 fF at the top (part-final and top-final of 2026-12-27).

Own checks
----------

All 13 own checks pass (own-checks of 2026-12-27 17:37), on the sign-off
runs' netlists and parasitics: utilization 53.4% and 53.2%, three channels
of 15.36 um, clock insertion 3.469 ns and skew 0.434 ns across both levels
at slow (1.544 ns and 0.197 ns at fast), flat timing in every mode and
corner, TopMetal2 spacing, the spill links' loads (worst 0.2383 pF and
1.6835 ns), every port budget side at slow and fast, idle power at 10.2%
of full load (32.674 of 320.113 mW), four-state on the RTL and the
synthesized netlists, shift through all 4 partition chains and 20 top
chains, and the netlist MBIST with the one-macro fault. The first run's
port-budget miss, the test output's top side at -0.122 ns, reads +0.525 ns.

Not run again
-------------

The stage-by-stage repeat of the top's stages under load, which the first
run made, was not made for this run. The cause of the second machine's
different top lay in the flow and was removed before the first run
(85113a7); this run did not change it.
