Release 1.3
===========

Release 1.3 lays out, at both levels, the sources that carry the
overlapped drain start, the ring reset of the threshold copies at a
``core_clk`` edge, the 0xFF rule in the RTL and the capture mode. It took
two ``make signoff`` runs in one build folder: the first, of 3bebb9c, built
both levels from an empty folder and failed the top's sign-off; the
second, of 5e530d0, added a touch-up stage after the top's ECO stage and
reran only what that changed.

First run: make signoff of 3bebb9c
----------------------------------

A fresh clone of 3bebb9c with an empty build folder. It started at
2026-12-28 07:29:08 and ended at 12:16:07, 4 h 46 min 59 s later, with
exit 2 (``build/signoff/duration.txt``). At 07:41:26 the clone was
fast-forwarded to badbe6d. That commit changed the README, the documents,
the CI target list, the ring-reset probe (``flow/ring_probe.mk``,
``tb/probe_cells.sv``, ``tests/cases/``), a testbench comment, and removed
an extra bench from ``signoff/fmu_top.toml``. No layout step had read any
of these files when they changed: the partition was then between its tree
and its global route, and the top had not started. The top's sign-off run
read the ``signoff/fmu_top.toml`` of badbe6d. The duration file names
3bebb9c, the commit at the start.

The thread counts are pinned: the partition's layout stages run on 8
threads (synthesis, floorplan and placement on 4), the top's on 12, the
partition's sign-off run on 4 jobs, the top's on 8, and the own checks run
four at a time.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Partition synthesized, placed, tree built, globally routed
     - 07:30, 07:34, 07:38, 07:47
   * - Partition routed, final, GDS
     - 08:24, 09:12, 09:14
   * - Top synthesized, placed, tree built, globally routed
     - 09:18, 09:23, 09:26, 09:30
   * - signoff-record fmu_part
     - 09:26
   * - signoff fmu_part (DRC 2,582 s)
     - 09:57
   * - Top routed, repaired on the routes, ECO stage and GDS
     - 10:08, 10:29, 10:53
   * - signoff-record fmu_top
     - 11:05
   * - own-checks
     - 11:59
   * - signoff fmu_top (DRC 4,965 s)
     - 12:16

**Verdicts.**

- signoff fmu_part of 2026-12-28 09:57: SIGNOFF PASS, 30 checks. Setup
  +0.327 ns in func and mbist and +0.131 ns in shift at the slow corner;
  hold +0.087 ns at fast and +0.217 ns at slow; clock skew 0.408 ns, port
  skew 0.161 ns, clock-pin slew 56.7 ps; IR drop 0.122%; 59.80 mW; DRC
  clean in 2,582 s; lines 100%, branches 99.66%; mutants 93.3% and 95%;
  36,326 cells synthesized, 33,088 of them logic.
- signoff fmu_top of 2026-12-28 12:16: SIGNOFF FAIL, 28 checks passed,
  three failed:

  - ``slack``: setup -0.0653 ns in func and mbist at the slow corner,
    ``gen_link[3].u_link.read_valid`` to ``gen_link[0].u_link.pending[2]``,
    3 of 13,181 endpoints missing by 0.121 ns in all. The path ran through
    a ``sg13g2_buf_1`` (``place13939``) on 175 fF with 1.10 ns of slew.
  - ``electrical``: 8 pins over the slew limit at slow (worst
    ``_35638_/A1``, 3.83 ns of 2.507) and 11 over the capacitance limit
    (worst ``place15510/X``, a ``sg13g2_buf_1`` on 571 fF of 300).
  - ``antenna``: ``bist_addr[1]`` on Metal4 at ``place16567/A``, ratio
    244.11 of 200.

- own-checks of 2026-12-28 11:59: 10 of 13 pass. ``flat_timing`` failed on
  the same setup miss and on the hold of the ring outputs in shift and
  capture at the fast corner (-0.014 ns, four ports). ``scan_shift_part``
  and ``scan_shift_top`` failed on the shift run's own fault: it took
  every pin named S as an output, so a ``sg13g2_mux2_1`` select on the net
  of chain 0's last flop read as the chain's driver. The simulation of that
  chain gave the pattern back after 1,432 shifts, its full length.

**Cause.** The top's ECO stage repairs on the previous extraction, then
routes its changes again together with every net at a partition pin or a
port. That reroute took ``place15510``'s net from 0.17 pF (the repaired
stage's extraction) to 0.50 pF, on a detour of about 2 mm round a
partition, and lengthened others alike. No step measured the routes after
the ECO before sign-off did.

Touch-up stage
--------------

Commit 5c368c6 adds ``flow/scripts/top_touchup.tcl`` as the top's last
stage: the ECO stage now writes ``eco.odb``, and the touch-up reads it with
its own extraction and writes ``final.odb`` and the GDS. It changes only
the cells that it names and locks the rest while it legalizes them (the
specification, section *Clock tree and power*, gives its rules).
The same commit makes the shift run read pin directions from the kit's
Liberty views.

