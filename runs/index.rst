Run records of the fail-bitmap sort-merge unit
==============================================

Every run below was made on the full design in this repository. A run is
named by its flow target and the date and time at which it finished (for
example signoff fmu_part of 2026-12-27 10:13), and a testbench run by the
commit that it ran on. Runs before release 1.1 carry the time alone (for
example part-place of 00:36), and the table lists them in the order in
which they ran.
Placement runs are at the slow corner (1.08 V, 125 C) with 5% OCV derate,
0.25 ns of setup uncertainty and ideal clocks, with the scan flops swapped
in and the chains not stitched, and their hold column is the worst hold
slack before any delay cell is inserted. Runs of the first layout pass
(part-final, top-final and the sign-off runs) are timed per corner on
extracted parasitics with propagated clocks, and their hold column is the
worst over the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 13 7 11 8 8 8 7 6 16 16

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area or cells
     - Note
   * - part-synth of 21:00
     - part
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 33,640 cells at depth 8, 45,935 at 16
     - depth trial, RTL of 20:41
   * - part-place of 21:20
     - part
     - placement
     - -0.245
     - -17.1
     - -0.71
     - not run
     - not run
     - 51,315 cells, 61.9%
     - first run, depth 16
   * - part-place of 21:42
     - part
     - placement
     - +0.244
     - 0
     - -0.715
     - not run
     - not run
     - 49,151 cells, 62.7%
     - depth 16
   * - part-place of 22:12
     - part
     - placement
     - +0.577
     - 0
     - -0.70
     - not run
     - not run
     - 41,120 cells, 62.5%
     - depth 8, rows from synthesized area
   * - part-place of 22:31
     - part
     - placement
     - +0.596
     - 0
     - -0.709
     - not run
     - not run
     - 40,584 cells, 53.0%
     - rows from placed area, width 850 um
   * - part-place of 22:44
     - part
     - placement
     - +0.628
     - 0
     - -0.709
     - not run
     - not run
     - 40,531 cells, 645,919 um2, 53.0%
     - width 880 um, 128 slots
   * - part-place of 00:26
     - part
     - placement
     - +0.600
     - 0
     - -0.710
     - not run
     - not run
     - 41,619 cells, 52.9%
     - width 880 um, 256 slots
   * - part-place of 00:36
     - part
     - placement
     - +0.214
     - 0
     - -0.745
     - not run
     - not run
     - 41,691 cells, 668,185 um2, 53.0%
     - current, width 910 um
   * - top-place of 21:45
     - top
     - global placement
     - -4.30
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - allocator search as a ripple
   * - top-place of 22:08
     - top
     - repair
     - -1.25
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - link write queue into the bank
   * - top-place of 22:25
     - top
     - placement
     - -0.127
     - -3.54
     - not reported
     - not run
     - not run
     - 32,826 cells, 60.7%
     - outline 3,200 x 2,350 um
   * - top-place of 22:31
     - top
     - placement
     - -0.663
     - -12.22
     - not reported
     - not run
     - not run
     - 33,458 cells, 51.3%
     - shared-pool sum
   * - top-place of 22:39
     - top
     - placement
     - +0.252
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - working tree, spill paths +1.50 or more
   * - top-place of 22:41
     - top
     - placement
     - +0.024
     - 0
     - not reported
     - not run
     - not run
     - 33,146 cells, 53.5%
     - outline 3,526 x 2,396 um
   * - top-place of 22:48
     - top
     - placement
     - +0.242
     - 0
     - not reported
     - not run
     - not run
     - 33,102 cells, 53.1%
     - outline 3,647 x 2,315 um, 128 slots
   * - top-place of 00:29
     - top
     - placement
     - +0.231
     - not reported
     - not reported
     - not run
     - not run
     - 36,413 cells, 53.3%
     - outline 3,647 x 2,387 um (1.53:1)
   * - top-place of 00:39
     - top
     - placement
     - +0.002
     - not reported
     - not reported
     - not run
     - not run
     - 36,457 cells, 53.7%
     - current, outline 3,766 x 2,310 um
   * - bench at 5f4c240
     - top
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12 runs pass, workload 1.6773
   * - bench at 09bd46b
     - top
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - workload 1.9838, 2.0000 with the lane queue
   * - random starts
     - top
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 120 of 120 pass after the reset fixes
   * - first mutants
     - top
     - mutant run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23 of 30 (bar 26), control 16 of 20 (bar 14)
   * - mutants on the RTL of 22:25
     - top
     - mutant run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24 of 30, control about 18 of 20
   * - random starts of 23:35
     - top
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 60 of 60 pass on the new testbench
   * - mutants at c440c96
     - top
     - mutant run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 27 of 30, control 19 of 20
   * - mutants on the RTL of 23:40
     - part
     - mutant run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 26 of 30, control 19 of 20
   * - mutants at d0ecf7b
     - both
     - mutant run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - top 26 of 30, part 27 of 30, control 19 of 20 each
   * - bench at c440c96
     - top
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mbist 10,263 cycles (10,249 before)
   * - part-final of 02:46
     - part
     - GDS, round 1
     - +0.576
     - 0
     - -0.090
     - 0
     - 0 router markers
     - 44,740 cells, 58.8%
     - 7 antenna nets; flow figures read with two corners in one session
   * - part-final of 03:56
     - part
     - GDS, round 2
     - +0.152
     - 0
     - -0.003
     - 0
     - 0 router markers
     - 44,760 cells, 58.9%
     - 2 antenna nets, 6 pins over slew
   * - part-final of 05:07
     - part
     - GDS, round 4
     - -0.308
     - -1.035
     - +0.021
     - 0
     - DRC and LVS clean
     - 44,836 cells, 59.0%
     - the partition of this pass
   * - top-final of 04:27
     - top
     - global route, repaired
     - +0.007
     - 0
     - +0.051
     - 0
     - not run
     - 40,058 cells, 58.5%
     - views of part-final of 04:32
   * - top-final route stage of 06:32
     - top
     - detailed route
     - -1.183
     - -120.0
     - -0.071
     - 0
     - 0 router markers
     - 40,058 cells, 58.5%
     - 1 antenna net; spill allocator search
   * - signoff fmu_part of 06:04
     - part
     - sign-off
     - -0.308
     - -1.035
     - +0.021
     - 0
     - 0
     - 745,023 um2 of cells
     - FAIL, a gatesim item not yet listed
   * - signoff fmu_part of 06:41
     - part
     - sign-off
     - -0.308
     - -1.035
     - +0.021
     - 0
     - 0
     - 745,023 um2 of cells
     - OPEN, 25 checks pass; gatesim, slack and electrical listed
   * - scan-shift-part of 06:11
     - part
     - shift simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4 chains of 1,425
     - PASS on the final netlist
   * - netlist-mbist of 06:25
     - both
     - netlist simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,263 cycles
     - 12 macros pass, 12 flagged with stuck cells
   * - CI dry run of 06:25
     - both
     - make ci
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20 min 45 s with 4 sign-off jobs
     - exit 0 on a clean clone of 8ab8a0e
   * - part-final of 09:02
     - part
     - repair on the routes
     - +0.114
     - 0
     - +0.050
     - 0
     - 0 router markers
     - 44,843 cells, 59.0%
     - two rounds, size-1 buffers barred
   * - signoff fmu_part of 09:39
     - part
     - sign-off
     - +0.151
     - 0
     - +0.020
     - 0
     - 0
     - 745,176 um2 of cells
     - PASS, every check
   * - scan-shift-part of 09:04
     - part
     - shift simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4 chains of 1,425
     - PASS on the final netlist of 09:02
   * - top-final of 09:32
     - top
     - repair on the routes
     - -0.298
     - -22.2
     - +0.045
     - 0
     - 0 router markers
     - 40,201 cells, 58.8%
     - scaled extraction, 2 antenna nets
   * - top ECO of 10:15
     - top
     - ECO on the final routes
     - -0.248
     - -11.2
     - +0.050
     - 0
     - 0 router markers
     - 40,217 cells, 58.8%
     - 0 antenna nets; the top of record
   * - top ECO of 10:40
     - top
     - second ECO
     - -0.253
     - -15.1
     - +0.051
     - 0
     - 0 router markers
     - 40,221 cells, 58.8%
     - set aside, sign-off subset -0.181
   * - scan-shift-top of 10:27
     - both
     - shift simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20 chains of 1,425 to 1,502
     - PASS on the final netlists
   * - netlist-mbist of 10:34
     - both
     - netlist simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,263 cycles
     - 12 macros pass, 12 flagged with stuck cells
   * - flat-timing of 10:59
     - both
     - flat timing, 3 modes
     - -0.140
     - -2.165
     - +0.037
     - not run
     - not run
     - 65,295 endpoints
     - FAIL in func and mbist at slow
   * - signoff fmu_top of 11:39
     - top
     - sign-off
     - -0.140
     - -2.165
     - +0.040
     - 0
     - 0
     - 742,970 um2 of cells
     - OPEN, 28 checks pass; slack and electrical listed
   * - CI dry run of 11:06
     - both
     - make ci
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19 min 57 s with 4 sign-off jobs
     - exit 0 on a clean clone of 834c19f
   * - CI dry run of 12:01
     - both
     - make ci
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14 min 30 s with 8 sign-off jobs
     - exit 0 on a clean clone of 0e6be60
   * - CI dry run of 14:05
     - both
     - make ci
     - not run
     - not run
     - not run
     - not run
     - not run
     - stopped at the target check after about 20 minutes
     - exit 2 on a clean clone of 385aff0: placement utilization 47.6% on the frozen outline against the old 53% bar; the bar was fixed in the next commit
   * - CI dry run of 17:31
     - both
     - make ci
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14 min 35 s with 8 sign-off jobs
     - exit 0 on a clean clone of c58a873 (with the idle clock gates)
   * - CI dry run of 19:04
     - both
     - make ci
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16 min 14 s with 8 sign-off jobs
     - exit 0 on a clean clone of 3d710a7
   * - make-results of 8589f42, partition (12:45 to 14:26)
     - part
     - final, two repair rounds
     - +0.066 after round 1
     - 0
     - +0.049 (fast, round 1)
     - 0
     - 0 markers
     - 44,719 cells, 52.8% (flow)
     - frozen outline 960.00 x 1,833.30 um; round 2 read -0.681 in the flow's own mode on a scan_en path
   * - make-results of 8589f42, top (to 14:35)
     - top
     - clock tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - 36,757 placed cells of its own
     - stopped: signal 11 in the tree builder's dummy-load placement
   * - signoff fmu_part of 15:10
     - part
     - sign-off
     - +0.136
     - 0
     - +0.044
     - not run
     - 0
     - 44,932 placed cells
     - FAIL on one table data pin's slew and on the record; 28 checks pass
   * - make-results of 4b8e1f3, top route (to 16:14)
     - top
     - detailed route
     - -1.266 (func)
     - not run
     - -0.058 (func, slow)
     - 0
     - 0 markers
     - 40,419 cells, 51.5% (flow)
     - link paths and response-register slews after the interface registers were moved late
   * - make-results of 4b8e1f3, top final (to 17:18)
     - top
     - repair on the routes; ECO stopped
     - -0.587 (flow's mode)
     - -42.4
     - +0.027 (fast)
     - 0
     - 0 markers
     - not counted
     - the ECO stopped on RSZ-0074, so make wrote no final database
   * - signoff fmu_top of 17:57
     - top
     - sign-off of the repaired database
     - +0.054
     - 0
     - +0.027
     - not run
     - 0
     - 41,774 placed cells
     - FAIL on antenna, electrical, levels and record; 27 checks pass
   * - flat-timing of 18:45
     - both
     - flat timing
     - +0.054
     - 0
     - -0.057 (shift, slow)
     - not run
     - not run
     - not counted
     - on the files of signoff fmu_top of 17:57; 9 ring inputs miss hold in shift mode
   * - make signoff of 847957f, partition (19:43 to 19:53)
     - part
     - global route
     - not run
     - not run
     - not run
     - 125
     - not run
     - 44,662 cells (flow)
     - stopped: GRT-0116 at the band's east end; Metal3 and Metal5 adjustments lowered
   * - make signoff of c3bb161, partition (20:02 to 21:14)
     - part
     - first repair round
     - -0.332 (flow)
     - -2.300
     - -0.181
     - 0
     - 0 markers
     - 44,815 cells, 53.3% (flow)
     - stopped by hand: insertion 4.48 ns and spread 2.18 ns from clock nets across the lower table
   * - netlist-mbist of 21:50
     - both
     - netlist simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - second pass's repaired top and final partition
     - PASS, three runs of 10,263 cycles, one faulty macro read alone
   * - make signoff of d9f80ea, partition (21:34 to 22:44)
     - part
     - final, two repair rounds
     - +0.081 (flow)
     - 0
     - +0.050 (fast)
     - 0
     - 0 markers
     - 44,704 cells, 53.1% (flow)
     - insertion 2.615 ns, spread 0.534 ns at slow
   * - signoff-record fmu_part of 23:10
     - part
     - figures recorded
     - +0.178
     - 0
     - +0.043
     - not run
     - not run
     - 747,114 um2 cell area
     - signoff --record on the build of d9f80ea; 23 figures renewed
   * - signoff fmu_part of 23:39
     - part
     - sign-off
     - +0.178
     - 0
     - +0.043
     - not run
     - 0
     - 44,917 placed cells
     - FAIL on clocks only: 2 register clock pins at 207.2 ps against 150 ps; 29 checks pass
   * - make signoff of 733c98a, top (22:45 to 00:41)
     - top
     - final, repair and ECO
     - +0.075 func after the ECO's repair (flow)
     - not run
     - +0.050 (fast)
     - 0
     - 0 markers
     - 41,065 cells, 52.3% (flow)
     - skew 0.646 ns at slow (flow); 12 threads
   * - flow-files checks of 00:55
     - both
     - flat timing and own checks
     - +0.019 (func, slow)
     - 0
     - +0.036 (fast)
     - not run
     - not run
     - not counted
     - on the top's final netlist and scaled extraction; skew 0.689 ns; port budgets fail on the top's side
   * - CI dry run of 2085fff
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 min 2 s with 8 sign-off jobs
     - exit 0 on a clean clone
   * - CI dry run of 71737e9
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 40 min with 8 sign-off jobs
     - exit 0 on a clean clone, on a machine loaded by both sign-off runs
   * - idle-power of 01:30
     - both
     - power on final netlists
     - not run
     - not run
     - not run
     - not run
     - not run
     - 568,359 cells linked
     - 10.3% of full load (33.715 of 326.269 mW), PASS
   * - signoff-record fmu_top of 01:30
     - top
     - figures recorded
     - +0.019
     - 0
     - +0.050
     - not run
     - not run
     - 750,082 um2 cell area
     - signoff --record on the top's final files of the third pass

   * - CI dry run of b9f4fdc
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16 min 59 s with 8 sign-off jobs
     - exit 0 on a clean clone
   * - make signoff of 1e55bf9, first attempt (02:05 to 03:21)
     - part
     - final
     - +0.089 (flow)
     - 0
     - +0.026 (fast, flow)
     - 0
     - 0 markers
     - 44,846 cells, 53.3% (flow)
     - stopped by hand: 3.39 ns of insertion and 1.28 ns of clock spread at slow; gate moved over the lower table by the tree builder
   * - make signoff of f302831, partition (03:22 to 04:44)
     - part
     - final
     - +0.108 (flow)
     - 0
     - +0.050 (fast, flow)
     - 0
     - 0 markers
     - 44,707 cells, 53.1% (flow)
     - insertion 2.696 ns, spread 0.580 ns at slow
   * - signoff-record fmu_part of 05:01
     - part
     - figures recorded
     - +0.284
     - 0
     - +0.050
     - not run
     - not run
     - 746,381 um2 cell area
     - signoff --record on the build of f302831
   * - signoff fmu_part of 05:34
     - part
     - sign-off
     - +0.284
     - 0
     - +0.050
     - not run
     - 0
     - 44,906 placed cells
     - SIGNOFF PASS, 30 checks
   * - make signoff of f302831, top (04:45 to 06:34)
     - top
     - final, repair and ECO
     - -3.262 (flow mode, scan_en free)
     - not run
     - +0.047 (fast, flow)
     - 0
     - 0 markers
     - 42,170 placed cells
     - 12 threads; 17 ECO buffers after heavy drivers
   * - flow-files checks of 06:45
     - both
     - flat timing and own checks
     - -0.153 (func, slow)
     - -0.195
     - +0.027 (fast)
     - not run
     - not run
     - not counted
     - skew 0.763 ns at slow (FAIL); port budgets fail by 0.001 ns at fast
   * - signoff-record fmu_top of 06:51
     - top
     - figures recorded
     - -0.153
     - -0.195
     - +0.047
     - not run
     - not run
     - 746,671 um2 cell area
     - signoff --record on the top's final files of the fourth pass

   * - signoff fmu_top of 08:33
     - top
     - sign-off
     - -0.153
     - -0.195
     - +0.047
     - not run
     - 0
     - 42,170 placed cells
     - SIGNOFF FAIL on slack only (2 endpoints); 30 checks pass, DRC in 7,107 s
   * - CI dry run of e1ad6ae
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 21 min 17 s with 8 sign-off jobs
     - exit 0 on a clean clone, beside two sign-off runs
   * - own-checks of 09:01
     - both
     - own checks on the sign-off files
     - -0.153 (func, slow, flat)
     - -0.195
     - +0.027 (fast, flat)
     - not run
     - not run
     - 53.2% and 52.5%
     - scan shift, MBIST, four-state, channels, TM2 spacing pass, idle power 9.8% at 09:41; skew 0.763 ns and port budgets fail
   * - CI dry run of 538dd20
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 min 9 s
     - exit 0 on a clean clone with an empty home folder, beside the fifth pass
   * - slack-only run of 11:14
     - top
     - sign-off, slack alone
     - +0.047
     - 0
     - +0.051
     - not run
     - not run
     - not counted
     - ECO stage of c88c024 on the fourth pass's repaired database; 16 weak buffers upsized
   * - make signoff of c88c024, partition (10:03 to 12:34)
     - part
     - final
     - +0.131 (flow)
     - 0
     - +0.050 (fast, flow)
     - 0
     - 0 markers
     - 44,765 cells, 53.2% (flow)
     - restarted at global route at 11:01; insertion 2.608 ns, spread 0.520 ns at slow
   * - signoff-record fmu_part of 12:54
     - part
     - figures recorded
     - +0.308
     - 0
     - +0.050
     - not run
     - not run
     - 747,368 um2 cell area
     - signoff --record on the build of the fifth pass
   * - signoff fmu_part of 13:21
     - part
     - sign-off
     - +0.308
     - 0
     - +0.050
     - not run
     - 0
     - 44,964 placed cells
     - SIGNOFF PASS, 30 checks
   * - make signoff of c88c024, top (12:35 to 14:21)
     - top
     - final, repair and ECO
     - -4.071 (flow mode, scan_en free)
     - not run
     - +0.057 (fast, flow)
     - 0
     - 0 markers
     - 40,846 cells (flow)
     - 12 threads; the ECO upsized 3 weak buffers and buffered 10 heavy drivers
   * - signoff-record fmu_top of 14:39
     - top
     - figures recorded
     - -0.100
     - -1.29
     - +0.057
     - not run
     - not run
     - 745,649 um2 cell area
     - signoff --record on the top's final files of the fifth pass
   * - own-checks of 14:46
     - both
     - own checks on the sign-off files
     - -0.124 (func, slow, flat)
     - -1.989
     - +0.043 (fast, flat)
     - not run
     - not run
     - 53.2% and 52.4%
     - scan shift, MBIST, four-state, link loads, channels, TM2 spacing pass, idle power 9.9% at 15:32; skew 0.707 ns, flat setup and the stream budget fail
   * - signoff fmu_top of 15:57
     - top
     - sign-off
     - -0.100
     - -1.29
     - +0.057
     - not run
     - 0
     - 42,066 placed cells
     - SIGNOFF FAIL on slack only (28 endpoints from ll_ready); 30 checks pass, DRC in 5,779 s
   * - slack-only run of 15:55
     - top
     - sign-off, slack alone
     - -0.101
     - not counted
     - +0.057
     - not run
     - not run
     - not counted
     - ECO stage with a setup margin of 0.25 ns on the fifth pass's repaired database: no gain
   * - CI dry run of 427b09f
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 17 min 59 s
     - exit 0 on a clean clone of the release commit with an empty home folder
   * - make signoff of bf72053, top (16:58 to 18:15)
     - top
     - final, repair and ECO
     - -3.156 (flow mode, scan_en free)
     - not run
     - +0.040 (slow, flow)
     - 0
     - 0 markers
     - 40,847 cells (flow)
     - sixth pass, on release 1.0's partition; 12 threads; 6 detours copied at placement, partition clock pins balanced in the ECO
   * - signoff fmu_part of 17:49
     - part
     - sign-off
     - +0.308
     - 0
     - +0.050
     - not run
     - 0
     - 747,368 um2 cell area
     - SIGNOFF PASS, 30 checks, beside the sixth pass's top flow
   * - signoff-record fmu_top of 18:31
     - top
     - figures recorded
     - +0.038
     - 0
     - +0.040
     - not run
     - not run
     - 745,820 um2 cell area
     - signoff --record on the top's final files of the sixth pass
   * - own-checks of 19:05
     - both
     - own checks on the sign-off files
     - +0.038 (func, slow, flat)
     - 0
     - +0.033 (fast, flat)
     - not run
     - not run
     - 53.2% and 52.4%
     - every check passes but the spill input hold budget's top side at fast (-0.005 ns); skew 0.697 ns, idle power 10.0%
   * - CI dry run of bf72053
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 min 53 s
     - exit 0 on a clean clone with an empty home folder
   * - signoff fmu_top of 19:57
     - top
     - sign-off
     - +0.038
     - 0
     - +0.040
     - not run
     - 0
     - 42,089 placed cells
     - SIGNOFF PASS, 31 checks, DRC in 6,151 s; sixth pass
   * - own-checks of 20:54
     - both
     - own checks, the make run's own step
     - +0.038 (func, slow, flat)
     - 0
     - +0.033 (fast, flat)
     - not run
     - not run
     - 53.2% and 52.4%
     - failed: channels and TopMetal2 spacing stopped on a race between its parallel makes over a stage digest, which also reran the top's ECO with the same result; both passed when run again at 20:55 under the digest locks; port budgets open as in own-checks of 19:05
   * - make signoff of bf72053 in a clean clone (from 19:09)
     - both
     - final databases of both levels
     - not run
     - not run
     - not run
     - 0
     - 0 markers
     - same netlists and DEF as the sixth pass
     - partition final at 20:46, signoff fmu_part of 21:32 SIGNOFF PASS, top final at 22:00; the top's sign-off run had not ended at this entry
   * - CI dry run of 77956ff
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 min 54 s
     - exit 0 on a clean clone with an empty home folder, with the digest locks
   * - top ECO trial on the sixth pass's repaired database (22:34 to 22:53)
     - top
     - ECO with the input hold budgets
     - -3.159 (flow mode, scan_en free)
     - not run
     - +0.050 (flow, after the edits)
     - not run
     - 0 markers
     - 569 cells new, moved or resized
     - 142 hold buffers; a partial sign-off run of its timing checks read setup +0.045, hold +0.030 ns, and the own port-budget and clock-tree checks passed (spill input hold top side +0.042 ns, skew 0.696 ns)
   * - CI dry run of 9826a8a
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14 min 32 s
     - exit 0 on a clean clone with an empty home folder, with the own checks' new wait self-test
   * - make signoff of 9826a8a in a clean clone (from 23:07:46)
     - both
     - sign-off and own checks
     - +0.045 (top, slow)
     - 0
     - +0.030 (top, slow)
     - 0
     - 0
     - 44,964 and 42,239 placed cells
     - seventh pass, every figure of the README; partition final 00:21, top final 01:32; 4 h 3 min (14,569 s), exit 0
   * - signoff fmu_part of 01:02
     - part
     - sign-off
     - +0.308
     - 0
     - +0.050
     - not run
     - 0
     - 747,368 um2 cell area
     - SIGNOFF PASS, 30 checks, DRC in 2,269 s; seventh pass, beside the top's flow
   * - signoff-record fmu_top of 01:49
     - top
     - figures recorded
     - +0.045
     - 0
     - +0.030
     - not run
     - not run
     - 748,157 um2 cell area
     - signoff --record on the top's final files of the seventh pass, beside the make run
   * - own-checks of 02:50
     - both
     - own checks, the make run's own step
     - +0.045 (func, slow, flat)
     - 0
     - +0.042 (fast, flat)
     - not run
     - not run
     - 53.2% and 52.6%
     - every check passes; skew 0.696 ns, idle power 9.9%, spill input hold budget's top side +0.042 ns
   * - signoff fmu_top of 03:10
     - top
     - sign-off
     - +0.045
     - 0
     - +0.030
     - not run
     - 0
     - 42,239 placed cells
     - SIGNOFF PASS, 31 checks, DRC in 5,875 s; seventh pass
   * - CI dry run of 0ba692f
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16 min 10 s
     - exit 0 on a clean clone with an empty home folder
   * - CI dry run of b486109
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19 min 47 s
     - exit 0 on a clean clone with an empty home folder, beside the release 1.1 run
   * - signoff-record fmu_part of 2026-12-27 09:38
     - part
     - figures recorded
     - +0.223
     - 0
     - +0.039
     - not run
     - not run
     - 748,128 um2 cell area
     - signoff --record on the partition's final files of release 1.1, beside the make run
   * - signoff fmu_part of 2026-12-27 10:13
     - part
     - sign-off
     - +0.223
     - 0
     - +0.039
     - not run
     - 0
     - 748,128 um2 cell area
     - SIGNOFF PASS, 30 checks, DRC in 3,296 s; release 1.1
   * - signoff-record fmu_top of 2026-12-27 11:32
     - top
     - figures recorded
     - +0.096
     - 0
     - +0.067
     - not run
     - not run
     - 753,838 um2 cell area
     - signoff --record on the top's final files of release 1.1, beside the make run
   * - own-checks of 2026-12-27 12:26
     - both
     - own checks, the make run's own step
     - +0.125 (func, slow, flat)
     - 0
     - +0.043 (shift, fast, flat)
     - not run
     - not run
     - 53.3% and 53.0% (utilization by hand at 11:54)
     - skew 0.621 ns, idle power 10.2%, flat timing passes; the port-budget check misses by 0.122 ns (test output setup, top side); utilization stopped, passes by hand
   * - signoff fmu_top of 2026-12-27 12:38
     - top
     - sign-off
     - +0.096
     - 0
     - +0.067
     - not run
     - 0
     - 42,661 placed cells
     - SIGNOFF FAIL on electrical alone (slew 2.532 of 2.507 ns at gen_link[2].u_link.sp_rsp_head[1], slow), 30 checks pass, DRC in 5,291 s; release 1.1
   * - CI dry run of 36edf6c
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20 min 0 s
     - exit 0 on a clean clone with an empty home folder, beside the release 1.1 run; the flow and design content of release 1.1
   * - signoff-record fmu_part of 2026-12-27 14:54
     - part
     - figures recorded
     - +0.224
     - 0
     - +0.099
     - not run
     - not run
     - 749,634 um2 cell area
     - signoff --record on the partition's final files of the release 1.1 run of cd1caf9, beside the make run
   * - signoff fmu_part of 2026-12-27 15:25
     - part
     - sign-off
     - +0.224
     - 0
     - +0.099
     - not run
     - 0
     - 749,634 um2 cell area
     - SIGNOFF PASS, 30 checks, DRC in 2,808 s; release 1.1
   * - eco-layout of 2026-12-27 16:24
     - top
     - ECO
     - not run
     - not run
     - not run
     - not run
     - 0
     - 13 cells added, 1 resized
     - release 1.2's ECO stage on the release 1.1 run's final top (trial, fe741aa)
   * - signoff-record fmu_top of 2026-12-27 16:40
     - top
     - figures recorded
     - +0.015
     - 0
     - +0.057
     - not run
     - not run
     - 756,296 um2 cell area
     - signoff --record on the top's final files of the release 1.1 run, beside the make run
   * - signoff fmu_top_eco of 2026-12-27 16:43
     - top
     - ECO sign-off, 13 checks
     - +0.015
     - 0
     - +0.057
     - not run
     - not run
     - 13 added, 0 removed, 1 resized, 0 moved, 41 nets rerouted
     - SIGNOFF PARTIAL, the 13 checks run pass (trial of the ECO configuration)
   * - signoff fmu_top_eco of 2026-12-27 17:05
     - top
     - ECO sign-off, 9 checks
     - +0.015
     - 0
     - +0.057
     - not run
     - not run
     - 13 added, 1 resized, 42 nets rerouted
     - SIGNOFF PARTIAL, the 9 checks run pass (trial with the double-strength decode NOR, 295cd18)
   * - CI dry run of 5ead4d3
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23 min 15 s
     - exit 0 on a clean clone with an empty home folder, beside the release 1.1 run's sign-off and an ECO trial, with the ECO design's checks
   * - own-checks of 2026-12-27 17:37
     - both
     - own checks, the make run's own step
     - +0.015 (func, slow, flat)
     - 0
     - +0.027 (shift, fast, flat)
     - not run
     - not run
     - 53.4% and 53.2%
     - all 13 pass; skew 0.434 ns, idle power 10.2%, every port budget side holds
   * - signoff fmu_top of 2026-12-27 17:57
     - top
     - sign-off
     - +0.015
     - 0
     - +0.057
     - not run
     - 0
     - 42,761 placed cells
     - SIGNOFF FAIL on a stale pending row alone (30 checks and every electrical item of the layout pass), DRC in 5,958 s; the release 1.1 make run, which ended at 17:57:19 after 4 h 43 min
   * - signoff fmu_top of 2026-12-27 18:26
     - top
     - sign-off
     - +0.015
     - 0
     - +0.057
     - not run
     - 0
     - 42,761 placed cells
     - SIGNOFF PASS, 31 checks, on the same files with the pending row dropped; release 1.1
   * - CI dry run of 81d6479
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 17 min 41 s
     - exit 0 on a clean clone with an empty home folder on a quiet machine; the release 1.1 record commit, with the ECO design's checks
   * - own-checks of 2026-12-27 20:43
     - both
     - own checks on a trial ECO'd top
     - +0.015 (func, slow, flat)
     - 0
     - +0.027 (shift, fast, flat)
     - not run
     - not run
     - 53.4% and 53.2%
     - all 13 pass on the trial ECO of 17:04 with the release 1.1 run's partition, two at a time
   * - signoff-record fmu_part of 2026-12-27 21:03
     - part
     - figures recorded
     - +0.224
     - 0
     - +0.099
     - not run
     - not run
     - 749,634 um2 cell area
     - signoff --record on the partition's final files of the release 1.2 run of fd1f490, beside the make run; the same figures as release 1.1
   * - signoff fmu_top_eco of 2026-12-27 21:02
     - top
     - ECO sign-off, every check
     - +0.015
     - 0
     - +0.057
     - not run
     - 0
     - 13 added, 0 removed, 1 resized, 0 moved, 42 nets rerouted
     - SIGNOFF FAIL on record alone (no row for fmu_top_eco in runs/signoff.csv), 31 checks pass; the trial ECO of 17:04, checkout of fd1f490
   * - signoff-record fmu_top_eco of 2026-12-27 21:31
     - top
     - figures recorded
     - +0.015
     - 0
     - +0.057
     - not run
     - not run
     - 756,445 um2 cell area
     - signoff --record on the trial ECO's files; the configuration's first 23 rows
   * - signoff fmu_part of 2026-12-27 21:34
     - part
     - sign-off
     - +0.224
     - 0
     - +0.099
     - not run
     - 0
     - 749,634 um2 cell area
     - SIGNOFF PASS, 30 checks, DRC in 2,750 s; release 1.2
   * - signoff-record fmu_top of 2026-12-27 22:45
     - top
     - figures recorded
     - +0.015
     - 0
     - +0.057
     - not run
     - not run
     - 756,296 um2 cell area
     - signoff --record on the base top's final files of the release 1.2 run; the same figures as release 1.1
   * - eco-layout of 2026-12-27 22:47
     - top
     - ECO
     - +0.015 (func, slow, flow's extraction)
     - 0
     - +0.084 (fast, flow's extraction)
     - not run
     - 0
     - 13 cells added, 1 resized
     - release 1.2's ECO stage in the make run; database, DEF and netlist the same as the trial's of 17:04
   * - signoff-record fmu_top_eco of 2026-12-27 23:08
     - top
     - figures recorded
     - +0.015
     - 0
     - +0.057
     - not run
     - not run
     - 756,445 um2 cell area
     - signoff --record on the ECO's final files of the release 1.2 run; the same figures as the trial's
   * - signoff fmu_top of 2026-12-28 00:00
     - top
     - sign-off
     - +0.015
     - 0
     - +0.057
     - not run
     - 0
     - 42,761 placed cells
     - SIGNOFF PASS, 31 checks, DRC in 5,584 s; the base top of release 1.2, the same files as release 1.1's
   * - CI dry run of 531b22d
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19 min 19 s
     - exit 0 on a clean clone with an empty home folder, beside the end of the release 1.2 run; the same flow and design content as the release
   * - own-checks of 2026-12-28 00:04
     - both
     - own checks on the ECO'd top, the make run's own step
     - +0.015 (func, slow, flat)
     - 0
     - +0.027 (shift, fast, flat)
     - not run
     - not run
     - 53.4% and 53.2%
     - all 13 pass on the ECO'd top; skew 0.434 ns, idle power 10.2%, every port budget side as before the ECO
   * - signoff fmu_top_eco of 2026-12-28 00:24
     - top
     - ECO sign-off
     - +0.015
     - 0
     - +0.057
     - not run
     - 0
     - 13 added, 0 removed, 1 resized, 0 moved, 42 nets rerouted
     - SIGNOFF PASS, 32 checks, DRC in 5,828 s; release 1.2, the make run of fd1f490, which ended at 00:24:46 after 5 h 6 min 19 s
   * - bench fmu_top and fmu_part of 2026-12-28 at dbdd20d
     - both
     - bench, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - partition 657 lines, top 1,272 lines
     - the overlapped drain start: hot bucket 2.0000 at one repeat in four and 2.0000 at one in ten (1.6746 and 1.8781 on the RTL of v1.2); coverage 100% and 99.66% (partition), 100% and 99.82% (top); mutants 93.3% and 95% (partition), 93.3% and 90% (top)
   * - bench fmu_top and fmu_part of 2026-12-28 at dacf077
     - both
     - lock, design, bench, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - the partition passes every check run; the top's mutant check could not build the extra bench of the threshold probes inside the mutated design (dut.u_ring not found), so the probe moved to make ring-probe
   * - CI dry run of badbe6d
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 min 4 s
     - exit 0 on a clean clone with an empty home folder, beside the partition flow of the release 1.3 make
   * - signoff fmu_part of 2026-12-28 09:57
     - partition
     - sign-off
     - +0.131
     - 0
     - +0.087
     - not run
     - 0
     - 36,326 synthesized, 33,088 logic
     - SIGNOFF PASS, 30 checks, DRC in 2,582 s; release 1.3, first run (make signoff of 3bebb9c, pulled to badbe6d at 07:41 before any step read the changed files)
   * - own-checks of 2026-12-28 11:59
     - both
     - own checks
     - -0.065
     - -0.121
     - -0.014
     - not run
     - not run
     - not run
     - 10 of 13 pass; flat_timing fails on the top's setup miss and on the ring outputs' hold in shift and capture at fast; both shift runs fail on the shift script's own fault (a mux select read as an output), while every chain shifts its full length
   * - signoff fmu_top of 2026-12-28 12:16
     - top
     - sign-off
     - -0.065
     - -0.121
     - +0.074
     - not run
     - 0
     - 36,499 synthesized, 28,254 logic, 43,444 placed
     - SIGNOFF FAIL: slack (3 endpoints), electrical (8 slew and 11 capacitance pins, worst place15510/X 571 fF of 300) and antenna (bist_addr[1], 244 of 200), after the ECO stage's reroute; 28 checks pass, DRC in 4,965 s; the make ended at 12:16:07 after 4 h 46 min 59 s with exit 2
   * - top-final of 2026-12-28 15:33
     - top
     - touch-up on the ECO's routes
     - +0.069
     - 0
     - +0.087
     - not run
     - 0 markers
     - 60 cells new, moved or resized; 42,115 cells
     - make top-final at 5c368c6 on the first run's build; worst slew 81.4%, capacitance 81.9%, 0 pins above 90%, 0 nets over the antenna ratio
   * - signoff-record fmu_part of 2026-12-28 15:36 and fmu_top of 15:46
     - both
     - record
     - +0.131 and +0.069
     - 0
     - +0.087 and +0.088
     - not run
     - not run
     - not run
     - figures of the first run's partition and the touched-up top written to runs/signoff.csv (5e530d0)
   * - CI dry run of 5e530d0
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15 min 35 s
     - exit 0 on a clean clone with an empty home folder, beside the second run's partition sign-off
   * - signoff fmu_part of 2026-12-28 16:41
     - partition
     - sign-off
     - +0.131
     - 0
     - +0.087
     - not run
     - 0
     - 36,326 synthesized, 33,088 logic
     - SIGNOFF PASS, 30 checks, DRC in 2,487 s; release 1.3 (make signoff of 5e530d0)
   * - own-checks of 2026-12-28 17:23
     - both
     - own checks
     - +0.108
     - 0
     - +0.047
     - not run
     - not run
     - not run
     - all 13 pass; flat hold +0.048 ns in shift and capture at fast; both shift runs pass through every chain
   * - signoff fmu_top of 2026-12-28 18:01
     - top
     - sign-off
     - +0.069
     - 0
     - +0.088
     - not run
     - 0
     - 36,499 synthesized, 28,254 logic, 43,468 placed
     - SIGNOFF PASS, 31 checks, DRC in 4,781 s; release 1.3, the make signoff of 5e530d0, which ended at 18:01:07 after 2 h 1 min 27 s with exit 0
   * - CI dry run of da18492
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 17 min 11 s
     - exit 0 on a clean clone with an empty home folder, beside the partition flow of a make signoff from an empty folder, which had not ended when this record was written
   * - CI dry run of 52b93ea
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 21 min 8 s
     - exit 0 on a clean clone with an empty home folder, with the MBIST cut run, the reset crossing check and their self-tests, beside the partition flow of the make signoff of 52b93ea from an empty folder
   * - signoff fmu_part of 2026-12-28 22:35
     - part
     - sign-off
     - +0.131
     - 0.000
     - +0.087
     - 0
     - 0
     - 36,326 synthesized, 33,088 logic
     - SIGNOFF PASS, 30 checks, DRC in 2,965 s; release 1.4 first run, the make signoff of 4f958c7 from an empty folder, on stage databases identical to release 1.3's
   * - signoff fmu_top of 2026-12-29 02:06
     - top
     - sign-off
     - -0.109
     - -0.136
     - +0.090
     - 0
     - 0
     - 36,237 synthesized
     - SIGNOFF FAIL: slack, electrical (15 slew pins), antenna (4 nets), record; the make signoff of 4f958c7 ended at 02:06:50 after 6 h 3 min 51 s with exit 2, own checks 11 of 13 (flat_timing -0.074 ns, idle_power crashed)
   * - CI dry run of 76d8dd1
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 min 1 s
     - exit 0 on a clean clone with an empty home folder
   * - CI dry run of 60cedba
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23 min 16 s
     - exit 0 on a clean clone with an empty home folder, with the self-test of the back-to-back threshold writes, beside the partition flow of the make signoff started at 0bf1548 from an empty folder
   * - CI dry run of 4c41f0a
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 21 min 34 s
     - exit 0 on a clean clone with an empty home folder, with the self-test of the GDS antenna check, beside the partition flow of the make signoff of eaf66bd
   * - top-place of 23:13
     - top
     - placement
     - -12.578
     - not reported
     - not reported
     - not run
     - not run
     - 68,637 cells of its own
     - the make signoff of eaf66bd from an empty folder; the global placement diverged (wire length 2.4 to 29.5 m) and the tree stage's legalization failed at 23:55 on 751 cells, which ended the make (record *Release 1.4 with the macro input diodes, first run*)
   * - signoff fmu_part of 2026-12-29 23:31
     - part
     - sign-off
     - +0.150
     - not reported
     - +0.100
     - 0
     - 0
     - 36,326 synthesized
     - SIGNOFF FAIL: antenna (1 net, ratio 211.72 of 200), electrical (10 of 28 items; slew 3.7 ns of 2.507 and 563.9 fF of 300 at slow); 28 checks pass, DRC, LVS and record among them (the record against the clone's record run of 23:13 on the same files); the make signoff of eaf66bd, with the macro input diodes
   * - CI dry run of 4b1b29d
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 min 9 s
     - exit 0 on a clean clone with an empty home folder, beside the partition trial of the flow fixes
   * - CI dry run of a068a4a
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19 min 12 s
     - exit 0 on a clean clone with an empty home folder, with the pending rows of the make signoff of eaf66bd
   * - part-place of 2026-12-30 03:12
     - part
     - placement
     - +0.250
     - 0.000
     - -0.668
     - not run
     - not run
     - 42,435 cells, 47.9%
     - 616 table diodes fixed in the floorplan (6fb0282's flow); synthesis of the make of eaf66bd, same content (record *Release 1.4 with fixed macro diodes*)
   * - part-groute of 03:19
     - part
     - global route
     - -0.140
     - -1.213
     - -0.042
     - 0
     - not run
     - 45,140 cells, 53.5%
     - 404 table diodes joined again to their pins' nets, none added
   * - part-route of 03:54
     - part
     - detailed route
     - -1.156
     - -6.254
     - +0.002
     - 0
     - 0
     - 45,140 cells
     - 0 nets over the antenna ratio after one repair round on 8 nets
   * - part-final of 04:43 and 05:05
     - part
     - repair on the routes
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - both stopped in the first round's antenna repair with DRT-0206 (three iterations with jumpers, then one iteration with diodes only); the second wrote its database at the failure for inspection, outside the repository
   * - part-final of 06:57
     - part
     - GDS
     - +0.030
     - 0.000
     - +0.104
     - 0
     - 0
     - 45,410 cells, 53.8%
     - 83f2eb1's final stage: antenna ECO rounds 24, 4, 1, 0 and 5, 0 nets; 0 table inputs without a diode within 60 um; 5 pins above 90% of a limit (worst 96.1%)
   * - top-groute of 03:36 (trial)
     - top
     - global route
     - -3.318
     - -815.417
     - +0.056
     - 0
     - not run
     - 41,372 cells of its own
     - on the partition views of the make of eaf66bd, 6 threads; worst a scan_en max-delay path; 872 macro diodes joined again, none added; placement repair ended at +0.002 ns with 0 detours
   * - top-route of 04:18 (trial)
     - top
     - detailed route
     - -3.250
     - -697.175
     - +0.064
     - 0
     - 0
     - 41,372 cells of its own
     - the same trial; 2 nets over the antenna ratio after two repair rounds; stopped at 07:01 in the repair on the routes
   * - CI dry run of 6fb0282
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 21 min 28 s
     - exit 0 on a clean clone with an empty home folder, beside the partition's route stage and the top trial
   * - top-groute of 07:18
     - top
     - global route
     - -3.296
     - -617.326
     - +0.090
     - 0
     - not run
     - see the make
     - make signoff of 83f2eb1; worst a scan_en max-delay path; 866 macro diodes joined again, none added; placement repair ended with 0 detours
   * - top-route of 07:44
     - top
     - detailed route
     - -3.386
     - -994.206
     - +0.042
     - 0
     - 0
     - see the make
     - make signoff of 83f2eb1; worst a scan_en max-delay path into the ring; 1 net over the antenna ratio after the route stage's repair rounds
   * - signoff fmu_part of 2026-12-30 07:47
     - part
     - sign-off
     - +0.030
     - not reported
     - +0.104
     - 0
     - 0
     - 36,326 synthesized
     - SIGNOFF PASS, 30 checks (signoff 1.6d), make signoff of 83f2eb1 on the reused partition stages; record against the clone's record run of 07:20 on the same files; worst slew 96.1% of its limit
   * - CI dry run of 83f2eb1
     - both
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19 min 43 s
     - exit 0 on a clean clone with an empty home folder, beside the top's flow of the make signoff of 83f2eb1

The percentages are the utilization of the free rows by the placed cells.
The cells of a top run are the top's own cells, without the partitions.

Records
-------

The runs that decided something have a record of their own:

- *Trial synthesis and the bucket depth*
- *Partition placement and its outline basis*
- *Top placement and the spill-path fixes*
- *Workload rate from 1.68 to 2.0*
- *Random starts and the reset fixes*
- *First mutant run*
- *CI on a clean clone*
- *Spill slots of one run and the 910 um partition*
- *Mutant survivors after the testbench work*
- *Partition layout, first pass*
- *Top layout, first pass*
- *Own checks, scan and netlist runs of the first pass*
- *Repair rounds on the routes*
- *Second layout pass, on the frozen outline*
- *First and second layout passes*
- *Layout misses by class*
- *Third layout pass, with the idle clock gates*
- *Fourth layout pass, the release run*
- *Fifth layout pass, release 1.0*
- *Release 1.0*
- *Sixth layout pass, the top closed*
- *Seventh layout pass, one clean make signoff*
- *Release 1.1, first run*
- *Release 1.1*
- *Release 1.2 ECO, trials on release 1.1's top*
- *Release 1.2*
- *Release 1.3*
- *Hot bucket bound*
- *Release 1.4, first run*
- *Release 1.4 with the macro input diodes, first run*
- *Release 1.4 with fixed macro diodes*
