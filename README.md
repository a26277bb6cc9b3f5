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

The RTL is frozen. Both levels have been through a first layout pass from
the frozen RTL, with scan stitched by location, clock trees, detailed
routing and antenna repair. The partition is filled and streamed to GDS,
its GDS passes DRC and LVS, and the sign-off command has run on it in full.
The top is routed and streamed to GDS with the four partitions in it (final
stage of 07:21); a first sign-off run of its layout and timing checks is
recorded, and its full run, DRC and LVS are the next step. **The design is not signed off**: the misses are listed below
and, with their causes, in `signoff/pending`.

## Targets

Figures come from the runs named in the last column (records in `runs/`).
Timing is the sign-off command's, on extracted parasitics, with 5% OCV and
the specification's uncertainty, at the slow (1.08 V, 125 C), typical and
fast (1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload` |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the netlists (top synthesized, partition final) | testbench `test=mbist`, netlist-mbist |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition setup slack | at least 0 | -0.308 ns (7 endpoints, slow corner) | signoff fmu_part of 06:41 |
| Partition hold slack | at least 0 | +0.021 ns (fast corner) | signoff fmu_part of 06:41 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean, clean, clean, 0.16% | signoff fmu_part of 06:41 |
| Partition clock | insertion and skew inside both levels' budget | mean arrival 2.26 ns, skew 0.55 ns (slow) | signoff fmu_part of 06:41 |
| Top setup and hold slack, routed | at least 0 | setup -1.183 ns, hold -0.071 ns (slow) and -0.017 ns (fast), before the final repair | top-final route stage of 06:32 |
| Top routing | clean | 0 router markers, 1 antenna net | top-final route stage of 06:32 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.383 ns and 0.596 ns (slow), 1.630 ns and 0.327 ns (fast), the flow's measure on extracted routes | top-final route stage of 06:32 |
| Partition standard-cell utilization | 53% at placement | 53.0% placed, 59.0% final | part-place 00:36, part-final 05:07 |
| Outline | about 1.6:1 | 3,766 x 2,335 um, 1.61:1 (trial); 3,927 x 2,434 um (1.61:1) derived for the next pass | top-place of 04:04 |
| Channels between partitions | at most 25 um | 15 um | top-place of 04:04 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425; top 1,501, 1,501, 1,501, 1,500 | part-final 05:07, top stitch of 04:04 |
| Scan shift through every chain | every chain returns its pattern | partition final netlist passes; the top with its partitions passes on the stitched placed copies; not yet run on the routed top | scan-shift-part, scan-shift-top |
| Idle standard-cell power | at most 15% of full load | 30.6% (36.4 of 118.7 mW), synthesized netlists | idle-power on synthesized netlists |
| Control outputs after reset | never unknown | known on the RTL and the synthesized netlists | four-state |
| Coverage | 90% of lines and branches | lines 100%, branches 99.8% top and 99.6% partition | CI |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 19 of 20, partition 27 of 30 and 19 of 20 | CI |
| Partition cells (synthesized) | estimate 16,000, size bar 48,000 | 36,243 | part-synth 00:36 |
| Top's own cells | estimate 11,500, size bar 34,500 | 30,077 synthesized (with the 8 macros and partitions) | top-synth |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause. In short:

- Partition setup misses by 0.308 ns on seven paths from the spill unit's
  bucket number into the ingest queue. The final repair chained size-1
  buffers on one select net of the queue, and the repair on routed wires
  did not converge.
- Three data pins of `u_table1` exceed the macro's slew limit, on nets that
  the same repair buffered.
- The test-mode phase of the `reset_ring` run fails on both partition
  netlists in the sign-off command's gate-level simulation, while the RTL
  passes. The cause is not found yet.
- Idle power is 30.6% of full load against 15%. The 5,611 registers that
  stay clocked in idle (the SRAM wrappers' registers, receiving port
  registers, the ingest queue, the heads and the links) make all of it.
  Stopping about half of them needs an RTL change, which the frozen RTL
  allows on this report.
- The top's final database (07:21) misses setup by 0.590 ns at the slow
  corner in sign-off's timing (218 endpoints), in the spill allocator's
  free-slot search, where size-1 gates drive long wires; the flow read
  -0.032 ns on nominal parasitics. Sign-off's subset run of 07:25 also
  fails slew and capacitance on some BIST enables and link registers, a
  15 ps shift-mode hold miss and one scan-output crossing; placement, grid,
  routing, antenna, macros, parasitics, corners and structure pass. The
  top's full sign-off run, DRC, LVS, flat timing across both levels and
  the own clock check on extracted routes were not run in this pass.
- The partition flow's final stage of this pass was run by hand on the routed
  database; `route.tcl` changed after that database was written, so a clean
  `make signoff` routes the partition again and can give slightly different
  figures.
- The four-state and idle power checks ran on the synthesized netlists; on
  the final netlists they have not run yet (each simulator build takes about
  half an hour).
- Mutant survivors that no port-level test reaches are listed with their
  reasons in the run records.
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
