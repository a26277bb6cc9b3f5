Release 1.4, clean make with the GDS antenna repair
===================================================

The make signoff of 83f2eb1 (record *Release 1.4 with fixed macro
diodes*) reused partition stages from another checkout, and its top gave
no verdict. This record is of the first ``make signoff`` of release 1.4
from a clean checkout, at 389be96, and of the two flow faults that it
found at the top.

The change before the run
-------------------------

- 389be96: the partition's final stage runs the GDS antenna check
  (``scripts/gds_antenna.sh``) on the partition's own GDS once it is
  written (``flow/scripts/part_gds_antenna.sh``). For each gate that the
  check marks, ``flow/scripts/antenna_gates.py`` follows the gate's poly,
  the contacts on it and the Metal1 on those contacts, and
  ``flow/scripts/final.tcl`` (with ``PART_ANTENNA_GATES``) puts a diode
  beside each cell input whose pin box overlaps that Metal1, routes the
  diodes and writes the database, parasitics, netlist and GDS again. Up
  to two such rounds; a round that cannot finish puts the earlier files
  back. The antenna rounds of the final stage became procedures shared by
  both uses, with the same cell names as before.
- 389be96 also empties ``signoff/pending``.

The make signoff of 389be96
---------------------------

A fresh clone of 389be96 with an empty build folder, on the pinned thread
counts. The make started at 2026-12-30 22:29:04 and ended at
2026-12-31 02:51:01, 4 h 21 min 57 s later, with exit 2
(``build/signoff/duration.txt``). Two record runs of the clone
(``signoff run ... --record --only
size,placement,routing,power,slack,constrained,exceptions``), one for the
partition (00:09 to 00:23) and one for the top (02:09 to 02:15), wrote
``runs/signoff.csv`` before each sign-off run reached its record check, as
in the earlier releases; that file is committed from the clone.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Partition synthesized, floorplan, placed, stitched
     - 22:29, 22:29, 22:30, 22:31
   * - Partition tree, global route, route
     - 22:32, 22:35, 22:53
   * - Partition final stage, first and second round
     - 23:22, 23:46
   * - Partition GDS antenna round 1 (deck 495 s, ECO, GDS)
     - 23:59
   * - Partition GDS antenna check, round 2 (deck 473 s)
     - 00:07
   * - Top synthesized, placed, tree built, globally routed
     - 00:09, 00:15, 00:18, 00:21
   * - Top routed, repaired, ECO, touch-up and GDS
     - 00:38, 00:45, 01:57, 02:08
   * - signoff fmu_part
     - 00:38
   * - Own checks, signoff fmu_top
     - 02:51, 02:51

Partition
---------

- Final stage: first round 38 table diodes joined again, none added,
  antenna rounds 24, 4, 1 and 0 nets; second round antenna rounds 5 and
  0 nets; setup +0.030 ns and hold +0.104 ns
  on the stage's own extraction; 5 pins above 90% of a slew or capacitance
  limit (worst ``u_table1/u_macro/A_BIST_DIN[10]``, 96.1%). These are the
  figures of the earlier run of the same scripts (record *Release 1.4 with
  fixed macro diodes*), so the stages repeat exactly from a clean start.
- GDS antenna round 1: 8 markers on 2 gates, ``u_table0/a_din[15]`` at
  200.7 of 200 from Metal1 to Metal4, as before. The two gates traced to
  one Metal1 shape, whose box overlaps the pin boxes of both the D and
  the SCD inputs of that flop, so both got a diode (2 diodes, 2 nets
  routed again, 0 router markers, 0 nets over the antenna ratio). Setup
  stayed at +0.030 ns and hold at +0.104 ns.
- GDS antenna round 2: PASS, no marker.
- signoff fmu_part of 2026-12-31 00:38 (signoff 1.6d): SIGNOFF PASS, 30
  checks passed; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not
  applicable. Setup +0.030 ns in func and mbist at slow, +0.177 ns in
  shift; hold +0.104 ns at fast, +0.247 ns at slow; every electrical
  item passes, worst slew ``u_table1/u_macro/A_BIST_DIN[10]`` 0.5723 of
  0.5952 ns, worst capacitance 47.49 of 64 fF; 0 nets over the antenna
  ratio; DRC clean (1,842 s), LVS clean; IR drop 0.122%; 60.82 mW; port
  skew 0.220 ns, clock-pin slew 79.5 ps; 33,088 cells with buffers and
  ties aside; coverage 100% of lines and 99.66% of branches; mutants
  93.3% and 95%.

Top
---

- Placement: the divergence guard reverted once, to a snapshot at an
  overflow of 0.194 (2.295 m). Global route without overflow, 866 macro
  diodes joined again, none added.
- Route: 0 router markers, 1 net over the antenna ratio after the route
  stage's two rounds of ``repair_antennas``.
- Repair stage: 0 router markers, 0 nets over the antenna ratio; worst
  slew ``_34893_/A1`` at 100.8% of its limit, 5 pins above 90%. ECO stage:
  worst slew 77.2%, 0 pins above 90%, 1 net over the antenna ratio.
  Touch-up: functional setup +0.130 ns on its own extraction, worst slew
  77.5%, 0 pins above 90%.
