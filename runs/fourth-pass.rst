Fourth layout pass, the release run
===================================

This pass is the ``make signoff`` from a fresh clone that the release
cites. It carries the third pass's fixes (clock-pin buffering in the
partition's repair rounds, the split spine hub at the top), a new split of
the partition port budgets, the top's balance to the partition's mean
register latency, and a fix to the partition's clock tree that its first
attempt called for. It ran in a fresh clone with an empty build folder, on
8 threads for the partition's layout stages and 12 for the top's. A stage
reran only if the content of its inputs had changed.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Start
     - Commit
     - What happened
   * - 02:02
     - 8b8a0f3
     - Clean clone, empty build folder. Stopped by hand in synthesis to
       take the new port-budget split (1e55bf9), which changes the
       partition's SDC and so its placement.
   * - 02:05
     - 1e55bf9
     - Restarted at placement (synthesis and the floorplan kept, since
       their inputs had not changed). Pulled 4c7a428 (the top's balance
       target) and b9f4fdc (own checks four at a time) before any stage
       that reads them. The partition reached its final database with
       3.39 ns of slow insertion and 1.28 ns of arrival spread; stopped by
       hand at 03:21, while the partition's sign-off run and the top's
       views were running.
   * - 03:22
     - f302831
     - Restarted at the partition's clock tree with the gate fix below.

The layout stages that ran before the clock tree (synthesis, floorplan,
placement and scan stitching) read the same inputs at 1e55bf9 as at
f302831, so their results stand for f302831. Later commits change only
documents, records and the partition's recorded figures.

Partition port budgets
----------------------

Read flat on the third pass's layout, the top's side of the fail inputs
took 1.03 ns against the 0.4 ns that the budget left it, because the
top's hold repair puts about 0.6 ns of delay cells after each fail port
buffer. The scan pins' wire across the spine took 1.27 to 1.34 ns against
1.0 ns. The partition's side of both kept more than 1 ns.

::

   fail    in     140    140 setup   3.700    4.328   -0.628      1.051
   fail    in     140    140 hold    0.000   -0.015   -0.015      0.035
   test    in      36     16 setup   4.333      4.6   -0.267      2.060
   test    out     16     16 setup   4.333    4.677   -0.344      1.176

Commit 1e55bf9 gives the fail inputs 4.5 ns with a minimum of -0.1 ns,
keeps ``in_ready`` at 3.7 ns and gives the south pins 4.933 ns. The same
check on the third pass's files with the new split passed every top side
and missed only the partition's hold side of the fail inputs (-0.065 ns),
which that partition had not been repaired for. The specification's
section on the partition's port budgets gives the derivation.

Partition clock tree
--------------------

The first attempt reached the partition's final database with the clock
arrivals spread over 1.28 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (slow corner)
     - Third pass
     - First attempt
     - Trial of f302831
     - This pass
   * - Tree: insertion, spread
     - 2.539, 0.300 ns
     - 2.651, 0.375 ns
     - 2.641, 0.453 ns
     - 2.641, 0.453 ns
   * - Global route
     - 2.604, 0.477 ns
     - 3.078, 0.913 ns
     - 2.624, 0.542 ns
     - 2.624, 0.542 ns
   * - Detailed route
     - 2.613, 0.532 ns
     - 3.375, 1.267 ns
     - not run
     - 2.696, 0.607 ns
   * - Final
     - 2.616, 0.532 ns
     - 3.393, 1.283 ns
     - not run
     - 2.696, 0.580 ns

Its latest sinks were the lower table's port registers and collar
(``u_table1/b_din[31]`` at 3.393 ns, 151 sinks over 2.8 ns). Their gate
had been placed among them below the table, at (332.6, 1277.6) um, but the
tree builder moved it to (364.0, 1432.6) um, over ``u_table1`` (y 1,310.0
to 1,529.8 um), and legalizing put it at (367.7, 1546.0) um in the band
above. Its input and output nets then both crossed the table through the
east channel (``channel_buffer_164`` and ``channel_buffer_40`` at x =
710.4 um).

