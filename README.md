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

![Routed partition of release 1.2, 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of release 1.2, 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

**The sources at this commit are not yet signed off.** They are release 1.2
(tag `v1.2`) with these changes:

- The spare-threshold rule of release 1.2 (a threshold of 0xFF turns
  must-repair off for lists of its key order), which release 1.2 made as an
  ECO on its top, is part of the RTL, the model and the testbench.
- A window's drain start overlaps the last window's merge, so that a hot
  bucket in every partition keeps 2.0 entries per clock. With one repeat in
  four among the last 8 records the testbench measures 2.0000 (1.6746 on
  the RTL of release 1.2), and with one in ten 2.0000 (1.8781).
- A ring reset changes the core copies of the thresholds only at a
  `core_clk` edge, 3 edges after the assertion (4 when the first stage
  resolves late).
- A fourth top mode, `capture` (test_mode 1, scan_en 0, core_clk at up to
  25 MHz), is timed at sign-off and in flat timing, and the top's flow
  repairs its hold.

Both levels need a new layout for these changes. Until one `make signoff`
of these sources passes, the last signed-off release is 1.2, whose run is
recorded in *Release 1.2* in `runs/`, and the layout figures in the table
below are release 1.2's. The release 1.2 ECO (the patches, make fragments,
configuration and scripts now in `eco/`) runs at commit e48e4f9 (tag
`v1.2`), where those files lie in `eco/`, `flow/`, `signoff/`, `designs/`
and `scripts/`. Neither `make signoff` nor CI runs it.

## Targets

Until the next `make signoff`, every figure of a layout, a netlist or a
sign-off run below is release 1.2's, on the sources of tag `v1.2`, not of
this commit. They come from the release 1.2 run: its sign-off runs (signoff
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
| Output rate with a hot bucket in every partition, one repeat in four (d = 0.21, s = 0.75) and one in ten among the last 8 records | 2.0 entries per cycle, inside the region that the specification states | 2.0000 and 2.0000 on the RTL of this commit (1.6746 and 1.8781 on release 1.2's) | testbench `test=hotbank`, bench runs of 2026-12-28 at dbdd20d |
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
`signoff/pending` is empty.

- The sources at this commit have not been through one `make signoff`. The
  partition and the top need a new layout for the overlapped drain start,
  the ring reset of the threshold copies and the 0xFF rule in the RTL, and
  the capture mode is not yet timed on a layout.
- At the edge of the region that the specification states, the output
  rate falls short of 2.0: with a hot bucket in every partition at
  s = 0.75, 2.0 holds to about d = 0.24, and a probe build of the
  testbench gives 1.966 at d = 0.248. The spill banks reach about 98% of 2
  words per clock there, not 100%. The testbench holds d = 0.21 and 0.09
  to 2.0, and the probe's other shares are not in it.
- The ring-side threshold registers (`thresh_row_ring`, `thresh_col_ring`)
  are still cleared asynchronously by the ring reset. If `ring_rst_n` falls
  within the setup window of the one core edge at which the core copies
  take a threshold write (2 or 3 core edges after its data byte), the
  copies can hold a mixed value for up to 2 core edges before they load
  the default.
- The interface guide (section *MBIST*) says that a session cut short by a
  core reset after its last compare holds its results. The RTL holds them
  only once the ring has captured them, when `mbist_done` rises. A core
  reset between the ring's sample of the session's end and its capture
  clears the collars' fail bits first, so the ring can capture torn
  results (STATUS 0x04 in place of 0x0C).
- Release 1.2's open items stay with its record: the margins within
  0.03 ns (top setup +0.015 ns on link 1, flat shift hold at fast
  +0.027 ns, the partition's side of the spill output hold at fast
  +0.021 ns), three top drivers above 90% of their capacitance limit, and
  its ECO's unwritten planted faults. The next layout measures the margins
  again.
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
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane test, the ring-reset probe and its self-test, the partition flow through placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check, and the self-tests of the own checks |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of the partition and the top, and every own check on the routed top (`scripts/own_checks.sh`, four at a time). The partition's sign-off run overlaps the top's flow, and the own checks run beside the top's DRC deck. It writes its duration to `build/signoff/duration.txt`. The partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12 |
| `make results` | The same as `make signoff`, then the layout pictures |
| `make part-final`, `make top-final` | The flow of one level to GDS; a stage reruns only when the content of its inputs changes |
| `make own-checks`, `make flat-timing`, `make own-link-loads`, `make own-port-budgets` | The own target checks, flat timing across both levels, the spill links' capacitance and slew, and both sides of every partition port budget, on the files that sign-off leaves in `build/signoff` |
| `make views` | The hand-off views in `build/views`: GDS, LEF, Liberty at slow, typical and fast, the final netlist, SPEF per corner and SDC per mode (the top's also in capture) |
| `make scan-shift-part`, `make scan-shift-top`, `make netlist-mbist` | Shift runs through every chain, and the MBIST runs of the testbench on the netlists |
| `make idle-power`, `make four-state` | Idle against full-load power, and the four-state simulation after reset |
| `make pictures` | The small layout pictures in `doc/images` |
| `make lane-test` | The lane test of `fmu_ll_lane` and `fmu_ll_output` alone, with lists of up to 300 entries |
| `make ring-probe`, `make ring-probe-selftest` | The testbench with probes of the core threshold copies, in ring resets between core edges, and the same run seen to fail on a ring that clears its copies at once |

CI runs `.ci/run`, which calls `make ci`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | Self-checking top-level testbench, its reference model, and the benches of the own checks |
| `constraints/` | SDC of both levels, in every mode |
| `flow/` | ORFS synthesis settings, the Tcl stages of both levels and the make files of the own checks |
| `scripts/` | Own target checks, flat timing, shift and netlist runs, layout pictures, and the record scripts that compare two runs (slacks, Liberty models) |
| `signoff/`, `designs/` | Sign-off configuration of both levels and the pending list; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | Specification, interface guide, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | The release 1.2 ECO: its patches, make fragments, sign-off configuration and scripts, which run at tag `v1.2` |
| `tests/cases/` | Bad inputs that each own check must reject, and the release 1.2 ECO's lane netlist scripts |