- Touch-up: 1 diode beside the reported gate, then two rounds of
  ``repair_antennas`` on the routes (9 nets, then 1, then 1); it ended
  with 0 router markers and 1 net over the antenna ratio,
  ``bank_wdata[33]`` at ``u_spill1.din[33]$_DFF_P_/D``.
- signoff fmu_top of 2026-12-31 02:51 (signoff 1.6d): SIGNOFF FAIL, 29
  checks passed, 2 failed, ``frozen``, ``rebuilt`` and ``faults`` not
  applicable.

  - ``antenna``: ``bank_wdata[33]`` on Metal3 at
    ``u_spill1.din[33]$_DFF_P_/D``, ratio 310.07 of 200.
  - ``crossings``, item ``reset/ring_rst_n``: the first stage
    ``u_ring.u_core_ring_reset.u_sync.meta`` feeds the lockup latch
    ``scan_lockup_18_0`` as well as its second stage. The scan stitcher
    moved synchronizer flops off the end of a chain but not off the end
    of a branch's segment, and this synchronizer, new in release 1.4,
    ended the core clock's segment of chain 18.
  - Every other check passes: setup +0.142 ns in func and mbist at slow,
    +2.647 ns in shift and capture; hold +0.090 ns at fast in every mode,
    +0.187 ns at slow; every electrical item passes (worst slew
    ``u_spill1.u_macro/A_DIN[8]`` 0.4613 of 0.5952 ns, worst capacitance
    13.72 of 64 fF); DRC clean (2,480 s); LVS clean; IR drop 0.200%;
    334.3 mW; port skew 0.378 ns, clock-pin slew 84.1 ps; 27,932 own cells
    with buffers and ties aside (36,292 synthesized, 44,138 placed);
    coverage 100% of lines and 99.82% of branches; mutants 93.3% and 90%;
    record 35 of 35 items.

- Own checks (own-checks of 2026-12-31 02:51): 13 of 14 pass.

  - ``gds_antenna`` FAILS on the top's GDS (deck 1,125 s on 4 threads):
    10 markers on 2 gates at (2532.65, 269.1), cumulative 311.0 of 200
    from Metal3 up. The gates are those of ``u_spill1.din[33]$_DFF_P_``
    (bounding box 2530.56, 268.38 to 2547.36, 272.16), the gate that the
    sign-off antenna check names. No partition gate is marked.
  - flat timing: setup +0.030 ns in func and mbist at slow, +2.647 ns in
    shift and capture; hold +0.187 ns at slow, +0.078 ns at fast in every
    mode.
  - clock tree: insertion 3.628 ns and skew 0.499 ns at slow, 1.664 ns and
    0.264 ns at fast.
  - idle power: 33.960 of 328.908 mW, 10.3% (limit 15%), the first figure
    of this check on a release 1.4 layout.
  - scan shift through all chains on the final netlists (partition 4 x
    1,431 to 1,432, top 20 chains of 1,431 to 1,526), four-state, netlist
    MBIST, port budgets, link loads, channels (15.36 um), utilization
    (54.2% and 54.1%), metal spacing and clock slew pass.

The fixes after the run
-----------------------

- 3a50105: the scan stitcher moves a synchronizer flop off the end of each
  branch's segment, not only off the end of the chain. The partition's
  and the top's stitch stages rerun with it on this make's placed
  databases: the partition's chains are unchanged, and in the top's
  chain 18 the flop ``gen_builder[2].u_builder.u_stage.storage[7][21]``
  now follows the synchronizer, ahead of ``scan_lockup_18_0``. The rest of
  the layout and the crossing check have not run on it.
- 3a50105: the top repairs antennas on its detailed routes by diode ECO
  rounds, as the partition's final stage does: a diode beside each gate
  pin that ``check_antennas`` names, legalized with every other cell
  locked, the changed nets and the nets at block pins and ports unrouted,
  and the router joining them again, up to four rounds. The touch-up
  stage rerun with it on this make's ECO database (on 6 threads, in a
  scratch folder): 9, 2, 2 and then 0 nets over the antenna ratio, 0
  router markers, functional setup +0.129 ns on its own extraction (the
  make's: +0.130 ns), hold +0.091 ns at fast, 0 pins above 90% of a
  limit. Neither the
  GDS antenna check nor sign-off has run on that database.

What it leaves
--------------

- A CI dry run of 3a50105 on a clean clone with an empty home folder
  exited 0 in 12 min 37 s.
- No make signoff of 3a50105 has run, so the top of release 1.4 is not
  signed off. The fixes above have each run on one stage only.
- The top's own nets get no repair round from the GDS antenna check; only
  the own check reads them.
- The partition's setup margin at slow is 0.030 ns, and five of its pins
  stand above 90% of a slew or capacitance limit on the final database,
  against the target of 10% below each limit.
- The partition's route stage still repairs antennas with
  ``repair_antennas`` on the detailed routes.
- The GDS antenna round maps a marked gate to every input whose pin box
  overlaps the gate's Metal1 shape, so it can add a diode to a neighbour
  input as well (the SCD input above).
