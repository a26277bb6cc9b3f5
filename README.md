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

![Routed partition, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top, 3,927 x 2,434 um, with the four partitions (the base top; the ECO's 13 cells are too small to see at this scale)](doc/images/fmu_top_routed.png)

**Release 1.2 passes the sign-off command on the partition, the top and
the ECO'd top, and every own check on the ECO'd top.** It is one `make
signoff` in a fresh clone of fd1f490 with an empty build folder, started
at 2026-12-27 19:18:27 and ended at 2026-12-28 00:24:46, 5 h 6 min 19 s later (record
*Release 1.2* in `runs/`). The partition signed off in it (signoff fmu_part of 2026-12-27
21:34, 30 checks, setup +0.224 ns, hold +0.099 ns), as did the base top
(signoff fmu_top of 2026-12-28 00:00, 31 checks, setup +0.015 ns, hold
+0.057 ns) and the ECO'd top (signoff fmu_top_eco of 2026-12-28 00:24,
32 checks, setup +0.015 ns, hold +0.057 ns), and all 13 own checks
passed on the ECO'd top (own-checks of 2026-12-28 00:04). The release commit, tagged
`v1.2`, is fd1f490 with this run's records.

Release 1.2 is a late change made as an ECO on release 1.1's top: a spare
threshold of 0xFF (ring register `THRESH_ROW` or `THRESH_COL`) means that
must-repair is never set for lists of that key order (the interface guide,
section *Line-list output*). The frozen RTL, model, testbench and flow
still rebuild release 1.1's databases, and this run's base top is release
1.1's to the byte. The patches in `eco/` make the patched copy, and a
scripted stage on the top's final database adds the gate-level patch:

- two threshold decodes (a NAND4, a NAND3 and a double-strength NOR3 on
  each copy), a load term and two shared masks, and in each lane a mux on
  the skid head's key order and a NOR into the must-repair register's
  next state: 13 cells and 13 nets;
- `ll_ready_port_buffer` resized in place from `sg13g2_buf_4` to
  `sg13g2_buf_2`;
- 42 nets routed again, and nothing moved. The partitions, the top's
  ports, pins, outline, registers, clock tree and power grid are
  unchanged, as the frozen check of the ECO's sign-off configuration finds.

| ECO figure (signoff fmu_top_eco of 2026-12-28 00:24) | Target, set in the specification before the first ECO run | Release 1.2 |
| --- | --- | --- |
| Cells added | at most 16 | 13 |
| Cells removed | 0 | 0 |
| Cells resized | at most 4 | 1 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 48 | 42 |

The ECO spends none of the margins that bind: the top's setup at slow
(+0.015 ns), its hold at every corner, flat hold, skew across both levels,
every port budget side and the electrical margins read the same before
and after. Setup at the typical and fast corners lost 14 and 20 ps, at the
top and in flat timing, with more than 1.6 ns left; lane 1's list counters
lost 22 ps at slow (+0.153 ns left); and the `ll_valid` output, whose
register now also drives the ECO's load term, lost 0.31 ns of its 2.91 ns
at slow. Its model arcs change by as much (the integration notes, section
*Views changed in release 1.2*; record *Release 1.2*). Release 1.1 (tag `v1.1`) is the same make without
the ECO (`make signoff-base`); its record is *Release 1.1*. Its own make
ended SIGNOFF FAIL at the top on a stale pending row, and the top passed
on a second run of the command. This run signs off release 1.1's
partition and top, byte for byte the same files, within the make itself.

## Targets

Every figure comes from the release 1.2 run: its sign-off runs (signoff
fmu_part of 2026-12-27 21:34, signoff fmu_top of 2026-12-28 00:00 on the base top
and signoff fmu_top_eco of 2026-12-28 00:24 on the ECO'd top), the record runs
beside the make (signoff-record fmu_part of 2026-12-27 21:03, fmu_top of
22:45 and fmu_top_eco of 23:08, which wrote the figures to
`runs/signoff.csv`), its own checks on the ECO'd top (own-checks of
2026-12-28 00:04) and the final stages of its flow (part-final and top-final of
2026-12-27, and eco-layout of 2026-12-27 22:47, for the electrical margins and
read-pin loads). Where a row names the top, the figure is the ECO'd top's;
the base top's figures are the same unless the row says otherwise. Timing
is the sign-off command's, on extracted parasitics, with 5% OCV and the
specification's uncertainty, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 2026-12-27 21:34 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 2026-12-27 21:34 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists; a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist in own-checks of 2026-12-28 00:04 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | signoff fmu_part of 2026-12-27 21:34 |
| Partition setup slack | at least 0 | +0.329 ns in func and mbist at slow, +0.224 ns in shift | signoff fmu_part of 2026-12-27 21:34 |
| Partition hold slack | at least 0 | +0.099 ns (fast), +0.272 ns (slow) | signoff fmu_part of 2026-12-27 21:34 |
| Partition clock skew and clock-pin slew | port skew at most 0.5 ns, slew at most 150 ps at typical | port skew 0.170 ns, register spread 0.291 ns; slew 79.3 ps | signoff fmu_part of 2026-12-27 21:34 |
| Partition slew and capacitance | Liberty's limits, and 10% below them on the final database | worst slew 0.518 of 0.595 ns (86.9%), worst capacitance 256.8 of 300 fF (85.6%), worst read pin 22.9 of 64 fF; every item passes | signoff fmu_part of 2026-12-27 21:34; part-final of 2026-12-27 20:43 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean (DRC in 2,750 s), clean, clean, 0.152% | signoff fmu_part of 2026-12-27 21:34 |
| Partition power | no bar | 59.29 mW (typical, workload activity) | signoff fmu_part of 2026-12-27 21:34 |
| Top sign-off | SIGNOFF PASS | ECO'd top **SIGNOFF PASS**, 32 checks; base top **SIGNOFF PASS**, 31 checks | signoff fmu_top_eco of 2026-12-28 00:24; signoff fmu_top of 2026-12-28 00:00 |
| Top setup slack | at least 0 | +0.015 ns in func and mbist at slow (link 1's `rotate[0]` to `read_written`), +2.228 ns in shift | signoff fmu_top_eco of 2026-12-28 00:24 |
| Top hold slack | at least 0 | +0.151 ns (slow), +0.089 ns (fast, func), +0.057 ns (fast, shift) | signoff fmu_top_eco of 2026-12-28 00:24 |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits, and 10% below them on the final database | every item passes; worst slew 1.990 of 2.507 ns (79.4%), worst capacitance 281.6 of 300 fF (93.9%, 3 pins above 90%), read pins at most 12.1 of 64 fF | signoff fmu_top_eco of 2026-12-28 00:24; top-final of 2026-12-27 22:25 and eco-layout of 2026-12-27 22:47 |
| Top DRC, LVS, IR drop, power | clean, drop at most 1.0% | clean (DRC in 5,828 s), clean, 0.273%, 327.7 mW | signoff fmu_top_eco of 2026-12-28 00:24 |
| Flat timing across both levels | at least 0 in func, mbist and shift at slow and fast | setup +0.015 ns (func and mbist, slow), +2.267 ns (shift, slow); hold +0.151 ns (slow), +0.085 ns (func and mbist, fast), +0.027 ns (shift, fast) | flat-timing in own-checks of 2026-12-28 00:04 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.469 ns and 0.434 ns (slow), 1.544 ns and 0.197 ns (fast) | own-clock-tree in own-checks of 2026-12-28 00:04 |
| Spill-link loads | Liberty's limits | worst 0.2383 of 0.300 pF (link 2) and 1.6835 of 2.5074 ns (link 0) | own-link-loads in own-checks of 2026-12-28 00:04 |
| Partition port budgets | both sides at least 0 | every group and side holds at slow and fast; the least are the partition's side of the spill output hold at fast (+0.021 ns) and the top's side of the fail input setup at slow (+0.137 ns) | own-port-budgets in own-checks of 2026-12-28 00:04 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,425 to 1,426, top chains 16 to 19 of 1,508 to 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top in own-checks of 2026-12-28 00:04 |
| Four-state after reset | no control output unknown | 16,345 core edges checked, 0 unknown outputs, on the patched RTL, the patched synthesis and the ECO'd netlist | four-state in own-checks of 2026-12-28 00:04 |
| Channels between partitions | at most 25 um | 15.36 um (3 channels) | own-channels in own-checks of 2026-12-28 00:04 |
| Standard-cell utilization | 53% on the final database | partition 53.4%, top 53.2% | own-utilization in own-checks of 2026-12-28 00:04 |
| TopMetal2 spacing (TM2.bR) | the kit's rule | no pair closer than 5 um beside a line wider than 5 um | own-metal-spacing in own-checks of 2026-12-28 00:04 |
| Clock slew on the tree | the SDC's limits | the SDCs set no clock-path transition limit, so the own check has nothing to measure; sign-off's clock-pin slew is 79.3 ps (partition) and 74.3 ps (top) against 150 ps | own-clock-slew in own-checks of 2026-12-28 00:04; sign-off runs |
| Idle standard-cell power | at most 15% of full load | 10.2% (32.675 of 320.122 mW, typical corner, final netlists with parasitics) | idle-power in own-checks of 2026-12-28 00:04 |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 2026-12-27 21:34; signoff fmu_top_eco of 2026-12-28 00:24 |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.64%; top lines 100%, branches 99.82% | signoff fmu_part of 2026-12-27 21:34; signoff fmu_top_eco of 2026-12-28 00:24 |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95%; top 93% and 90% | signoff fmu_part of 2026-12-27 21:34; signoff fmu_top_eco of 2026-12-28 00:24 |
| Partition cells | estimate 16,000, at most 48,000 in the size check | 32,886 with buffers and ties aside (36,096 synthesized in all) | signoff fmu_part of 2026-12-27 21:34 |
| Top's own cells | estimate 11,500, at most 34,500 in the size check | 27,873 with buffers and ties aside in the patched synthesis (36,123 synthesized in all, 42,774 placed); the base top 27,918 (36,230, 42,761) | signoff fmu_top_eco of 2026-12-28 00:24 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.
Release 1.2 leaves neither a failing item nor a missed own check, and
`signoff/pending` is empty.

- The ECO's planted faults are not written. The specification plans two
  faults of the ECO's sign-off configuration (the lanes' muxes with their
  inputs swapped, and the patch without its load term), each planted in a
  copy of the ECO'd netlist, on which the testbench must fail. The
  configuration lists no fault, so the port-level cases of the change have
  not been shown to catch a faulty patch. The patch that the stage applied
  is proved equal to the patched RTL by the sign-off command's `rtl` and
  `equiv` checks.
- `make eco-equiv` proves the lanes with the first form of the gate-level
  patch, not the form that the ECO stage applies; only the sign-off
  command's equivalence checks prove that form.
- The lane test, the only test that shows the change itself (lists of
  more than 255 entries), runs in `make ci` and not in `make signoff`.
- Lane 1's list counters lose 22 ps of setup at slow beside the ECO's new
  wires (from +0.231 to +0.209 ns in the ECO stage's timing), from
  coupling. Top setup at the typical and fast corners lost 14 and 20 ps,
  on paths with more than 1.6 ns. Double spacing or another corridor for
  the decode wires was not tried.
- Margins within reach of a 0.03 ns difference between machines, which the
  ECO leaves as release 1.1 had them: the top's setup, +0.015 ns at
  sign-off and in flat timing, on link 1's path into `read_written`, where
  an `sg13g2_nand3_1` and an `sg13g2_o21ai_1` each drive 62 to 76 fF with
  about 1.0 ns of slew; flat hold in shift mode at fast, +0.027 ns; and the
  partition's side of the spill output hold at fast, +0.021 ns, which the
  partition's own sign-off reads at +0.099 ns and the flat session, with
  each partition's clock derated over the whole tree, reads later. Each
  needs another layout pass of a frozen level, which a release made by ECO
  does not allow.
- Electrical margin: three drivers of the top stay above 90% of their
  capacitance limit (worst `place15519/X`, 281.6 of 300 fF, in the flow's
  final report); every sign-off item passes.
- Repeatability: this run and the release 1.1 run, six hours apart under
  different loads, wrote the same databases, netlists and DEFs at every
  stage of both levels, apart from nine bytes of the partition's tree
  database with every later database the same again. Whether any stage
  follows the processor cannot be shown on one machine. The GDS and SPEF
  files carry their time of writing and differ on every run.
- The make ran the own checks on the ECO'd top only. Those of the base top
  are release 1.1's (own-checks of 2026-12-27 17:37), on files that are
  this run's to the byte.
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
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, `--only lock,design,bench` on the ECO's configuration with the lane tests and `make eco-equiv`, the partition flow through placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check, and the self-tests of the own checks |
| `make signoff` | Every level from a clean checkout to GDS, the release 1.2 ECO on the top's final database, `signoff run` of the partition, the top and the ECO's configuration, and every own check on the ECO'd top (`scripts/own_checks.sh`, four at a time). The partition's sign-off run overlaps the top's flow; the patched synthesis and the ECO stage run beside the top's sign-off run, and the ECO's sign-off run and the own checks follow. It writes its duration to `build/signoff/duration.txt`. The partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12, the ECO on 4. The release 1.2 run took 5 h 6 min 19 s; the release 1.1 run, made before the ECO joined it (the old graph is `make signoff-base`), took 4 h 42 min 54 s |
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
| `scripts/` | Own target checks, flat timing, shift and netlist runs, layout pictures, and the record scripts that compare two runs (slacks, Liberty models, ECO nets) and write a release excerpt |
| `signoff/`, `designs/` | Sign-off configuration of both levels and of the release 1.2 ECO, and the pending list; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | Specification, interface guide, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | The release 1.2 patches of the RTL, the model and the testbench, which make applies to a copy |
| `tests/cases/` | Bad inputs that each own check must reject, and the ECO's lane netlist scripts |
