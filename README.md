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

![Routed partition of the second pass, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of the second pass (its repaired database), 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

The RTL is frozen. Both levels have been built on the outline fixed at RTL
freeze by one `make results` from a clean checkout (run make-results of
4b8e1f3, record *Second layout pass, on the frozen outline* in `runs/`),
with scan stitched by location, clock trees, detailed routing, antenna
repair and repair rounds on the routes, and both are streamed to GDS.
**The design is not signed off.** The partition's sign-off run passes 28 checks and
fails on the slew of one table data pin and on the run record, whose area
figures the new outline moved. The top's final stage repaired the routes
and then stopped in its ECO session on a tool error (RSZ-0074), so make left
the top without a final database. Its repaired database was given to the
sign-off command by hand for a reading: SIGNOFF FAIL with 27 checks
passing, DRC and LVS clean, setup and hold met in every mode and corner,
and four items open, which are described under Open items. The layout of this pass predates four later changes, none
of which has been through a layout yet: the partition's repair rounds now
buffer macro pins over their slew limit, the top's interface registers are
placed before global placement, and clock gates for idle power were added
to both levels' RTL (see Open items).

## Targets

Figures come from the run named in the last column. Timing is the sign-off
command's, on extracted parasitics, with 5% OCV and the specification's
uncertainty, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners. "Second pass" is the make-results run of 4b8e1f3 (partition
sign-off of 15:10, top sign-off after it); "first pass" figures are from the
trial outline and are kept only where the second pass has none.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, both sign-off runs of the second pass |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, both sign-off runs of the second pass |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL | testbench `test=mbist`; netlist-mbist of 10:34 (first pass, 10,263 on the final netlists) |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition setup slack | at least 0 | +0.136 ns (slow corner, shift mode), +0.159 ns in func | signoff fmu_part, second pass |
| Partition hold slack | at least 0 | +0.044 ns (fast corner) | signoff fmu_part, second pass |
| Partition slew, capacitance, fanout | Liberty's and the SDC's limits | **one table data pin over: 0.681 ns against 0.595 ns** | signoff fmu_part, second pass |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean, clean, clean, 0.136% | signoff fmu_part, second pass |
| Partition clock | insertion and skew inside both levels' budget | mean arrival 2.30 ns, skew 0.547 ns (slow) | signoff fmu_part, second pass |
| Partition power | no bar | 56.27 mW (typical, workload activity) | signoff fmu_part, second pass |
| Top setup and hold slack | at least 0 | all 60 items met in func, mbist and shift at slow, typical and fast: setup +0.054 ns (slow), hold +0.027 ns (fast) | sign-off reading of the repaired top (by hand, second pass) |
| Top DRC, LVS, IR drop, power | clean, drop at most 1.0% | 0 violations, clean, 0.189%, 312.4 mW | sign-off reading of the repaired top |
| Top setup slack on the routes before repair | at least 0 | -1.266 ns (func, slow, scaled extraction) | flow of the second pass |
| Top sign-off | SIGNOFF PASS | no make result: the ECO session stopped (RSZ-0074); the hand reading fails on four clock buffers' fanout (16 against 8), one 300.1 fF load and one antenna ratio (227.95 against 200), levels (the partition's run is FAIL) and the record (the outline moved its figures); passes 27 checks, DRC (0) and LVS among them | sign-off reading of the repaired top, SIGNOFF FAIL |
| Flat timing across both levels | at least 0 in every mode | func and mbist: setup +0.054 ns, hold +0.033 ns (slow), +0.027 ns (fast); shift: hold -0.057 ns at slow on 9 ring input ports | flat-timing on the sign-off reading's files |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.691 ns and **0.703 ns** (slow), 1.717 ns and 0.355 ns (fast) | own-clock-tree on the sign-off reading's files |
| Spill-link loads | Liberty's limits | worst 0.216 of 0.300 pF and 1.44 of 2.51 ns (link 3); all four links pass | own-link-loads on the sign-off reading's files |
| Idle standard-cell power | at most 15% of full load | 23.3% on the first pass's final netlists; 8.1% on the synthesized netlists with the clock gates added since (no layout yet) | idle-power of 11:18 (first pass); idle-power on synthesized netlists of the gated RTL |
| Channels between partitions | at most 25 um | 15.36 um by construction (partitions at x = 20.64, 996.00, 1,971.36 and 2,946.72 um) | top floorplan of the second pass |
| Standard-cell utilization | 53% on the final database | partition 52.8%, top 51.5% at the route stage (flow figures); the own check on the final databases did not run in this pass | flow of the second pass |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425; top 1,509, 1,508, 1,508, 1,508 (stitch reports); shift runs through the chains not run in this pass, all 20 passed on the first pass | flow of the second pass; scan-shift of the first pass |
| TopMetal2 spacing, four-state, netlist MBIST, idle power, scan shift | the specification's limits | not run in this pass; on the first pass spacing, four-state, MBIST and all 20 shift runs passed | first pass run records |
| Top's own cells | estimate 11,500, size bar 34,500 | 27,827 logic cells synthesized (36,087 with buffers and ties), 40,419 placed cells at the route stage | sign-off size check on the second pass's synthesized netlist; flow |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part, second pass; top floorplan of the second pass |
| Coverage | 90% of lines and branches | lines 100%, branches 99.6% partition; top lines 100%, branches 99.8% | signoff runs of the second pass, CI |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff runs of the second pass, CI |
| Partition cells (synthesized) | estimate 16,000, size bar 48,000 | 36,243 | signoff fmu_part, second pass |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.

