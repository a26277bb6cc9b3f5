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

![Routed partition of release 1.4 (make signoff of 389be96), 960.00 x 1,833.30 um](doc/images/fmu_part_routed.png)

![Routed top of release 1.4 (make signoff of 389be96, not signed off), 3,927 x 2,434 um, with the four partitions](doc/images/fmu_top_routed.png)

Release 1.3 is signed off at both levels: `make signoff` of 5e530d0
exited 0 with SIGNOFF PASS on `fmu_part` and `fmu_top` and every own check
passing. That make reused the stage databases that a `make signoff` of
3bebb9c had built from an empty build folder and the touch-up stage that
`make top-final` had run at 5c368c6, all of whose inputs had the same
content at 5e530d0, and ran both sign-off runs, the views and the own
checks (`runs/`, record *Release 1.3*). Against release 1.2 the release
changes the RTL, the constraints and the flow:

- The spare-threshold rule (a threshold of 0xFF turns must-repair off for
  lists of its key order), which release 1.2 made as an ECO on its top, is
  part of the RTL, the model and the testbench.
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
- The top's flow ends with a touch-up stage on the ECO stage's own
  extraction (the specification, section *Clock tree and power*).

The sources on main carry release 1.4, which is not signed off. Against
release 1.3 it validates the ring's takes across the two resets and states
the hot-bucket bound as a measured figure:

- The ring takes the MBIST fail bits when it sees the session's end and
  makes them the results only if the end, sampled after the take, still
  stands three `ring_clk` edges later. A core reset between the ring's
  sample and its capture leaves the results cleared, where release 1.3
  could read STATUS 0x04 with no fail bit for a failing session.
  `mbist_done` rises about 3 `ring_clk` periods later (mbist run 10,277
  cycles).
- The core takes a threshold write into a holding register and passes it
  to the copies three core edges later, only if the resampled ring reset,
  sampled after the take, is still released, so no core register samples
  a ring-side threshold register while the ring reset clears it. Each
  take moves through three stages of its own, so a write reaches the lanes
  within 9 core edges whatever frames follow it, also in test mode, where
  the ring runs on `core_clk` (6 in simulation, 3 in release 1.3).
- The specification states the output-rate bound as a measured figure:
  2 entries per clock hold while s is at most 0.95 (1 - d), that is up to
  a duplicate share of 0.21 at s = 0.75 (record *Hot bucket bound*). The
  hotbank run holds three measurements at d = 0.20 to 2.0.
- `make ci` adds the MBIST cut run (`make mbist-cut`) and the reset
  crossing check of the RTL (`make reset-crossings`), each with a
  self-test on the ring of release 1.3, and the self-test of the
  back-to-back threshold writes of the reset_ring run
  (`make thresh-burst-selftest`).
- The top's repair, ECO and touch-up stages legalize only the cells that
  they add or resize, with the rest locked, so that the incremental global
  route no longer detours the nets of cells moved by legalization.
- The idle-power check drops the testbench's real variables from its
  activity dumps. OpenSTA's read_vcd takes the code of a real that begins
  with '#' for a time, which stopped the first run's final check with
  `Error: stoll`.
- Every input of a memory macro has a diode of its own beside it at both
  levels, fixed in the floorplan before any cell is placed and joined
  again to its pin's net after every repair, and every cell that a
  partition input drives has one beside it (the specification, section
  *Antenna diodes*). The sign-off antenna
  check reads the macros through their abstracts and misses their own wire
  to the gate, which takes up to 41% of the Metal3 limit: the top GDS of
  9ac6a75 had `u_spill1.u_macro/A_BIST_ADDR[5]` at a Metal3 ratio of 236
  of 200 when read with the macros' own metal. The own check `gds_antenna`
  (`make own-gds-antenna`) reads the top's GDS with it.
- The top's global placement grows its density penalty by at most 1.0 a
  step, since at the placer's 1.05 it diverged on this machine.
- The placement stage's detour copies leave the buffers that they unload
  in place until the stage's last repair is done, and take them out then:
  destroyed at once, they stopped the next repair with `ORD-2018`.
- The partition's final stage runs the GDS antenna check on the
  partition's own GDS and puts a diode beside each input whose gate it
  marks, up to two rounds (the specification, section *Antenna diodes*).
- The top repairs antennas on its detailed routes by diode ECO rounds, up
  to four, as the partition's final stage does, in place of
  `repair_antennas` on the routes.
