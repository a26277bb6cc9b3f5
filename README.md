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

![Routed partition, 919.68 x 1,757.70 um](doc/images/fmu_part_routed.png)

![Routed top, 3,766 x 2,335 um, with the four partitions](doc/images/fmu_top_routed.png)

The RTL is frozen. Both levels have been through a layout pass from the
frozen RTL, with scan stitched by location, clock trees, detailed routing,
antenna repair and repair rounds on the routes, and both are streamed to
GDS. The partition passes the sign-off command in full (SIGNOFF PASS,
signoff fmu_part of 09:39). The top, with the four partitions in its GDS,
passes DRC, LVS and every other check of the command except setup at the
slow corner (-0.140 ns on 43 endpoints in the spill allocator) and the
output load of one link register, which stand in the pending list (signoff
fmu_top of 11:39, OPEN). Idle power misses its own target. **The design
is not signed off**: the misses are listed below and, with their causes, in
`signoff/pending`.

## Targets

Figures come from the runs named in the last column (records in `runs/`).
Timing is the sign-off command's, on extracted parasitics, with 5% OCV and
the specification's uncertainty, at the slow (1.08 V, 125 C), typical and
fast (1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload` |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists of both levels | testbench `test=mbist`, netlist-mbist of 10:34 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition setup slack | at least 0 | +0.151 ns (slow corner, shift-mode reset bypass) | signoff fmu_part of 09:39 |
| Partition hold slack | at least 0 | +0.020 ns (fast corner) | signoff fmu_part of 09:39 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean, clean, clean, 0.16% | signoff fmu_part of 09:39 |
| Partition clock | insertion and skew inside both levels' budget | mean arrival 2.26 ns, skew 0.557 ns (slow) | signoff fmu_part of 09:39 |
| Top setup and hold slack | at least 0 | setup -0.140 ns (43 endpoints, slow corner), hold +0.040 ns (typical corner) | signoff fmu_top of 11:39 |
| Top DRC, LVS, antenna, IR drop | clean, drop at most 1.0% | clean, clean, clean, 0.16% | signoff fmu_top of 11:39 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.656 ns and 0.647 ns (slow), 1.701 ns and 0.357 ns (fast), flat on sign-off's extraction | own-clock-tree of 11:03 |
| Standard-cell utilization | 53% at placement | partition 53.0% placed, 59.0% final; top 51.3% placed, 58.8% final | own-utilization of 10:18, part-final 09:02, top ECO 10:15 |
| Outline | about 1.6:1 | 3,766 x 2,335 um, 1.61:1 (trial); 3,927 x 2,434 um (1.61:1) derived for the next pass | top-place of 04:04 |
| Channels between partitions | at most 25 um | 15.36 um | own-channels of 10:18 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425; top 1,502, 1,502, 1,501, 1,501 | scan-shift-part of 09:04, scan-shift-top of 10:27 |
| Scan shift through every chain | every chain returns its pattern | all 20 chains pass on the final netlists | scan-shift-part of 09:04, scan-shift-top of 10:27 |
| Idle standard-cell power | at most 15% of full load | 23.3% (71.4 of 306.7 mW) on the final netlists with parasitics; 30.6% on the synthesized ones | idle-power of 11:18 |
| Flat timing across both levels | at least 0 | setup -0.140 ns in func and mbist at slow; hold +0.037 ns; shift passes | flat-timing of 10:59 |
| TopMetal2 spacing beside wide lines | 5 um | no pair closer | own-metal-spacing of 10:19 |
| Control outputs after reset | never unknown | known on the RTL, the synthesized and the final netlists | four-state of 11:34 |
| Coverage | 90% of lines and branches | lines 100%, branches 99.8% top and 99.6% partition | signoff fmu_part of 09:39, signoff fmu_top of 11:39, CI |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 19 of 20, partition 27 of 30 and 19 of 20 | signoff fmu_part of 09:39, signoff fmu_top of 11:39, CI |
| Partition cells (synthesized) | estimate 16,000, size bar 48,000 | 36,243 | part-synth 00:36 |
| Top's own cells | estimate 11,500, size bar 34,500 | 30,077 synthesized (with the 8 macros and partitions) | top-synth |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause. In short:

- The top misses setup by 0.140 ns at the slow corner on 43 endpoints, all
  in the spill allocator's free-slot search over 256 slots (func and mbist
  modes; flat timing across both levels reads the same). Repair on the
  routes reaches no further, and finding the next free slot a cycle ahead
  is an RTL change, which the frozen RTL allows on this report.
- One response register of link 3 drives 328.5 fF against its 300 fF limit
  on its long net to partition 3. Each ECO round routes the nets at the
  partition pins again, and a second round traded it for another register
  of the same bus and worse setup, so it was set aside.
- Idle power is 23.3% of full load on the final netlists (30.6% on the
  synthesized ones) against 15%. The 5,611 registers that stay clocked in
  idle (the SRAM wrappers' registers, receiving port registers, the ingest
  queue, the heads and the links) and the tree branches that feed them
  make all of it.
  Stopping about half of them needs an RTL change, which the frozen RTL
  allows on this report.
- The final stages of both levels in this pass were run by hand with the
  recipes' commands, on routed databases from before the last script
  changes, and the top's on partition views written after its routes. A
  clean `make signoff` therefore runs every stage again from synthesis and
  can give slightly different figures; it has not been run end to end.
  The own checks of this pass were run one by one with the commands of
  their make targets, because those targets' prerequisites would have
  rebuilt both levels.
- Mutant survivors that no port-level test reaches are listed with their
  reasons in the run records. One top survivor (the spill allocator's
  written flag) is not explained and has no better test yet.
- The lock check reads N/A on a clone without the locked limits beside it;
  it passes in the working checkout.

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
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of both levels and every own check (`scripts/own_checks.sh`) |
| `make results` | The same as `make signoff`, then the layout pictures |
| `make part-final`, `make top-final` | The flow of one level to GDS; a stage reruns only when the content of its inputs changes |
| `make own-checks`, `make flat-timing` | The own target checks and flat timing across both levels, on the files that sign-off leaves in `build/signoff` |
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
