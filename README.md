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

![Placed top level, trial outline 3,766 x 2,310 um](doc/images/fmu_top_placed.png)

The design is at its trial netlist: both levels are synthesized and placed
on a designed floorplan, and the testbench passes. Clock trees, routing, GDS
and the full sign-off are the next stage. **The design is not signed off.**

## Targets

Figures come from the runs named in the last column (records in `runs/`),
made on commit `dc66153` unless stated. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty, on placed
databases with ideal clocks and estimated wires.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload` |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 | testbench `test=mbist` |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition setup slack, placed | at least -0.42 ns | +0.214 ns | part-place 00:36 |
| Top setup slack, placed | at least -0.42 ns | +0.002 ns | top-place 00:39 |
| Partition standard-cell utilization | 53% | 53.0% | part-place 00:36 |
| Top standard-cell utilization | 53% | 53.7% | top-place 00:39 |
| Outline | about 1.6:1 | 3,766 x 2,310 um, 1.63:1 (trial) | top-place 00:39 |
| Channels between partitions | at most 25 um | 15 um | top-place 00:39 |
| Partition cells (synthesized) | estimate 16,000, size bar 48,000 | 36,243 | part-synth 00:36 |
| Top's own cells | estimate 11,500, size bar 34,500 | 30,077 synthesized (with the 8 macros and partitions), 36,457 placed | top-synth and top-place 00:39 |
| Hold, clock insertion and skew, idle power, IR drop, scan balance | see the specification | not run | needs clock trees and routing |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it (depth 16 gives
49,016 cells on an earlier RTL). The specification's section on trial
synthesis gives the counts and what drives them.

## Open items

- The partition and the top exceed their cell estimates by about 2.3 and
  2.6 times (synthesized); both stay under the size bar of the sign-off
  limits, which counts the synthesized netlist.
- Scan flops are in, but the chains are not stitched, so `scan_out` is tied
  low in the RTL and listed as inserted.
- Hold is not repaired: the tables' inputs read -0.745 ns with ideal clocks,
  which the delay cells planned with the clock tree will cover.
- Mutants: the top's reach 27 of 30 over all modules (bar 26) and 19 of 20
  in control logic (bar 14), the partition's 26 of 30 and 19 of 20. The
  survivors and why no port-level test reaches them are in the run records.
- The review of the changes made while building (in the review table) left
  one item open: a snapshot taken at the edge of a core reset can mix bits.
  Its findings on the MBIST result capture and on the unused half of the
  spill buffer are fixed, and its estimate of a lower output rate with a
  dead word line did not hold (the hotbank run measures 2.0 entries per
  cycle).
- The top's worst placed path (+0.002 ns) runs from a spill link through the
  bank select into a spill macro's input register; registering the
  arbiter's winner is the next step if it tightens.
- Routing, GDS, DRC, LVS, IR drop and flat timing have not been run.

The run records, with the worst paths of both placed levels, are in
`runs/`. The specification, the interface guide and the review table are in
`doc/`.

## Using the repository

You need these installed tools: `signoff` (the project's sign-off command),
Verilator 5, Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to
a scratch folder if you want the build outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants` on both levels, the partition flow through placement with its checks, `signoff run --early` on both levels, and the floorplan and scan target check with its self-test |
| `make results` | Every result from committed files: the above, the partition's views and the placed top |
| `make part-place`, `make top-place` | The flow of one level through placement; a stage reruns only when the content of its inputs changes |
| `make pictures` | The small layout pictures in `doc/images` |

CI runs `.ci/run`, which calls `make ci`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | Self-checking top-level testbench and its reference model |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | ORFS synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan and scan target check, layout pictures |
| `signoff/`, `designs/` | Sign-off configuration of both levels; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | Specification, interface guide, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
