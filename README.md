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

**Release 1.1 (tag `v1.1`) is not signed off.** It is one `make signoff`
in a fresh clone of b486109 with an empty build folder, started at
2026-12-27 07:34:45, which took the flow changes of 8781bc1 and 36edf6c
before the stages that read them (record *Release 1.1* in `runs/`). The
partition passes the sign-off command (signoff fmu_part of 2026-12-27
10:13, 30 checks, setup +0.223 ns, hold +0.039 ns). The top fails it on
one pin's slew at the slow corner, 2.532 ns against 2.507 ns, and passes
every other check (signoff fmu_top of 2026-12-27 12:38, setup +0.096 ns, hold +0.067 ns). Of the own
checks, the top's side of the test group's output budget misses by
0.122 ns (own-checks of 2026-12-27 12:26). Both stand in `signoff/pending`. The own step also
counts the utilization check as failed, because it was stopped when make
began to rebuild a stage; run by hand on the same files it passes. The
seventh layout pass, which passed at both levels on this machine, did not
pass on a second one. Release 1.1 removes the cause by which the top's
layout followed the machine and its load, places the macros' read capture
against their pins, and gives the ingest unit's drop counters a clock gate
of their own. Release 1.0 (tag `v1.0`) missed top setup by 0.100 ns.

## Targets

Every figure comes from the release 1.1 run: its sign-off runs (signoff
fmu_part of 2026-12-27 10:13, signoff fmu_top of 2026-12-27 12:38, and signoff-record fmu_part of
2026-12-27 09:38 and signoff-record fmu_top of 2026-12-27 11:32, which
wrote the figures to `runs/signoff.csv` beside the make run), its own step
on the sign-off files (own-checks of 2026-12-27 12:26) and the final stages of its flow (part-final
and top-final of 2026-12-27, for the read-pin loads). Timing is the
sign-off command's, on extracted parasitics, with 5% OCV and the
specification's uncertainty, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 2026-12-27 10:13 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 2026-12-27 10:13 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists; a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist in own-checks of 2026-12-27 12:26 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | signoff fmu_part of 2026-12-27 10:13 |
| Partition setup slack | at least 0 | +0.276 ns in func and mbist at slow (`u_table1` read path), +0.223 ns in shift | signoff fmu_part of 2026-12-27 10:13 |
| Partition hold slack | at least 0 | +0.039 ns (fast, `sp_rsp_slot[3]` to `grant_slot[3]`), +0.148 ns (slow) | signoff fmu_part of 2026-12-27 10:13 |
| Partition clock skew and clock-pin slew | port skew at most 0.5 ns, slew at most 150 ps at typical | port skew 0.166 ns, register spread 0.284 ns; slew 80.4 ps | signoff fmu_part of 2026-12-27 10:13 |
| Partition slew and capacitance | Liberty's limits, and 10% below them on the final database | worst slew 0.485 of 0.595 ns (81.5%), worst read pin 25.5 of 64 fF; every item passes | signoff fmu_part of 2026-12-27 10:13; part-final of 2026-12-27 09:16 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean (DRC in 3,296 s), clean, clean, 0.152% | signoff fmu_part of 2026-12-27 10:13 |
| Partition power | no bar | 59.25 mW (typical, workload activity) | signoff fmu_part of 2026-12-27 10:13 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on electrical alone (2 pins of one net over their slew limit at slow); 30 checks pass, DRC in 5,291 s and the levels check included | signoff fmu_top of 2026-12-27 12:38 |
| Top setup slack | at least 0 | +0.096 ns in func and mbist at slow (`ll_ready` to lane 1's list counters), +2.061 ns in shift (recovery of `core_rst_n`) | signoff fmu_top of 2026-12-27 12:38 |
| Top hold slack | at least 0 | +0.161 ns (slow), +0.091 ns (fast, func), +0.067 ns (fast, shift) | signoff fmu_top of 2026-12-27 12:38 |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits, and 10% below them on the final database | **slew 2.532 of 2.507 ns** at `gen_link[2].u_link.sp_rsp_head[1]` at slow (3 items fail); capacitance 272.8 of 300 fF (90.9%); read pins at most 12.7 of 64 fF; fanout items pass | signoff fmu_top of 2026-12-27 12:38; top-final of 2026-12-27 11:10 |
| Top DRC, LVS, IR drop, power | clean, drop at most 1.0% | clean (0 markers), clean, 0.246%, 327.2 mW | signoff fmu_top of 2026-12-27 12:38 |
| Flat timing across both levels | at least 0 in func, mbist and shift at slow and fast | setup +0.125 ns (func and mbist, slow), +2.109 ns (shift, slow); hold +0.161 ns (slow), +0.073 ns (func and mbist, fast), +0.043 ns (shift, fast) | flat-timing in own-checks of 2026-12-27 12:26 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.695 ns and 0.621 ns (slow), 1.624 ns and 0.243 ns (fast) | own-clock-tree in own-checks of 2026-12-27 12:26 |
| Spill-link loads | Liberty's limits | worst 0.2612 of 0.300 pF (link 3) and 1.7129 of 2.5074 ns (link 3) | own-link-loads in own-checks of 2026-12-27 12:26 |
| Partition port budgets | both sides at least 0 | **the top's side of the test group's output setup misses by 0.122 ns** (slow, `u_part0/scan_out[2]`); every other group and side holds at slow and fast, the least being the partition's side of the spill output hold at fast (+0.027 ns) | own-port-budgets in own-checks of 2026-12-27 12:26 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425 to 1,426, top chains 16 to 19 of 1,508 to 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top in own-checks of 2026-12-27 12:26 |
| Four-state after reset | no control output unknown | 16,345 core edges checked, 0 unknown outputs, on the RTL and the synthesized netlists | four-state in own-checks of 2026-12-27 12:26 |
| Channels between partitions | at most 25 um | 15.36 um (3 channels) | own-channels in own-checks of 2026-12-27 12:26 |
| Standard-cell utilization | 53% on the final database | partition 53.3%, top 53.0% on the make run's final databases | own-utilization of 2026-12-27 11:54, run by hand after the make's own step stopped it (record *Release 1.1*) |
| TopMetal2 spacing (TM2.bR) | the kit's rule | no pair closer than 5 um beside a line wider than 5 um | own-metal-spacing in own-checks of 2026-12-27 12:26 |
| Clock slew on the tree | the SDC's limits | the SDCs set no clock-path transition limit, so the own check has nothing to measure; sign-off's clock-pin slew is 80.4 ps (partition) and 76.2 ps (top) against 150 ps | own-clock-slew in own-checks of 2026-12-27 12:26; sign-off runs |
| Idle standard-cell power | at most 15% of full load | 10.2% (32.664 of 319.552 mW, typical corner, final netlists with parasitics) | idle-power in own-checks of 2026-12-27 12:26 |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 2026-12-27 10:13; signoff fmu_top of 2026-12-27 12:38 |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.64%; top lines 100%, branches 99.82% | signoff fmu_part of 2026-12-27 10:13; signoff fmu_top of 2026-12-27 12:38 |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff fmu_part of 2026-12-27 10:13; signoff fmu_top of 2026-12-27 12:38 |
| Partition cells | estimate 16,000, at most 48,000 in the size check | 32,886 with buffers and ties aside (36,096 synthesized in all) | signoff fmu_part of 2026-12-27 10:13 |
| Top's own cells | estimate 11,500, at most 34,500 in the size check | 27,918 with buffers and ties aside (36,230 synthesized in all, 42,661 placed) | signoff fmu_top of 2026-12-27 12:38 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.

- The top's slew at one register input, 2.532 ns against 2.507 ns at the
  slow corner (`gen_link[2].u_link.sp_rsp_head[1]`, driven by an
  `sg13g2_o21ai_1` 500 um away), fails the sign-off command's electrical
  check. It read under 90% of its limit before the ECO, whose reroute took
  it over. The top's repairs before the routes keep no slew or capacitance
  margin, so the final top still has 3 pins above 90% of a limit.
  Pending.
- The top's side of the test group's output budget misses by 0.122 ns at
  the slow corner, from `u_part0/scan_out[2]` to the `scan_out[2]` port.
  Its cause was not traced. Pending.
- Margins within reach of a 0.03 ns difference: the partition's hold at
  fast (+0.039 ns) and the partition's sides of the spill output hold
  (+0.027 ns), the fail input hold (+0.041 ns) and the stream output hold
  (+0.043 ns) at fast. The partition's repair sessions read the SDC before
  the routed parasitics, so its port delays count from a reference
  register that arrives 0.041 ns later at fast than the one that sign-off
  picks, and the flow saw +0.081 ns where sign-off sees +0.039 ns. A fix
  needs a new partition layout.
- Stage repeatability: every top stage from placement to global route
  gave the same database when run again under load, and the cause of the
  second machine's different top (an order of buffer removal that
  followed memory addresses) is gone. The detailed route, the repair on
  the routes and the ECO were not run twice in this release. Whether any
  stage follows the processor itself cannot be shown on one machine. The
  GDS and SPEF files carry their time of writing and differ on every run.
