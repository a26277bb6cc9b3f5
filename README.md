# Fail-bitmap sort-merge unit

The fail-bitmap sort-merge unit (FMU) sorts the fail records of sixteen DRAM
test sites and hands per-line fail lists to a repair-analysis engine. Four
hardened partitions (`fmu_part`, instances `u_part0` to `u_part3`) each sort
the stream of four sites through two ping-pong run tables, a spill path to a
shared spill buffer and a merge of four sorted heads. The top level
(`fmu_top`) holds the spill-buffer allocator, the line-list builder and
buffer with two output lanes, the shared memory BIST controller and a
register ring on its own clock. The design targets IHP SG13G2 at 120 MHz,
with twelve SRAM macros and its own MBIST and scan.

![Routed partition of release 1.1, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of release 1.1, 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

**Release 1.1 passes the sign-off command at both levels and every own
check**, with one qualification. It is one `make signoff` in a fresh clone
of cd1caf9 with an empty build folder, started at 2026-12-27 13:14:25 and
ended at 17:57:19, 4 h 43 min later (record *Release 1.1* in `runs/`).
The partition signed off in it (signoff fmu_part of 2026-12-27 15:25, 30
checks, setup +0.224 ns, hold +0.099 ns), and all 13 own checks passed
(own-checks of 2026-12-27 17:37). The top passed 30 checks and every
electrical item of its layout, but its run ended SIGNOFF FAIL, because `signoff/pending` in that
commit still listed the first run's slew miss, and the command fails a
pending row under which nothing fails (signoff fmu_top of 2026-12-27
17:57). Run again on the same files from a checkout of cd1caf9 whose
pending list drops that row, the top gives SIGNOFF PASS (signoff fmu_top
of 2026-12-27 18:26, 31 checks, setup +0.015 ns, hold +0.057 ns). The
release commit, tagged `v1.1`, carries the corrected list, which is now
empty, and the release 1.2 work below; `make signoff-base` runs the
release 1.1 graph, while `make signoff` adds the ECO. The first run of the release (tag `v1.1-rc1`) did not sign off: its
top missed a slew limit and a port budget, which this run closes with
repair margins at the top and the scan outputs timed at their budget.

Release 1.2 is in progress. It is a late change made as an ECO on release
1.1's top: a spare threshold of 0xFF turns must-repair off (the interface
guide, section Line-list output). The specification, the review, the
patches in `eco/`, the lane test, the ECO stage and its sign-off
configuration (`signoff/fmu_top_eco.toml`) are in place, and `make
signoff` builds and signs off the ECO'd top beside the base top. Trials of
the stage on release 1.1's top met every ECO target (record *Release 1.2
ECO, trials on release 1.1's top*). No `make signoff` of release 1.2 has
been run, so it is not released.

## Targets