- The scan stitcher keeps synchronizer flops off the end of each branch's
  segment, ahead of a lockup latch, as well as off the end of a chain.

The make signoff of 389be96, from a clean checkout (record *Release 1.4,
clean make with the GDS antenna repair*), ended after 4 h 22 min with
exit 2. Its partition signed off: signoff fmu_part of 2026-12-31 00:38,
SIGNOFF PASS, 30 checks, setup +0.030 ns in func and mbist at slow
(+0.177 ns in shift), hold +0.104 ns at fast, worst slew 96.1% of its
limit, 0 nets over the antenna ratio, DRC and LVS clean, IR drop 0.122%,
60.82 mW; its GDS passed the GDS antenna check after one round of repair
from it. Its top did not: signoff fmu_top of 2026-12-31 02:51 passed 29
checks (setup +0.142 ns, hold +0.090 ns, every electrical item, DRC, LVS
and IR drop) and failed two, the antenna check on one net and the
crossing check on one synchronizer that a scan segment ended on; the own
check `gds_antenna` failed on the same gate as the antenna check, and
the other 13 own checks passed. Both causes are mended in the flow at
3a50105, and each mend has run on one stage of that make's databases,
but no make of 3a50105 has run: the current sources are not signed off
at the top. The last layout signed off at both levels is release 1.3's,
of the make signoff of 5e530d0. The figures below are release 1.3's, on
its RTL.

The release 1.2 ECO (the patches, make fragments, configuration and
scripts now in `eco/`) runs at commit e48e4f9 (tag `v1.2`), where those
files lie in `eco/`, `flow/`, `signoff/`, `designs/` and `scripts/`.
Neither `make signoff` nor CI runs it, and the release 1.3 layout does not
need it.

## Targets