- Fanout has no margin: every clock tree leaf drives up to the Liberty
  limit of 8 by design, and the flow's own report counts antenna diodes
  as loads where sign-off passes the net.
- Mutant survivors that no port-level test reaches are listed with their
  reasons in the run records.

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
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check, and the self-tests of the own checks |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of both levels and every own check (`scripts/own_checks.sh`, four at a time). It runs three jobs: the partition's sign-off run overlaps the top's flow, and the own checks start once the top's sign-off run has extracted its parasitics (`scripts/wait_extraction.sh`) and run beside its DRC deck. The partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12; the release 1.1 run took 5 h 4 min (07:34:45 to 12:38:30), ending with exit 2 on the top's verdict and the own step |
| `make results` | The same as `make signoff`, then the layout pictures |
| `make part-final`, `make top-final` | The flow of one level to GDS; a stage reruns only when the content of its inputs changes |
| `make own-checks`, `make flat-timing`, `make own-link-loads`, `make own-port-budgets` | The own target checks, flat timing across both levels, the spill links' capacitance and slew, and both sides of every partition port budget, on the files that sign-off leaves in `build/signoff` |
| `make views` | The hand-off views of both levels in `build/views`: GDS, LEF, Liberty at slow, typical and fast, the final netlist, SPEF per corner and SDC per mode (part of `make signoff`) |
| `make scan-shift-part`, `make scan-shift-top`, `make netlist-mbist` | Shift runs through every chain, and the MBIST runs of the testbench on the netlists |
| `make idle-power`, `make four-state` | Idle against full-load power, and the four-state simulation after reset |
| `make pictures` | The small layout pictures in `doc/images` |

CI runs `.ci/run`, which calls `make ci`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | Self-checking top-level testbench, its reference model, and the benches of the own checks |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | ORFS synthesis settings, the Tcl stages of both levels and the make files of the own checks |
| `scripts/` | Own target checks, flat timing, shift and netlist runs, layout pictures |
| `signoff/`, `designs/` | Sign-off configuration of both levels and the pending list; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | Specification, interface guide, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
