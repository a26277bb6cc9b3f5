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

![Routed partition of the fifth and sixth passes, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of the sixth pass, 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

**Both levels pass the sign-off command.** The sixth layout pass (record
*Sixth layout pass, the top closed* in `runs/`) gives SIGNOFF PASS for the
partition (signoff fmu_part of 17:49, 30 checks) and for the top (signoff
fmu_top of 19:57, 31 checks, setup +0.038 ns, hold +0.040 ns). Every own
check passes but one: the top's side of the spill input hold budget misses
by 0.005 ns at `u_part0/sp_req_ready` at the fast corner (pending below).
The pass is `make signoff` at commit bf72053 in a checkout whose build
folder held release 1.0's results: the partition's layout stages found
their inputs unchanged and were kept from release 1.0's clean-clone run,
and every top stage and both sign-off runs ran again. Release 1.0 (tag
`v1.0`, record *Release 1.0*) remains the last release; it missed top
setup by 0.100 ns.

## Targets

Figures come from the run named in the last column. Timing is the sign-off
command's, on extracted parasitics, with 5% OCV and the specification's
uncertainty, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners. The runs are those of the sixth pass (record *Sixth layout pass,
the top closed*): signoff fmu_part of 17:49, signoff fmu_top of 19:57, and
the own checks on the sign-off files, run on a copy of the run's build
beside its own (own-checks of 19:05). The testbench and mutant figures of
the partition are those of its sign-off run; its layout is release 1.0's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 17:49 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 17:49 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists; a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist in own-checks of 19:05 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | signoff fmu_part of 17:49 |
| Partition setup slack | at least 0 | +0.308 ns (func and mbist, slow), +0.350 ns in shift | signoff fmu_part of 17:49 |
| Partition hold slack | at least 0 | +0.050 ns (fast) | signoff fmu_part of 17:49 |
| Partition clock-pin slew | at most 150 ps at typical | 79.5 ps | signoff fmu_part of 17:49 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean, clean, clean, 0.127% | signoff fmu_part of 17:49 |
| Partition power | no bar | 59.69 mW (typical, workload activity) | signoff fmu_part of 17:49 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks, DRC in 6,151 s and the levels check included | signoff fmu_top of 19:57 |
| Top setup slack | at least 0 | +0.038 ns in func and mbist at slow (`u_llbuf0` read path), +2.050 ns in shift | signoff fmu_top of 19:57 |
| Top hold slack | at least 0 | +0.040 ns (slow), +0.052 ns (fast) | signoff fmu_top of 19:57 |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits | all 28 items pass; clock-pin slew 88.0 ps | signoff fmu_top of 19:57 |
| Top DRC, LVS, IR drop, power | clean, drop at most 1.0% | clean, clean, 0.193%, 329.0 mW | signoff fmu_top of 19:57 |
| Flat timing across both levels | at least 0 in func, mbist and shift at slow and fast | setup +0.038 ns (func and mbist, slow), +2.093 ns (shift, slow); hold +0.070 ns (slow) and +0.033 ns (fast) in every mode | flat-timing in own-checks of 19:05 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.671 ns and 0.697 ns (slow), 1.662 ns and 0.323 ns (fast) | own-clock-tree in own-checks of 19:05 |
| Spill-link loads | Liberty's limits | worst 0.2332 of 0.300 pF (link 0) and 1.9732 of 2.5074 ns (link 0) | own-link-loads in own-checks of 19:05 |
| Partition port budgets | both sides at least 0 | every group and side holds at slow and fast but the top's side of the spill input hold at fast, **-0.005 ns** at `u_part0/sp_req_ready`; the stream output setup's top side has +0.762 ns | own-port-budgets in own-checks of 19:05 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425 to 1,426, top chains 16 to 19 of 1,508 to 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top in own-checks of 19:05 |
| Four-state after reset | no control output unknown | 16,345 core edges checked, 0 unknown outputs, on the RTL and the synthesized netlists | four-state in own-checks of 19:05 |
| Channels between partitions | at most 25 um | 15.36 um (3 channels) | own-channels in own-checks of 19:05 |
| Standard-cell utilization | 53% on the final database | partition 53.2%, top 52.4% | own-utilization in own-checks of 19:05 |
| TopMetal2 spacing (TM2.bR) | the kit's rule | no pair closer than 5 um beside a line wider than 5 um | own-metal-spacing in own-checks of 19:05 |
| Clock slew on the tree | the SDC's limits | the SDCs set no clock-path transition limit, so the own check has nothing to measure; sign-off's clock-pin slew is 79.5 ps (partition) and 88.0 ps (top) against 150 ps | own-clock-slew in own-checks of 19:05; sign-off runs |
| Idle standard-cell power | at most 15% of full load | 10.0% (31.997 of 321.470 mW, typical corner, final netlists with parasitics) | idle-power in own-checks of 19:05 |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 17:49; signoff fmu_top of 19:57 |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.64%; top lines 100%, branches 99.82% | signoff fmu_part of 17:49; signoff fmu_top of 19:57 |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff fmu_part of 17:49; signoff fmu_top of 19:57 |
| Partition cells (synthesized) | estimate 16,000, size bar 48,000 | 36,096 | signoff fmu_part of 17:49 |
| Top's own cells | estimate 11,500, size bar 34,500 | 36,230 synthesized, 42,089 placed | signoff fmu_top of 19:57 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.

- Partition port budgets: the top's side of the spill input hold misses by
  0.005 ns at `u_part0/sp_req_ready` at the fast corner. The ECO's
  balancing of the partition clock pins delays `u_part0`'s clock by
  0.06 ns, and the top's flow repairs hold at the partition inputs against
  the view's own hold checks, not against the budget. Flat hold meets
  there (+0.033 ns at fast). Setting the budgets as hold checks in the ECO
  was tried on this pass's final database and read that input with
  +0.082 ns, so it would not have repaired it: the flow's fast extraction
  and the view's clock pin put the launch about 0.085 ns later than flat
  timing does.
- The figures above come from the sixth pass, a `make signoff` whose
  partition stages were kept from release 1.0's clean-clone run because
  their inputs had not changed. A `make signoff` in a clean clone of
  bf72053 gave the same final netlists and DEF for both levels and SIGNOFF
  PASS for the partition (signoff fmu_part of 21:32); its top sign-off run
  had not ended when this was written.
- Margins are thin: 0.003 ns of skew across both levels, 0.038 ns of top
  setup and 0.033 ns of flat hold. The latest clock sinks are the ingest
  unit's drop counters by each partition's south edge, whose leaf buffer
  stands 600 um away beside their gate.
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
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of both levels and every own check (`scripts/own_checks.sh`, four at a time). It runs two jobs, so that the partition's sign-off run overlaps the top's flow; the partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12 |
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
