Release 1.2 ECO, trials on release 1.1's top
============================================

The must-repair ECO (a spare threshold of 0xFF turns must-repair off) was
tried as its scripted stage on two start databases: the final top of
release 1.1's first run, and the final top of the release 1.1 run itself,
read where that run left it. These are trials of the stage and its
sign-off configuration, not the release 1.2 run, which is one ``make
signoff`` from a fresh clone and has not been made.

First form and its setup miss
-----------------------------

The first form of the patch selected each lane's off term by the colmajor
register's D net. On the first run's top the sign-off command read::

   fail setup/func/slow_1p08V_125C: -0.045297 ns ... ll_ready to u_ll_output.ll_repair[0]$_DFFE_PN0P_/D; 1 of 13177 endpoints miss

The colmajor D already passes the load mux that ``ll_ready`` drives, and
the patch then added a mux select arc and a NOR before the must-repair D.
The stage now selects by the skid FIFO head's key order, ahead of that
mux, found by the D driver's cell, function and fan-in cones (exact,
because the old D is 0 when the lane holds no entry). The two load ANDs
come before the muxes, each threshold decode ends in an ``sg13g2_nor3_2``
(with ``sg13g2_nor3_1`` its 500 um net took a pin to 88.3% of its slew
limit), and ``ll_ready_port_buffer`` goes from ``sg13g2_buf_4`` to
``sg13g2_buf_2`` in place, which rises sooner on its light net.

On the release 1.1 run's top
----------------------------

eco-layout of 2026-12-27 16:24 (commit fe741aa) ran on the release 1.1
run's final top, and a sign-off run of the ECO configuration (signoff
fmu_top_eco of 2026-12-27 16:43, with ``--only
design,bench,equiv,rtl,structure,frozen,placement,routing,antenna,slack,clocks,electrical,goals``)
passed all 13 of those checks, with a patched synthesis of the same
partition views. The equivalence check read ``6034 of 6034 registers'
next states proved equal to the synthesised netlist``. A second trial
with the double-strength decode NOR (commit 295cd18, signoff
fmu_top_eco of 2026-12-27 17:05, nine checks without design, bench, rtl
and goals) passed all nine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO figure (sign-off)
     - Target
     - Trial of 16:43 (17:05)
   * - cells_added
     - at most 16
     - 13 (13)
   * - cells_removed
     - 0
     - 0 (0)
   * - cells_resized
     - at most 4
     - 1 (1)
   * - cells_moved
     - 0
     - 0 (0)
   * - nets_rerouted
     - at most 48
     - 41 (42)

The stage removed 17 filler cells under the new cells and added 21 in the
gaps left. The sign-off command counts no filler in these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Margin (sign-off, trial of 16:43)
     - Before the ECO
     - After
   * - Setup, func and mbist, slow
     - +0.0155 ns (link 1's ``read_written``)
     - +0.0155 ns (the same path)
   * - Setup, func and mbist, typical and fast
     - +1.624 ns, +2.316 ns
     - +1.613 ns, +2.299 ns
   * - Hold, func at slow, typical and fast
     - +0.151, +0.119, +0.089 ns
     - unchanged
   * - Hold, shift, fast
     - +0.0573 ns
     - +0.0572 ns
   * - Clock skew and port skew (sign-off)
     - 0.538 ns, 0.365 ns
     - 0.538 ns, 0.365 ns
   * - Electrical
     - 28 of 28 items
     - 28 of 28 items, worst items unchanged

The must-repair registers are not among the five worst core_clk
endpoints at slow (0.0155 to 0.1253 ns); the stage's own timing reads
lane 0's must-repair path at +0.473 ns and lane 1's at +0.799 ns.

A full sign-off run of the trial ECO
------------------------------------

The ECO stage's files of the second trial (eco-layout of 2026-12-27 17:04)
were signed off with every check, from a checkout of fd1f490 that read the
release 1.1 run's partition and top where that run left them: signoff
fmu_top_eco of 2026-12-27 21:02 (3 jobs, beside the release 1.2 run). It
passed 31 checks, DRC, LVS, gate simulation, coverage and mutants among
them, and failed on one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fmu_top_eco: run once with --record, and commit it
   SIGNOFF FAIL fmu_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

A record run on the same files (signoff-record fmu_top_eco of 2026-12-27
21:31) then wrote the configuration's 23 figures. Its rows were put into
the release 1.2 run's clone before that run reached its own ECO sign-off
run, and that run's own record run wrote the same figures again (record
*Release 1.2*).

The 13 own checks ran on the same trial ECO'd top with the partition of the
release 1.1 run (own-checks of 2026-12-27 20:43, two at a time). All 13
passed, with the figures that the release 1.2 run gives.

What the trials leave open
--------------------------

The release 1.2 run closes the second point below; the record
*Release 1.2* gives its figures.

- Lane 1's list counters, which share the load term's nets, lose margin:
  0.231 to 0.214 ns in the stage's own timing (0.209 ns with the
  double-strength NOR), 11 ps at the typical corner and 16 ps at fast on
  ``ll_ready`` to ``ll_valid``. The cause is coupling: the ``!load``
  trunk's route is unchanged, but its capacitance rose from 91.0 to
  101.6 fF beside the new decode wires. Double spacing on the new nets,
  or another corridor for the decodes, was not tried.
- The port budgets, flat timing and skew across both levels, and the other
  own checks, were not run on an ECO'd top. DRC, LVS, power, IR, gate
  simulation, coverage and mutants of the ECO configuration were not run.
- ``make eco-equiv`` proves the lanes with the first form of the patch;
  the sign-off command's equivalence check proves the form that the stage
  applies.
