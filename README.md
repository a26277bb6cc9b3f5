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

![Routed partition of the third pass, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of the third pass, 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

**The design is not signed off.** The figures below come from the third
layout pass, one `make signoff` from a clean checkout with the idle clock
gates in the RTL (record *Third layout pass, with the idle clock gates* in
`runs/`). The run stopped twice in the partition, each time on a cause
that was then fixed and the run resumed in the same clone, and both levels
then reached their final GDS. The partition's sign-off run passes 29
checks, DRC, LVS and timing in every mode among them, and fails on the
clock slew of two registers (207.2 ps against 150 ps), which the repair
rounds now buffer. The top met timing across both levels in every mode at
both corners on its flow files, and its own sign-off run was still running
when these figures were written; it had passed every slack item and
failed on the fanout of the spine hub (16 against 8), which the balance
session now splits. Neither fix has been through a whole run yet. The
figures are from commit d9f80ea and the top-level pulls listed in the
record, up to 733c98a.

## Targets

Figures come from the run named in the last column. Timing is the sign-off
command's, on extracted parasitics, with 5% OCV and the specification's
uncertainty, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners, except where a row names the flow's files. "Third pass" is the
make signoff run of the record above: signoff fmu_part of 23:39 and the
own checks on the top's flow files of 00:55.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 23:39 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 23:39 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists; a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist on the third pass's final netlists |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition setup slack | at least 0 | +0.178 ns (shift, slow), +0.332 ns in func at slow | signoff fmu_part of 23:39 |
| Partition hold slack | at least 0 | +0.043 ns (func, fast) | signoff fmu_part of 23:39 |
| Partition slew, capacitance, fanout | Liberty's and the SDC's limits | all 28 items pass | signoff fmu_part of 23:39 |
| Partition clock-pin slew | at most 150 ps at typical | **207.2 ps on 2 of 5,702 pins**; 104 ps after the fix, by hand | signoff fmu_part of 23:39; final round by hand on its database |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean, clean, clean, 0.150% | signoff fmu_part of 23:39 |
| Partition power | no bar | 60.24 mW (typical, workload activity) | signoff fmu_part of 23:39 |
| Top setup and hold slack | at least 0 | met in every mode and corner across both levels: func setup +0.019 ns (slow), hold +0.036 ns (fast); shift hold +0.036 ns | flat-timing on the top's flow files, third pass |
| Top sign-off | SIGNOFF PASS | not finished when written: 26 checks passed, slack 60 of 60 (setup +0.019 ns, hold +0.050 ns), LVS, IR, power (331.9 mW), gatesim and routing among them; electrical fails on the spine hub's fanout (16 against 8); DRC had not ended | top's sign-off run of the third pass, partial; signoff-record fmu_top of 01:30 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.705 ns and 0.689 ns (slow), 1.658 ns and 0.299 ns (fast) | own-clock-tree on the top's flow files, third pass |
| Spill-link loads | Liberty's limits | worst 0.2248 of 0.300 pF (link 3) and 2.135 of 2.507 ns (link 0) | own-link-loads on the top's flow files, third pass |
| Partition port budgets | both sides at least 0 | every partition side holds; the top's side misses on the fail inputs (-0.628 ns slow, -0.015 ns hold at fast) and the scan pins (-0.344 ns) | own-port-budgets on the top's flow files, third pass |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425 to 1,426, top chains 16 to 19 of 1,508 to 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top, third pass |
| Idle standard-cell power | at most 15% of full load | 10.3% (33.715 of 326.269 mW, typical corner, extracted parasitics, 99.4% of pins annotated), with 1,538 registers still clocked in idle | idle-power on the third pass's final netlists |
| Channels between partitions | at most 25 um | 15.36 um by construction (partitions at x = 20.64, 996.00, 1,971.36 and 2,946.72 um) | top floorplan |
| Standard-cell utilization | 53% on the final database | partition 53.1%, top 52.3% (flow figures on the final databases); the own check was not run in this pass | flow of the third pass |
| TopMetal2 spacing, four-state | the specification's limits | not run in this pass; both passed on the first pass | first pass run records |
| Top's own cells | estimate 11,500, size bar 34,500 | 36,958 placed cells (6,034 flops), 41,065 at the final stage | top placement report and final stage, third pass |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 23:39; top floorplan |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.64%; top lines 100%, branches 99.82% | signoff fmu_part of 23:39; CI dry run of 2085fff |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff fmu_part of 23:39; CI dry run of 2085fff |
| Partition cells (synthesized) | estimate 16,000, size bar 48,000 | 36,096 | signoff fmu_part of 23:39 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.

- Partition clock-pin slew: two drop-count registers read 207.2 ps at the
  typical corner, on a leaf of the ingest gate's tree that runs 1 mm to
  them. The repair rounds now buffer such pins (commit 66caec8); one round
  by hand on the pass's final database left 104 ps at worst. Not yet
  through a whole run, so the partition's sign-off run of this pass is
  FAIL and the top's levels check cannot pass on it.
- Top spine hub: it drives 16 loads against the fanout limit of 8 since
  the idle gates and the macros' own clock buffers joined it. The balance
  session now splits it (commit 94493ba), tried on a trial database only.
- Partition port budgets: the top's side misses on the fail inputs,
  because the top's hold repair puts a delay cell of about 0.6 ns after
  each fail port buffer (the ports' minimum input delay is 0) into the 0.4
  ns that the budget leaves the top, and on the scan pins, whose wire
  across the spine takes about 1.3 ns against 1.0 ns. Flat timing across
  both levels meets on the same paths because the partition leaves slack.
  Either the budgets move that share to the top or the top places the
  hold delay inside the partition's share.
- The top's macros now have clock buffers of their own, balanced to the
  same target as their wrappers' port gates; the latest clock pin across
  both levels is a spill macro's (3.705 ns at slow), and the top's last
  setup endpoints before its ECO were line-list read data, so the macros
  could be clocked ahead of their capture registers as the partition's
  tables are.
- `make signoff` has not yet run end to end in one invocation. In this pass
  it stopped twice in the partition and was resumed in the same clone, and
  the top's sign-off run, the views and the own checks of the make run had
  not ended when this page was written; the own checks quoted above were
  run by hand on the run's files.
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
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of both levels and every own check (`scripts/own_checks.sh`). It runs two jobs, so that the partition's sign-off run overlaps the top's flow; the partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12 |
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
