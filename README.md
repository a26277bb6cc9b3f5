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

![Routed partition of the fourth pass, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of the fourth pass, 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

**The design is not signed off.** The partition passes the sign-off
command (SIGNOFF PASS, signoff fmu_part of 05:34). The top misses setup by
0.153 ns on one path at the slow corner (SIGNOFF FAIL on slack alone,
signoff fmu_top of 08:33), and the clock skew across both levels is
0.763 ns against 0.7 ns. The figures come from the fourth
layout pass, one `make signoff` from a clean clone (record *Fourth layout
pass, the release run* in `runs/`), whose layout stages ran at commit
f302831. The run was restarted twice before the top's stages, each time
on a cause that was then fixed, and a stage reran only when the content
of its inputs had changed.

## Targets

Figures come from the run named in the last column. Timing is the sign-off
command's, on extracted parasitics, with 5% OCV and the specification's
uncertainty, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners. "Fourth pass" is the make signoff run of the record above:
signoff fmu_part of 05:34, signoff fmu_top of 08:33, the own checks on
the top's flow files of 06:45, and the own checks on the sign-off files,
run on a copy of the run's build beside its own (own-checks of 09:01, idle power at 09:41).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 05:34 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 05:34 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists; a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist in own-checks of 09:01 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | signoff fmu_part of 05:34 |
| Partition setup slack | at least 0 | +0.284 ns (shift, slow), +0.350 ns in func at slow | signoff fmu_part of 05:34 |
| Partition hold slack | at least 0 | +0.050 ns (fast) | signoff fmu_part of 05:34 |
| Partition clock-pin slew | at most 150 ps at typical | 93.9 ps | signoff fmu_part of 05:34 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean, clean, clean, 0.139% | signoff fmu_part of 05:34 |
| Partition power | no bar | 59.68 mW (typical, workload activity) | signoff fmu_part of 05:34 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on slack only; the other 30 checks pass, DRC (118 min) and the levels check included | signoff fmu_top of 08:33 |
| Top setup slack | at least 0 | **-0.153 ns** in func and mbist at slow, on 2 of 13,177 endpoints (`u_spill1.din[44]`); every other mode and corner meets | signoff fmu_top of 08:33 |
| Top setup slack with the ECO stage of 783882c | at least 0 | **-0.0006 ns** on 1 endpoint (`gen_link[0].u_link.read_written`), func and mbist at slow; `u_spill1.din[44]` meets. Every other check of that sign-off run passes; its DRC had not ended | ECO stage rerun on the fourth pass's repaired database, and its sign-off run started at 07:55 |
| Top hold slack | at least 0 | +0.047 ns (fast) | signoff fmu_top of 08:33 |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits | all 28 items pass, the spine hub's fanout included; clock-pin slew 89.2 ps | signoff fmu_top of 08:33 |
| Top DRC, LVS, IR drop, power | clean, drop at most 1.0% | clean, clean, 0.181%, 328.9 mW | signoff fmu_top of 08:33 |
| Flat timing across both levels | at least 0 in func, mbist and shift at slow and fast | **func and mbist setup -0.153 ns at slow** (the same path); shift setup +1.238 ns; hold +0.027 ns (fast) and +0.087 ns (slow) in every mode | flat-timing on the top's flow files of 06:45 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.686 ns and **0.763 ns** (slow), 1.688 ns and 0.367 ns (fast) | own-clock-tree on the top's flow files of 06:45 |
| Spill-link loads | Liberty's limits | worst 0.2092 of 0.300 pF (link 0) and 1.7232 of 2.5074 ns (link 0) | own-link-loads on the top's flow files of 06:45 |
| Partition port budgets | both sides at least 0 | every group holds at slow; at fast the top's side of the spill link's input hold is **-0.001 ns** at `u_part1/sp_req_ready` | own-port-budgets on the top's flow files of 06:45 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425 to 1,426, top chains 16 to 19 of 1,508 to 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top in own-checks of 09:01 |
| Four-state after reset | no control output unknown | 16,345 core edges checked, 0 unknown outputs, on the RTL and the synthesized netlists | four-state in own-checks of 09:01 |
| Channels between partitions | at most 25 um | 15.36 um (3 channels) | own-channels in own-checks of 09:01 |
| Standard-cell utilization | 53% on the final database | partition 53.2%, top 52.5% | own-utilization in own-checks of 09:01 |
| TopMetal2 spacing (TM2.bR) | the kit's rule | no pair closer than 5 um beside a line wider than 5 um | own-metal-spacing in own-checks of 09:01 |
| Clock slew on the tree | the SDC's limits | the SDCs set no clock-path transition limit, so the own check has nothing to measure; sign-off's clock-pin slew is 93.9 ps (partition) and 89.2 ps (top) against 150 ps | own-clock-slew in own-checks of 09:01; sign-off runs |
| Idle standard-cell power | at most 15% of full load | 9.8% (31.551 of 321.367 mW, typical corner, final netlists with parasitics) | idle-power in own-checks of 09:41 |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 05:34; signoff fmu_top of 08:33 |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.64%; top lines 100%, branches 99.82% | signoff fmu_part of 05:34; signoff fmu_top of 08:33 |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff fmu_part of 05:34; signoff fmu_top of 08:33 |
| Partition cells (synthesized) | estimate 16,000, size bar 48,000 | 36,096 | signoff fmu_part of 05:34 |
| Top's own cells | estimate 11,500, size bar 34,500 | 36,230 synthesized, 42,170 placed (6,034 registers) | signoff-record fmu_top of 06:51 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.

- Top setup: a nand2_2 drives 0.385 pF of wire to the spill macro's input
  register `u_spill1.din[44]` (1.89 ns of slew, 1.52 ns of delay), which
  the ECO's setup repair left because its own estimate read the path as
  met. The ECO stage now buffers such slow drivers before its repair
  (commit 783882c). Rerun on the same repaired database, that path meets
  and one endpoint is 0.0006 ns short, on a net that the ECO rerouted.
  That sign-off run passed every other check; its DRC had not ended when
  this page was written.
- Clock skew across both levels: the partition's tables are clocked early
  on purpose (2.923 ns at slow), and the 24 port registers of the lower
  table that stand in the band above it arrive up to 3.686 ns. Their
  gate's clock reaches the band through the east-channel buffer that
  global route adds after the tree is built, which the tree builder does
  not see. Planning that detour into the tree, or balancing the band's
  branch after global route, is the next step.
- Partition port budgets: the top's side of the spill link's input hold
  misses by 0.001 ns at the fast corner. The fail inputs and the scan pins,
  which missed on the third pass, now hold on both sides with the new
  split (specification, section on the partition's port budgets).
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
`sta`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with its Python module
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