Three ways of holding the gates were tried on that run's placed database.
Holding every gate firm through the tree raised the mean arrival by
0.27 ns. Holding them firm only while the buffers were legalized left the
gate over the table. Returning every gate to its place from before the
tree put the ingest gate 400 um from its tree, and its registers arrived
at 3.17 ns. Commit f302831 returns only a gate that the builder left over
a macro or on another side of the lower table, and holds it firm while
the buffers are legalized. Only the lower table's gate moved back.

Top balance
-----------

The partition's views now carry the mean clock latency of its registers,
and the top's taps aim at the partition pin's arrival plus that mean, in
place of the midpoint of the Liberty's least and greatest insertion delay
(4c7a428). On the third pass's tree database the target moved from 3.188
to 3.107 ns. In this pass the views gave 1.677 to 2.353 ns with a mean of
1.976 ns, and the balance ended on a target of 3.150 ns. The spine hub's
16 loads went to two twins (94493ba), and the top's sign-off run passes
its electrical check, fanout included.

The top's registers still arrive later on the routes than the balance
estimated, by 0.09 ns on average and by up to 0.23 ns on the macros' long
buffer chains (third pass's databases, placement parasitics against the
final extraction). The partition pins arrive 0.05 ns earlier.

Partition result
----------------

signoff fmu_part of 05:34 passed all 30 checks that apply (SIGNOFF PASS),
with the record check reading the figures that signoff --record wrote on
the same build (signoff-record fmu_part of 05:01).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third pass (signoff fmu_part of 23:39)
     - This pass (signoff fmu_part of 05:34)
   * - Setup, worst mode at slow
     - +0.178 ns (shift)
     - +0.284 ns (shift), +0.350 ns in func
   * - Hold, fast
     - +0.043 ns
     - +0.050 ns
   * - Clock-pin slew at typical
     - 207.2 ps (FAIL)
     - 93.9 ps
   * - Register clock skew
     - 0.532 ns
     - 0.580 ns
   * - IR drop
     - 0.150%
     - 0.139%
   * - Power (typical)
     - 60.24 mW
     - 59.68 mW
   * - Cell area
     - 747,114 um2
     - 746,381 um2

The final stage's repair rounds put 6 buffers beside 9 register clock pins
that read over 0.15 ns at the slow corner (66caec8), and the clocks check
passes.

Top result
----------

The top's layout stages ran from 04:45 to 06:34 on 12 threads. The final
stage's ECO put 17 buffers after heavy drivers, and the final database has
0 router markers and 0 nets over the antenna ratio.

::

   FAIL  slack        58 of 60 items passed, 255 s
           fail setup/func/slow_1p08V_125C: -0.15289 ns (at least 0),
           gen_bank[1].u_bank.last_winner[0]$_DFFE_PN0P_/Q to u_spill1.din[44]$_DFF_P_/D;
           2 of 13177 endpoints miss, by 0.1949 ns in all

The path ends in a nand2_2 that drives 0.385 pF of wire to the spill
macro's input register:

::

   1   29.1364    0.4747    0.4030    8.6207 ^ _36837_/Y (sg13g2_a22oi_1)
   1  384.8420    1.8877    1.5178   10.1385 v _36839_/Y (sg13g2_nand2_2)
                  1.9674    0.3198   10.4582 v u_spill1.din[44]$_DFF_P_/D (sg13g2_sdfrbpq_1)

It read -0.108 ns on the repair round's extraction before the ECO, and the
ECO's setup repair left it because its own estimate then read it as met.
The ECO stage now takes the drivers whose output slew is over 1.0 ns on
functional paths within 0.05 ns of missing from the routed extraction,
before its repair, and buffers their far loads (99f3349, 783882c). On the
repaired database the rule picks ``_36839_/Y`` and ``_36847_/Y``.