The first run's build folder was kept. Its ECO stage outputs were renamed
from ``final.*`` to ``eco.*``, and ``eco.digest`` was written by the
make's own rule from the same inputs, so that the make takes the ECO stage
as done. Every other stage digest of both levels matched the files of
5c368c6 (``md5sum -c``), so no other stage ran again.

``make top-final`` at 5c368c6 (top-final of 2026-12-28 15:33) ran the
touch-up alone, on 12 threads. Before its edits it read functional setup
-0.065 ns, as sign-off had. It resized 19 drivers (``place15510`` to
``sg13g2_buf_8`` among them), put 9 buffers after flops and gates near
their limits, made 18 weak buffers ``sg13g2_buf_4``, gave the 9 ring
outputs a delay cell and ``bist_addr[1]`` a diode with ``place16567`` made
a ``sg13g2_buf_8``, and added 3 hold buffers: 60 cells new, moved or
resized. On its own extraction: functional setup +0.069 ns, hold +0.154 ns
(slow) and +0.087 ns (fast), worst slew 81.4% and worst capacitance 81.9%
of their limits, 0 pins above 90%, 0 router markers and 0 nets over the
antenna ratio.

A sign-off run of the touched-up top with ``--only
electrical,antenna,clocks,parasitics`` (2026-12-28 15:43) passed all four,
and the record runs (``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``) wrote
both levels' figures to ``runs/signoff.csv``: fmu_part at 15:36 on the
first run's partition, fmu_top at 15:46 with ``slack`` passing 78 of 78
items (setup +0.0689 ns, hold +0.0879 ns). Commit 5e530d0 holds those
figures.

CI ran on a fresh clone of 5e530d0 as ``.ci/run`` runs it, with an empty
home folder and an empty build folder, beside the second run's partition
sign-off: exit 0 after 935 s.

Second run: make signoff of 5e530d0
-----------------------------------

``make signoff`` in the same clone and build folder, at 5e530d0, whose
flow and design files are those of 5c368c6. It started at
2026-12-28 15:59:40 and ended at 18:01:07, 2 h 1 min 27 s later, with
exit 0 (``build/signoff/duration.txt``). Every stage digest matched, so
no layout stage ran: the make found both levels' GDS up to date, ran the
partition's sign-off run, wrote the views, ran the top's sign-off run and
the own checks beside it. No commit was pulled into the clone during the
run.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Views of both levels
     - 16:05
   * - signoff fmu_part (DRC 2,487 s)
     - 16:41
   * - own-checks
     - 17:23
   * - signoff fmu_top (DRC 4,781 s)
     - 18:01

**Verdicts.**

- signoff fmu_part of 2026-12-28 16:41: SIGNOFF PASS, 30 checks; the
  same figures as the first run's (setup +0.131 ns, hold +0.087 ns).
- signoff fmu_top of 2026-12-28 18:01: SIGNOFF PASS, 31 checks;
  ``frozen``, ``rebuilt`` and ``faults`` are not applicable. Setup
  +0.0689 ns in func and mbist at slow (link 1's ``pending[1]`` to
  ``read_written``), +3.190 ns in shift and capture; hold +0.154 ns at
  slow and +0.088 ns at fast in every mode; 0 pins over a slew,
  capacitance or fanout limit; antenna clean; DRC clean in 4,781 s, LVS
  clean; IR drop 0.248%; 331.6 mW; clock-pin slew 88.3 ps, port skew
  0.318 ns; lines 100%, branches 99.82%; mutants 93.3% and 90%; the
  ``record`` check found every figure within 2% of ``runs/signoff.csv``.
- own-checks of 2026-12-28 17:23: all 13 pass. Flat timing: setup
  +0.108 ns (func and mbist, slow), hold +0.047 ns (func and mbist, fast)
  and +0.048 ns (shift and capture, fast), where the first run's ring
  outputs read -0.014 ns. Both shift runs pass through all chains (4 of
  1,431 to 1,432 flops in the partition, 20 of 1,431 to 1,509 at the top).
  Idle power 10.4% of full load; clock insertion 3.675 ns and skew
  0.521 ns across both levels at slow.

``signoff/pending`` is empty.

What was run and what was not
-----------------------------

- The layout of release 1.3 was built from an empty folder once, by the
  first run, apart from the touch-up stage, which ``make top-final`` ran
  on that build. No run built the touched-up top from an empty folder in
  one make; the stage digests show that such a make would run the same
  stages on the same inputs at the pinned thread counts.
- The record runs were run by hand beside the makes, as for release 1.2.
- The first run's shift failures were the script's; the corrected script
  passed on the same partition netlist (a run by hand of ``scripts/scan_shift.py`` before the second run, 4 chains
  of 1,431 to 1,432 flops) and ``make scan-selftest`` fails all three
  broken netlists, the new case of a cell without a Liberty view among
  them.