- Partition slew: one table data pin (`u_table1/u_macro/A_DIN[26]`) reads
  0.681 ns at the slow corner against 0.595 ns. A hold delay cell in the
  east channel drives it through a long wire, and repair on the routed
  database sees no wire parasitics. The repair rounds now put a buffer at
  every macro pin over its limit; on a copy of this run's first-round
  database that left no slew or capacitance violator. It is not in this
  run, so the partition's run is FAIL, not OPEN, and the top's levels check
  cannot pass on it.
- Top final stage: the ECO session's setup repair ran in the flow's mode,
  chased the partitions' `scan_en` pins and stopped on RSZ-0074 (no global
  route tree for a net that hold repair had split), which ended the make
  run. The ECO now repairs setup with `scan_en` held low and reports such
  a stop and goes on. The sign-off reading of the repaired top (before
  the ECO) meets every slack item, routing, gatesim, power and IR, and
  fails on four first-level face clock buffers that drive 16 buffers each
  against the fanout limit of 8, on one load of 300.1 fF against 300 fF
  and on one antenna ratio of 227.95 against 200; the ECO buffers such
  loads and repairs antennas, and the face trees need a split.
- Across both levels, read flat on the sign-off reading's files, clock
  skew is 0.703 ns at slow against 0.7 ns, and shift-mode hold misses by
  0.057 ns at slow on 9 ring input ports that the top's own sign-off
  reading meets; the flat session takes the ports' mean clock arrival over
  both levels' registers, and the cause has not been found.
- Top timing after the route: moving the interface registers under the
  partitions' pins after global placement left their logic where the
  placer had put it, and the routed top misses func-mode setup by 1.27 ns
  on a link-1 path, with slew misses on link 0's response registers and
  on the macros' BIST enables. The registers are now placed before global
  placement; that is judged at placement only.
- The flow's own mode times `scan_en` at the functional period. The
  partition's second repair round left a slow `scan_en` tree, which is met
  in sign-off's shift mode at 40 ns but enters the partition's timing view
  with 1.97 ns of setup, so the top's flow reports read `scan_en` as their
  worst path. The flow mode should time `scan_en` at the shift period.
- Idle power: clock gates near the root of the partition's ingest queue,
  window logic and table wrappers, and of the top's SRAM wrappers, were
  added after this pass's layout and reviewed. On the synthesized netlists
  idle power is 8.1% of full load; the final netlists with parasitics have
  not been measured, so the pending row keeps the first pass's 23.3%.
- `make signoff` ran from a clean clone, but stopped once in the top's
  clock tree (a tree-builder crash, fixed) and was started again in the
  same clone, which reran only the stages whose inputs had changed. The own
  checks of this run come after the top's sign-off run and had not run
  when this page was written; the own-check figures above are from the
  first pass where the table says so.
- Mutant survivors that no port-level test reaches are listed with their
  reasons in the run records.

The run records, with the worst paths, are in `runs/`. The specification,
the interface guide and the review table are in `doc/`. The own checks
that stand in for targets that the sign-off command does not measure are
the make targets below; each is shown to fail on a bad input by
`make own-selftest`, `make scan-selftest`, `make activity-selftest` and
`make own-targets-selftest`.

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
