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

![Routed partition of the fifth to seventh passes, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of the seventh pass, 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

**Both levels pass the sign-off command, and every own check passes, in
one `make signoff` from a clean clone.** The seventh layout pass (record
*Seventh layout pass, one clean make signoff* in `runs/`) is `make
signoff` in a fresh clone of 9826a8a with an empty build folder, started
at 23:07:46. It gives SIGNOFF PASS for the partition (signoff fmu_part of
01:02, 30 checks) and for the top (signoff fmu_top of 03:10, 31
checks, setup +0.045 ns, hold +0.030 ns), and its own step passed every
own check (own-checks of 02:50). The make took 4 h 3 min (14,569 s). Release 1.0
(tag `v1.0`, record *Release 1.0*) remains the last release; it missed top
setup by 0.100 ns.

## Targets

Every figure comes from the seventh pass's clean-clone `make signoff` of
9826a8a: its sign-off runs (signoff fmu_part of 01:02, signoff fmu_top of
03:10, and signoff-record fmu_top of 01:49, which wrote the top's
figures to `runs/signoff.csv` beside the make run) and its own step on the
sign-off files (own-checks of 02:50). Timing is the sign-off command's, on
extracted parasitics, with 5% OCV and the specification's uncertainty, at
the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 01:02 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 01:02 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists; a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist in own-checks of 02:50 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | signoff fmu_part of 01:02 |
| Partition setup slack | at least 0 | +0.308 ns (func and mbist, slow), +0.350 ns in shift (recovery of `core_rst_n`) | signoff fmu_part of 01:02 |
| Partition hold slack | at least 0 | +0.050 ns (fast) | signoff fmu_part of 01:02 |
| Partition clock-pin slew | at most 150 ps at typical | 79.5 ps | signoff fmu_part of 01:02 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean (DRC in 2,269 s), clean, clean, 0.127% | signoff fmu_part of 01:02 |
| Partition power | no bar | 59.69 mW (typical, workload activity) | signoff fmu_part of 01:02 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks, DRC in 5,875 s and the levels check included | signoff fmu_top of 03:10 |
| Top setup slack | at least 0 | +0.045 ns in func and mbist at slow (`u_llbuf0` read path), +2.024 ns (recovery of `core_rst_n`) in shift | signoff fmu_top of 03:10 |
| Top hold slack | at least 0 | +0.030 ns (slow), +0.052 ns (fast) | signoff fmu_top of 03:10 |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits | all 28 items pass; clock-pin slew 88.0 ps | signoff fmu_top of 03:10 |
| Top DRC, LVS, IR drop, power | clean, drop at most 1.0% | clean, clean, 0.193%, 329.1 mW | signoff fmu_top of 03:10 |
| Flat timing across both levels | at least 0 in func, mbist and shift at slow and fast | setup +0.045 ns (func and mbist, slow), +2.066 ns (shift, slow); hold +0.068 ns (slow) and +0.042 ns (fast) in every mode | flat-timing in own-checks of 02:50 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.670 ns and 0.696 ns (slow), 1.662 ns and 0.323 ns (fast) | own-clock-tree in own-checks of 02:50 |
| Spill-link loads | Liberty's limits | worst 0.2330 of 0.300 pF (link 0) and 1.9546 of 2.5074 ns (link 0) | own-link-loads in own-checks of 02:50 |
| Partition port budgets | both sides at least 0 | every group and side holds at slow and fast; the least are the top's side of the stream input hold at fast (+0.013 ns) and of the spill input hold at fast (+0.042 ns) | own-port-budgets in own-checks of 02:50 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425 to 1,426, top chains 16 to 19 of 1,508 to 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top in own-checks of 02:50 |
| Four-state after reset | no control output unknown | 16,345 core edges checked, 0 unknown outputs, on the RTL and the synthesized netlists | four-state in own-checks of 02:50 |
| Channels between partitions | at most 25 um | 15.36 um (3 channels) | own-channels in own-checks of 02:50 |
| Standard-cell utilization | 53% on the final database | partition 53.2%, top 52.6% | own-utilization in own-checks of 02:50 |
| TopMetal2 spacing (TM2.bR) | the kit's rule | no pair closer than 5 um beside a line wider than 5 um | own-metal-spacing in own-checks of 02:50 |
| Clock slew on the tree | the SDC's limits | the SDCs set no clock-path transition limit, so the own check has nothing to measure; sign-off's clock-pin slew is 79.5 ps (partition) and 88.0 ps (top) against 150 ps | own-clock-slew in own-checks of 02:50; sign-off runs |
| Idle standard-cell power | at most 15% of full load | 9.9% (31.997 of 321.586 mW, typical corner, final netlists with parasitics) | idle-power in own-checks of 02:50 |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 01:02; signoff fmu_top of 03:10 |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.64%; top lines 100%, branches 99.82% | signoff fmu_part of 01:02; signoff fmu_top of 03:10 |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff fmu_part of 01:02; signoff fmu_top of 03:10 |
| Partition cells | estimate 16,000, at most 48,000 in the size check | 32,886 with buffers and ties aside (36,096 synthesized in all) | signoff fmu_part of 01:02 |
| Top's own cells | estimate 11,500, at most 34,500 in the size check | 27,918 with buffers and ties aside (36,230 synthesized in all, 42,239 placed) | signoff fmu_top of 03:10 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.
The pending list is empty: nothing fails.

- Margins are thin: 0.004 ns of skew across both levels (0.696 ns against
  0.7 ns), 0.045 ns of top setup and 0.030 ns of top hold. The latest
  clock sinks are the ingest unit's drop counters by each partition's
  south edge, whose leaf buffer stands 600 um away beside their gate; a
  change there means a new partition layout.
- The top's flow and sign-off extract the same wires differently by up to
  0.04 ns on paths into the partitions' inputs; the ECO's hold margin of
  0.05 ns covers that, with 0.013 ns left at the stream input's top side.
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
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of both levels and every own check (`scripts/own_checks.sh`, four at a time). It runs three jobs: the partition's sign-off run overlaps the top's flow, and the own checks start once the top's sign-off run has extracted its parasitics (`scripts/wait_extraction.sh`) and run beside its DRC deck. The partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12; a clean clone took 4 h 3 min (14,569 s) |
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