signoff fmu_top of 08:33 passed the other 30 checks: electrical (28 of
28, the spine hub's fanout included), clocks, corners, constrained,
exceptions, SDC, macros, gatesim, routing, power (328.9 mW), IR (0.181%),
RTL equivalence, LVS (12 of 12), mutants, DRC (3 of 3, 7,107 s on a loaded
machine), levels and record. Its verdict is SIGNOFF FAIL on slack alone.
signoff --record on the same build (signoff-record fmu_top of 06:51)
renewed the top's figures in ``runs/signoff.csv``.

ECO stage rerun
---------------

The ECO stage of 783882c ran on the same repaired database in a copy of the
run's build. The repair round on the routes was not rerun: it had been
rerun once at 99f3349 and its netlist was equal to the pass's, so its
new digest was written and the database kept. The ECO put 17 buffers
after heavy drivers and 2 after the slow drivers ``_36839_/Y`` and
``_36847_/Y``, and the final database again had 0 router markers and 0
nets over the antenna ratio.

::

   OPEN  slack        58 of 60 items passed, 483 s
           fail setup/func/slow_1p08V_125C: -0.000562 ns (at least 0),
           gen_link[0].u_link.pending[1]$_DFFE_PN0P_/Q to gen_link[0].u_link.read_written$_DFFE_PN0P_/D;
           1 of 13177 endpoints miss, by 0.000562 ns in all

``u_spill1.din[44]`` meets. Every other check of that sign-off run passed
(electrical, clocks, LVS, IR, gatesim, power, mutants and the rest); its
DRC had not ended when this record was written.

Own checks on the flow files
----------------------------

The flat checks ran on the top's final netlist and its flow extraction,
with the partition's netlist and sign-off parasitics in each instance
(flow-files checks of 06:45).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Slow
     - Fast
   * - Flat setup, func and mbist
     - -0.153 ns (2 endpoints, the path above)
     - +2.095 ns
   * - Flat setup, shift
     - +1.238 ns
     - +5.706 ns
   * - Flat hold, every mode
     - +0.087 ns
     - +0.027 ns
   * - Clock insertion, skew
     - 3.686 ns, 0.763 ns (FAIL)
     - 1.688 ns, 0.367 ns
   * - Spill-link loads
     - worst 0.2092 pF and 1.7232 ns (pass)
     - not judged
   * - Port budgets, func
     - every side holds
     - the top's side of the spill input hold -0.001 ns (FAIL)

The skew spans the partitions' own registers and macros. The tables are
clocked early on purpose (``u_part1/u_table1/u_macro`` at 2.923 ns), and
the latest sinks are the 24 port registers of the lower table that stand
in the band above it (``u_part2/u_table1/b_din[29]`` at 3.686 ns). Their
gate is the lower table's twin in the band, and its clock comes from below
the table through ``channel_buffer_165`` in the east channel, a detour
that global route adds after the tree is built. Within one partition this
span is 0.709 ns. The top's registers lie within it (3.144 to 3.488 ns,
macros 3.253 to 3.522 ns), where the third pass had them at its late end.

The fail inputs and the scan pins now hold on both sides, with 0.818 ns
and 0.590 ns on the top's side at slow.

Not run or not ended
--------------------

The own checks on the sign-off files ran on a copy of the run's build,
beside the make run's own (own-checks of 09:01). Utilization (partition
53.2%, top 52.5%), channels (15.36 um), TopMetal2 spacing, clock slew
(the SDCs set no clock-path limit, so there was nothing to measure),
link loads, four-state (0 unknown outputs in 16,345 core edges), scan
shift through all 20 chains and the netlist MBIST (three runs of 10,263
cycles, the one-macro fault read as ``u_part2.u_table1`` alone) passed.
Clock tree, flat timing and port budgets failed as on the flow files
above, with the same figures. Idle power on the final netlists with
parasitics ended at 09:41: 31.551 mW idle against 321.367 mW at full load,
9.8% against 15%.
