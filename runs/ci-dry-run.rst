CI on a clean clone
===================

The test command was run as CI runs it (``.ci/run``, which calls ``make
ci``) on a fresh clone of commit ``24d77c1``, with an empty home folder and
an empty build folder, on a 15-core machine with other work running. It
ended with exit code 0 after 14 min 21 s.

=====================================  ==========================  ==========
Step                                   Result                      Time
=====================================  ==========================  ==========
fmu_part: lock, design, bench,         PARTIAL (lock N/A in the    about 3 min
mutants                                clone), mutants PASS
fmu_top: lock, design, bench,          PARTIAL, mutants PASS       about 6 min
mutants
part-place (synthesis to placement)    checks pass                 about 3 min
signoff --early, both levels           PARTIAL: sdc, constrained,  about 2 min
                                       exceptions pass
floorplan and scan target check        6 of 6 PASS                 under 1 min
target check self-test                 fails the broken copy, as   under 1 min
                                       it must
=====================================  ==========================  ==========

Lines from the run::

   PASS  mutants      2 of 2 items passed, 144 s        (fmu_part)
   PASS  mutants      2 of 2 items passed, 342 s        (fmu_top)
   targets: 6 passed, 0 failed
   targets-selftest: the target check failed the broken database, as it must

An earlier run on commit ``137a76c`` showed two faults of the CI itself,
both fixed before this one: the partition's testbench lacked the single-port
macro's entry, so its bench did not build, and the top's early check had no
rule to make the top's synthesized netlist. The top's early check then also
failed once on a real fault of the inputs: the partition had no typical
timing view (``a macro's lib has no entry for typ_1p20V_25C``), which the
abstract stage now writes.

Not checked here: the lock comparison, which needs the locked limits beside
the clone and reads N/A without them.

The last run before hand-off, on a fresh clone of commit ``7b3e568`` with an
empty home folder, ended with exit code 0 after 16 min 44 s. Both mutant
checks passed (partition 162 s, top 398 s), the partition was placed with
its checks passing, both early checks gave PARTIAL with sdc, constrained and
exceptions passing, and the target check and its self-test passed::

   PASS  mutants      2 of 2 items passed, 162 s        (fmu_part)
   PASS  mutants      2 of 2 items passed, 398 s        (fmu_top)
   targets: 6 passed, 0 failed
   targets-selftest: the target check failed the broken database, as it must

After the repair rounds on the routes, which changed the testbench's reset
and mode drive, a fresh clone of ``834c19f`` with an empty home folder ended
with exit code 0 after 19 min 57 s, with 4 sign-off jobs. The bench, coverage
and mutant checks of both levels passed (mutants 249 s for the partition,
560 s for the top), and so did the placement's target check and every
self-test::

   SIGNOFF PARTIAL fmu_part (not signed off): 4 passed; not applicable: lock
   SIGNOFF PARTIAL fmu_top (not signed off): 4 passed; not applicable: lock
   targets: 6 passed, 0 failed
   own-selftest: every check failed its bad input

The run on a fresh clone of ``0e6be60``, with the Makefile's 8 sign-off
jobs as CI uses them and an empty home folder, ended with exit code 0 after
14 min 30 s.