Every figure comes from the release 1.1 run: its sign-off runs (signoff
fmu_part of 2026-12-27 15:25, signoff fmu_top of 2026-12-27 17:57 and its
second run on the same files, signoff fmu_top of 2026-12-27 18:26), the
record runs beside the make (signoff-record fmu_part of 2026-12-27 14:54
and signoff-record fmu_top of 2026-12-27 16:40, which wrote the figures to
`runs/signoff.csv`), its own step on the sign-off files (own-checks of
2026-12-27 17:37) and the final stages of its flow (part-final and top-final of
2026-12-27, for the electrical margins and read-pin loads). Timing is the
sign-off command's, on extracted parasitics, with 5% OCV and the
specification's uncertainty, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 2026-12-27 15:25 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 2026-12-27 15:25 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists; a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist in own-checks of 2026-12-27 17:37 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | signoff fmu_part of 2026-12-27 15:25 |
| Partition setup slack | at least 0 | +0.329 ns in func and mbist at slow, +0.224 ns in shift | signoff fmu_part of 2026-12-27 15:25 |
| Partition hold slack | at least 0 | +0.099 ns (fast), +0.272 ns (slow) | signoff fmu_part of 2026-12-27 15:25 |
| Partition clock skew and clock-pin slew | port skew at most 0.5 ns, slew at most 150 ps at typical | port skew 0.170 ns, register spread 0.291 ns; slew 79.3 ps | signoff fmu_part of 2026-12-27 15:25 |
| Partition slew and capacitance | Liberty's limits, and 10% below them on the final database | worst slew 0.518 of 0.595 ns (86.9%), worst capacitance 256.8 of 300 fF (85.6%), worst read pin 22.9 of 64 fF; every item passes | signoff fmu_part of 2026-12-27 15:25; part-final of 2026-12-27 14:38 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean (DRC in 2,808 s), clean, clean, 0.152% | signoff fmu_part of 2026-12-27 15:25 |
| Partition power | no bar | 59.29 mW (typical, workload activity) | signoff fmu_part of 2026-12-27 15:25 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks, on the second run; the make's own run passed 30 checks and every electrical item of the layout, and ended SIGNOFF FAIL only on a stale row of `signoff/pending` | signoff fmu_top of 2026-12-27 18:26; signoff fmu_top of 2026-12-27 17:57 |
| Top setup slack | at least 0 | +0.015 ns in func and mbist at slow (link 1's `rotate[0]` to `read_written`), +2.228 ns in shift | signoff fmu_top of 2026-12-27 18:26 |
| Top hold slack | at least 0 | +0.151 ns (slow), +0.089 ns (fast, func), +0.057 ns (fast, shift) | signoff fmu_top of 2026-12-27 18:26 |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits, and 10% below them on the final database | every item passes; worst slew 1.990 of 2.507 ns (79.4%), worst capacitance 281.6 of 300 fF (93.9%, 3 pins above 90%), read pins at most 12.1 of 64 fF | signoff fmu_top of 2026-12-27 18:26; top-final of 2026-12-27 16:17 |
| Top DRC, LVS, IR drop, power | clean, drop at most 1.0% | clean (0 markers, DRC in 5,958 s in the make's run), clean, 0.273%, 327.7 mW | signoff fmu_top of 2026-12-27 18:26 |
| Flat timing across both levels | at least 0 in func, mbist and shift at slow and fast | setup +0.015 ns (func and mbist, slow), +2.267 ns (shift, slow); hold +0.151 ns (slow), +0.085 ns (func and mbist, fast), +0.027 ns (shift, fast) | flat-timing in own-checks of 2026-12-27 17:37 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.469 ns and 0.434 ns (slow), 1.544 ns and 0.197 ns (fast) | own-clock-tree in own-checks of 2026-12-27 17:37 |
| Spill-link loads | Liberty's limits | worst 0.2383 of 0.300 pF (link 2) and 1.6835 of 2.5074 ns (link 0) | own-link-loads in own-checks of 2026-12-27 17:37 |
| Partition port budgets | both sides at least 0 | every group and side holds at slow and fast; the least are the partition's side of the spill output hold at fast (+0.021 ns) and the top's side of the fail input setup at slow (+0.137 ns) | own-port-budgets in own-checks of 2026-12-27 17:37 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425 to 1,426, top chains 16 to 19 of 1,508 to 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top in own-checks of 2026-12-27 17:37 |
| Four-state after reset | no control output unknown | 16,345 core edges checked, 0 unknown outputs, on the RTL and the synthesized netlists | four-state in own-checks of 2026-12-27 17:37 |
| Channels between partitions | at most 25 um | 15.36 um (3 channels) | own-channels in own-checks of 2026-12-27 17:37 |
| Standard-cell utilization | 53% on the final database | partition 53.4%, top 53.2% | own-utilization in own-checks of 2026-12-27 17:37 |
| TopMetal2 spacing (TM2.bR) | the kit's rule | no pair closer than 5 um beside a line wider than 5 um | own-metal-spacing in own-checks of 2026-12-27 17:37 |
| Clock slew on the tree | the SDC's limits | the SDCs set no clock-path transition limit, so the own check has nothing to measure; sign-off's clock-pin slew is 79.3 ps (partition) and 74.3 ps (top) against 150 ps | own-clock-slew in own-checks of 2026-12-27 17:37; sign-off runs |
| Idle standard-cell power | at most 15% of full load | 10.2% (32.674 of 320.113 mW, typical corner, final netlists with parasitics) | idle-power in own-checks of 2026-12-27 17:37 |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 2026-12-27 15:25; signoff fmu_top of 2026-12-27 18:26 |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.64%; top lines 100%, branches 99.82% | signoff fmu_part of 2026-12-27 15:25; signoff fmu_top of 2026-12-27 18:26 |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff fmu_part of 2026-12-27 15:25; signoff fmu_top of 2026-12-27 18:26 |
| Partition cells | estimate 16,000, at most 48,000 in the size check | 32,886 with buffers and ties aside (36,096 synthesized in all) | signoff fmu_part of 2026-12-27 15:25 |
| Top's own cells | estimate 11,500, at most 34,500 in the size check | 27,918 with buffers and ties aside (36,230 synthesized in all, 42,761 placed) | signoff fmu_top of 2026-12-27 18:26 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.
Release 1.1 leaves neither a failing item nor a missed own check.

- The make run itself ended with exit 2: its top sign-off run failed on
  the stale pending row alone (`fail pending/slew/*/slow_1p08V_125C: nothing
  fails under the pending row ...: remove the row`), and the top was signed
  off by a second run of the command on the same files. A `make signoff`
  from a fresh clone of the release commit, whose pending list is empty,
  has not been run; it now builds release 1.2's ECO too.
- Margins within reach of a 0.03 ns difference between machines: the
  top's setup, +0.015 ns at sign-off and in flat timing, on link 1's path
  into `read_written`, where an `sg13g2_nand3_1` and an `sg13g2_o21ai_1`
  each drive 62 to 76 fF with about 1.0 ns of slew; flat hold in shift
  mode at fast, +0.027 ns; and the partition's side of the spill output
  hold at fast, +0.021 ns, which the partition's own sign-off reads at
  +0.099 ns and the flat session, with each partition's clock derated over
  the whole tree, reads later. Each needs another layout pass of its
  level, not an RTL change.
- Electrical margin: three drivers of the top stay above 90% of their
  capacitance limit (worst `place15519/X`, 281.6 of 300 fF, in the flow's
  final report); every sign-off item passes.
- Stage repeatability: the cause of the second machine's different top (an
  order of buffer removal that followed memory addresses) is gone since the
  first run of release 1.1, whose top stages from placement to global
  route repeated under load. This run was not repeated stage by stage.
  Whether any stage follows the processor itself cannot be shown on one
  machine. The GDS and SPEF files carry their time of writing and differ
  on every run.
- Fanout has no margin: every clock tree leaf drives up to the Liberty
  limit of 8 by design, and the flow's own report counts antenna diodes
  as loads where sign-off passes the net.
- Mutant survivors that no port-level test reaches are listed with their
  reasons in the run records.
- Release 1.2: no `make signoff` of it has been run. On the trials, lane
  1's list counters lose 11 to 19 ps beside the ECO's new wires, and the
  own checks, DRC, LVS, gate simulation, coverage and mutants of the ECO'd
  top were not run. `make eco-equiv` proves the lanes with the first form
  of the gate-level patch, and only the sign-off command's equivalence
  check proves the form that the ECO stage applies. The ECO changes
  nothing at the ports in normal operation, since a list has at most 32
  entries; the lane test is what shows the change.

The run records, with the worst paths, are in `runs/`. The specification,
the interface guide and the review table are in `doc/`. The own checks
that stand in for targets that the sign-off command does not measure are
the make targets below; each is shown to fail on a bad input by
`make own-selftest`, `make scan-selftest`, `make activity-selftest`,
`make own-port-budgets-selftest` and `make own-targets-selftest`.

## Using the repository

You need these installed tools: `signoff` (the project's sign-off command),
Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD with its
`sta`, OpenROAD-flow-scripts in `$FLOW_HOME`, `flock` (util-linux), KLayout with its Python module
(`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link
to a scratch folder if you want the build outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, `--only lock,design,bench` on the ECO's configuration with the lane tests and `make eco-equiv`, the partition flow through placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check, and the self-tests of the own checks |
| `make signoff` | Every level from a clean checkout to GDS, the release 1.2 ECO on the top's final database, `signoff run` of the partition, the top and the ECO's configuration, and every own check on the ECO'd top (`scripts/own_checks.sh`, four at a time). The partition's sign-off run overlaps the top's flow; the patched synthesis and the ECO stage run beside the top's sign-off run, and the ECO's sign-off run and the own checks follow. It writes its duration to `build/signoff/duration.txt`. The partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12, the ECO on 4. The release 1.1 run, made before the ECO joined it (the old graph is `make signoff-base`), took 4 h 42 min 54 s |
| `make results` | The same as `make signoff`, then the layout pictures |
| `make part-final`, `make top-final` | The flow of one level to GDS; a stage reruns only when the content of its inputs changes |
| `make own-checks`, `make flat-timing`, `make own-link-loads`, `make own-port-budgets` | The own target checks, flat timing across both levels, the spill links' capacitance and slew, and both sides of every partition port budget, on the files that sign-off leaves in `build/signoff` |
| `make views` | The hand-off views in `build/views`: the partition's, and the released top's from the ECO'd top (`VIEWS_TOP=base` writes the base top's): GDS, LEF, Liberty at slow, typical and fast, the final netlist, SPEF per corner and SDC per mode. The integration notes list which views changed in 1.2 |
| `make scan-shift-part`, `make scan-shift-top`, `make netlist-mbist` | Shift runs through every chain, and the MBIST runs of the testbench on the netlists |
| `make idle-power`, `make four-state` | Idle against full-load power, and the four-state simulation after reset |
| `make pictures` | The small layout pictures in `doc/images` |
| `make eco-source`, `make eco-synth`, `make eco-layout` | The patched sources in `build/eco/src`, their synthesis, and the ECO stage on the top's final database (`ECO_START`) |
| `make lane-test`, `make lane-test-frozen`, `make eco-equiv` | The lane test on the patched lanes, the same test seen to fail on the frozen lanes, and the lanes' equivalence with the first form of the gate-level patch |

CI runs `.ci/run`, which calls `make ci`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | Self-checking top-level testbench, its reference model, and the benches of the own checks |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | ORFS synthesis settings, the Tcl stages of both levels and the make files of the own checks |
| `scripts/` | Own target checks, flat timing, shift and netlist runs, layout pictures |
| `signoff/`, `designs/` | Sign-off configuration of both levels and of the release 1.2 ECO, and the pending list; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | Specification, interface guide, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | The release 1.2 patches of the RTL, the model and the testbench, which make applies to a copy |
| `tests/cases/` | Bad inputs that each own check must reject, and the ECO's lane netlist helpers |