The figures come from the release 1.3 run, the make signoff of 5e530d0
(record *Release 1.3*): its sign-off runs (signoff fmu_part of 2026-12-28
16:41 and signoff fmu_top of 2026-12-28 18:01), the record runs that wrote
`runs/signoff.csv` (signoff-record fmu_part of 2026-12-28 15:36 and
fmu_top of 15:46), its own checks (own-checks of 2026-12-28 17:23), the final
stages of its flow for the electrical margins and read-pin loads
(part-final of 2026-12-28 09:12 and top-final of 2026-12-28 15:33), and
bench runs where the row says so. Timing is the sign-off command's, on
extracted parasitics, with 5% OCV and the specification's uncertainty, at
the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output rate, all four partitions loaded | at least 2.0 entries per cycle | 2.0 | testbench `test=workload`, signoff fmu_part of 2026-12-28 16:41 |
| Refill latency without contention | at most 9 cycles | 9 (3 refills timed in each run, 11 in spill_end) | testbench, signoff fmu_part of 2026-12-28 16:41 |
| MBIST of all twelve macros | under 20,000 cycles | 10,263 on the RTL and on the final netlists of release 1.3 (10,277 on release 1.4's RTL and on the final netlists of its first run, netlist-mbist in own-checks of 2026-12-29 01:48); a clean run passes all twelve, a stuck cell in each fails all twelve, and one in `u_part2.u_table1` is read on the ring as that macro alone | testbench `test=mbist`; netlist-mbist in own-checks of 2026-12-28 17:23 |
| Output rate with a dead word line in every partition | no bar | 2.0 | testbench `test=hotbank`, signoff fmu_part of 2026-12-28 16:41 |
| Output rate with a hot bucket in every partition, one repeat in four (d = 0.21, s = 0.75) and one in ten among the last 8 records | 2.0 entries per cycle, inside the region that the specification states | 2.0000 and 2.0000 (1.6746 and 1.8781 on release 1.2's RTL) | testbench `test=hotbank`, signoff fmu_part of 2026-12-28 16:41; bench runs of 2026-12-28 at dbdd20d for release 1.2's figures |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | signoff fmu_part of 2026-12-28 16:41 |
| Partition setup slack | at least 0 | +0.327 ns in func and mbist at slow, +0.131 ns in shift | signoff fmu_part of 2026-12-28 16:41 |
| Partition hold slack | at least 0 | +0.087 ns (fast), +0.217 ns (slow) | signoff fmu_part of 2026-12-28 16:41 |
| Partition clock skew and clock-pin slew | port skew at most 0.5 ns, slew at most 150 ps at typical | port skew 0.161 ns, register spread 0.408 ns; slew 56.7 ps | signoff fmu_part of 2026-12-28 16:41 |
| Partition slew and capacitance | Liberty's limits, and 10% below them on the final database | worst slew 0.513 of 0.595 ns (86.2%), worst capacitance 266.8 of 300 fF (88.9%), worst read pin 21.0 of 64 fF; every item passes | signoff fmu_part of 2026-12-28 16:41; part-final of 2026-12-28 09:12 |
| Partition DRC, LVS, antenna, IR drop | clean, drop at most 2.0% | clean (DRC in 2,487 s), clean, clean, 0.122% | signoff fmu_part of 2026-12-28 16:41 |
| Partition power | no bar | 59.80 mW (typical, workload activity) | signoff fmu_part of 2026-12-28 16:41 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks | signoff fmu_top of 2026-12-28 18:01 |
| Top setup slack | at least 0 | +0.069 ns in func and mbist at slow (link 1's `pending[1]` to `read_written`), +3.190 ns in shift and capture | signoff fmu_top of 2026-12-28 18:01 |
| Top hold slack | at least 0 | +0.154 ns (slow), +0.088 ns (fast, every mode) | signoff fmu_top of 2026-12-28 18:01 |
| Top clock skew and clock-pin slew | port skew at most 0.5 ns, slew at most 150 ps at typical | port skew 0.318 ns, register spread 0.649 ns; slew 88.3 ps | signoff fmu_top of 2026-12-28 18:01 |
| Top slew, capacitance, fanout | Liberty's and the SDC's limits, and 10% below them on the final database | every item passes; worst slew 2.041 of 2.507 ns (81.4%), worst capacitance 245.6 of 300 fF (81.9%), 0 pins above 90%, read pins at most 12.6 of 64 fF | signoff fmu_top of 2026-12-28 18:01; top-final of 2026-12-28 15:33 |
| Top DRC, LVS, antenna, IR drop, power | clean, drop at most 1.0% | clean (DRC in 4,781 s), clean, clean, 0.248%, 331.6 mW | signoff fmu_top of 2026-12-28 18:01 |
| Flat timing across both levels | at least 0 in func, mbist, shift and capture at slow and fast | setup +0.108 ns (func and mbist, slow), +2.506 ns (shift and capture, slow); hold +0.154 ns (slow), +0.047 ns (func and mbist, fast), +0.048 ns (shift and capture, fast) | flat-timing in own-checks of 2026-12-28 17:23 |
| Clock insertion and skew across both levels | at most 5.1 ns and 0.7 ns | 3.675 ns and 0.521 ns (slow), 1.681 ns and 0.299 ns (fast) | own-clock-tree in own-checks of 2026-12-28 17:23 |
| Spill-link loads | Liberty's limits | worst 0.2225 of 0.300 pF (link 3) and 1.7990 of 2.5074 ns (link 3) | own-link-loads in own-checks of 2026-12-28 17:23 |
| Partition port budgets | both sides at least 0 | every group and side holds at slow and fast; the least are the partition's side of the stream output hold (+0.014 ns) and of the spill output hold (+0.019 ns) at fast, and the top's side of the test input setup at slow (+0.057 ns) | own-port-budgets in own-checks of 2026-12-28 17:23 |
| Scan chains | 4 a level, balanced within 10% | partition 4 x 1,431 to 1,432, top chains 16 to 19 of 1,509; shift through all 20 chains passes on the final netlists | scan-shift-part and scan-shift-top in own-checks of 2026-12-28 17:23 |
| Four-state after reset | no control output unknown | 16,291 core edges checked, 0 unknown outputs, on the RTL, the synthesis and the final netlists | four-state in own-checks of 2026-12-28 17:23 |
| Channels between partitions | at most 25 um | 15.36 um (3 channels) | own-channels in own-checks of 2026-12-28 17:23 |
| Standard-cell utilization | 53% on the final database | partition 53.7%, top 53.9% | own-utilization in own-checks of 2026-12-28 17:23 |
| TopMetal2 spacing (TM2.bR) | the kit's rule | no pair closer than 5 um beside a line wider than 5 um | own-metal-spacing in own-checks of 2026-12-28 17:23 |
| Clock slew on the tree | the SDC's limits | the SDCs set no clock-path transition limit, so the own check has nothing to measure; sign-off's clock-pin slew is 56.7 ps (partition) and 88.3 ps (top) against 150 ps | own-clock-slew in own-checks of 2026-12-28 17:23; sign-off runs |
| Idle standard-cell power | at most 15% of full load | 10.4% (34.034 of 326.026 mW, typical corner, final netlists with parasitics) | idle-power in own-checks of 2026-12-28 17:23 |
| Outline | the specification's frozen outline | top 3,927 x 2,434 um (9,558,318 um2), partition 960.00 x 1,833.30 um (1,759,968 um2), both at their goals | signoff fmu_part of 2026-12-28 16:41; signoff fmu_top of 2026-12-28 18:01 |
| Coverage | 90% of lines and branches | partition lines 100%, branches 99.66%; top lines 100%, branches 99.82% | signoff fmu_part of 2026-12-28 16:41; signoff fmu_top of 2026-12-28 18:01 |
| Mutants | 85% of 30, 70% of 20 | partition 93.3% and 95%; top 93.3% and 90% | signoff fmu_part of 2026-12-28 16:41; signoff fmu_top of 2026-12-28 18:01 |
| Partition cells | estimate 16,000, at most 48,000 in the size check | 33,088 with buffers and ties aside (36,326 synthesized in all) | signoff fmu_part of 2026-12-28 16:41 |
| Top's own cells | estimate 11,500, at most 34,500 in the size check | 28,254 with buffers and ties aside (36,499 synthesized in all, 43,468 placed) | signoff fmu_top of 2026-12-28 18:01 |

`BUCKET_DEPTH` is 8. Of the allowed 8 to 16 it comes nearest the estimate
of 16,000 cells per partition, although none reaches it. The
specification's section on trial synthesis gives the counts and what
drives them.

## Open items

Every failing item of the sign-off command and every own check that misses
stands in `signoff/pending` with its figure and cause, or in this list.
In the release 1.3 run every sign-off check and every own check passed.
`signoff/pending` holds the two sign-off items and the own check that the
make signoff of 389be96 failed at the top.

- Release 1.4's top is not signed off. In the make signoff of 389be96
  it failed the antenna check (`bank_wdata[33]` at
  `u_spill1.din[33]$_DFF_P_/D`, 310.07 of 200 on Metal3, left by the
  touch-up stage's two rounds of `repair_antennas` on the routes) and the
  crossing check (`u_ring.u_core_ring_reset.u_sync.meta`, a
  synchronizer's first stage, fed the lockup latch `scan_lockup_18_0`,
  since the scan stitcher kept such flops off the end of a chain but not
  off the end of a branch's segment). The own check `gds_antenna` failed
  on the top's GDS at the same flop, 311.0 of 200 from Metal3 up. The
  flow of 3a50105 mends both causes: the touch-up stage rerun with its
  antenna rounds on that make's ECO database ended with 0 nets over the
  ratio and 0 router markers, and the stitch stages rerun on its placed
  databases moved the synchronizer off the segment's end and left the
  partition's chains unchanged. Neither has run in a make, in sign-off or
  in the GDS antenna check.
- The top's own nets get no repair round from the GDS antenna check,
  which takes about 19 minutes on the top's GDS; only the own check reads
  them. The partition's round picks every input whose pin box overlaps
  the marked gate's Metal1, so it can add a diode to a neighbouring input
  too (it did so at the SCD input of `u_table0/a_din[15]`).
- The partition keeps 0.030 ns of setup at slow (release 1.3: 0.327 ns),
  and 5 of its pins stand above 90% of a slew or capacitance limit on the
  final database (worst `u_table1/u_macro/A_BIST_DIN[10]`, 0.5723 of
  0.5952 ns, 96.1%), against the target of 10% below each limit
  (part-final of 2026-12-31 00:07, signoff fmu_part of 00:38).
- The partition's route stage still repairs antennas with
  `repair_antennas` on the detailed routes, the use that stopped its
  final stage twice with `DRT-0206` in earlier runs; it routed without
  fault in the make of 389be96 (8 nets, then 0).
- Release 1.3's layout, the last signed off, carries the faults that
  release 1.4 mends in the RTL: a core reset between the ring's sample of
  the session's end and its capture could leave torn MBIST results
  (STATUS 0x04 for a failing session), the ring-side threshold registers
  could reach the core copies while the ring reset cleared them, and its
  specification stated a hot-bucket bound (about d = 0.24 at s = 0.75)
  that the design does not meet on every seed.
- The least margins of release 1.3 are under 0.03 ns: the partition's
  side of the stream output hold (+0.014 ns) and of the spill output hold
  (+0.019 ns) at fast in the port-budget check.
- No single `make signoff` has signed off a release from an empty build
  folder since release 1.1. Release 1.3 passed in a make that reused the
  stage databases of an earlier make, and every make of release 1.4 from
  an empty folder (the last of 389be96) failed at the top.
- The top's layout closed only with the touch-up stage after its ECO
  stage. The ECO stage's reroute of every net at a partition pin or port
  can still lengthen a net that no repair looks at; the touch-up measures
  the routes again, but its own reroute is followed only by its report and
  by sign-off, not by another repair. A later run whose touch-up report
  shows a pin above 90% of a limit needs another round.
- The shift runs of the make signoff of 3bebb9c failed on a fault of the
  shift script, not of the chains (record *Release 1.3*); the script now
  reads pin directions from the kit's Liberty views.
- Release 1.2's open items stay with its record, among them its ECO's
  unwritten planted faults.
- Fanout has no margin: every clock tree leaf drives up to the Liberty
  limit of 8 by design, and the flow's own report counts antenna diodes
  as loads where sign-off passes the net.
- Mutant survivors that no port-level test reaches are listed with their
  reasons in the run records.
- The test-mode burst of the reset_ring run (three threshold writes in
  back-to-back frames) runs `core_clk` at 8.333 ns, since the testbench
  cannot change the period within a run, where test mode allows up to
  40 ns. It checks the one list loaded at the 10th core edge after the
  first data byte, so a later slip of the copies of up to 3 edges (they
  change at the 6th) would still pass it.
- `+test=reset_ring` with `+seed=8` fails its own coverage check of the
  ring reset from 0xFF ("the ring reset left no row-major list on one side
  of it"), since the reset comes a fixed 250 cycles after the passes are
  queued; seeds 1 to 7 and sign-off's run without a seed pass.
- Some progress lines of the testbench's threshold steps still speak of
  6 edges after a write, where the bound that the testbench holds is 9
  (`THRESH_WRITE_EDGES`).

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
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane test, the ring-reset probe, the MBIST cut run and the reset crossing check with their self-tests, the partition flow through placement with its checks, `signoff run --early` on both levels, the floorplan and scan target check, and the self-tests of the own checks |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` of the partition and the top, and every own check on the routed top (`scripts/own_checks.sh`, four at a time). The partition's sign-off run overlaps the top's flow, and the own checks run beside the top's DRC deck. It writes its duration to `build/signoff/duration.txt`. The partition's layout stages run on 8 threads (synthesis, floorplan and placement on 4), the top's on 12 |
| `make results` | The same as `make signoff`, then the layout pictures |
| `make part-final`, `make top-final` | The flow of one level to GDS; a stage reruns only when the content of its inputs changes |
| `make own-checks`, `make flat-timing`, `make own-link-loads`, `make own-port-budgets` | The own target checks, flat timing across both levels, the spill links' capacitance and slew, and both sides of every partition port budget, on the files that sign-off leaves in `build/signoff` |
| `make views` | The hand-off views in `build/views`: GDS, LEF, Liberty at slow, typical and fast, the final netlist, SPEF per corner and SDC per mode (the top's also in capture) |
| `make scan-shift-part`, `make scan-shift-top`, `make netlist-mbist` | Shift runs through every chain, and the MBIST runs of the testbench on the netlists |
| `make own-gds-antenna` | The kit's antenna deck on the top's GDS with the partitions' and macros' own layout, a diode or driver counting for a layer only from the metal that joins it (`scripts/gds_antenna.sh`) |
| `make idle-power`, `make four-state` | Idle against full-load power, and the four-state simulation after reset |
| `make pictures` | The small layout pictures in `doc/images` |
| `make lane-test` | The lane test of `fmu_ll_lane` and `fmu_ll_output` alone, with lists of up to 300 entries |
| `make ring-probe`, `make ring-probe-selftest` | The testbench with probes of the core threshold copies, in ring resets between core edges, and the same run seen to fail on a ring that clears its copies at once |
| `make mbist-cut`, `make mbist-cut-selftest` | MBIST sessions with a faulty macro cut by a core reset at each core edge around `mbist_done`, each of which must leave cleared results or the session's, and the same run seen to fail on the ring of release 1.3 |
| `make thresh-burst`, `make thresh-burst-selftest` | The reset_ring run, whose test-mode step sends three threshold writes in back-to-back frames, and the same run seen to fail on a ring whose threshold take restarts at each write |
| `make reset-crossings`, `make reset-crossings-selftest` | The RTL check for registers that sample a register which another reset clears asynchronously, and the same check seen to fail on the ring of release 1.3 |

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
