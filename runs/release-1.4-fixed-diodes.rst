Release 1.4 with fixed macro diodes
===================================

The first run with the macro input diodes (record *Release 1.4 with the
macro input diodes, first run*) failed the partition's antenna and
electrical checks, and the top's placement diverged. Its fixes of 4b1b29d
were tried in part only: the tables' diodes did not fit beside their pins
once the cells were placed, and the top's placement stage stopped on
``ORD-2018``. This record is of the changes that mend both, of the
partition runs that tried them stage by stage, of a top trial on the
earlier partition views, and of the ``make signoff`` of 83f2eb1.

The changes
-----------

- 6fb0282: every input of a memory macro gets a diode fixed in the
  floorplan, before any cell is placed, in the two rows beyond the
  macro's 10 um halo on the pins' edge (``macro_fixed_diodes`` in
  ``flow/scripts/macro_diodes.tcl``): 616 at the partition's two tables,
  1,180 at the top's four macros. After each repair,
  ``macro_diodes::reconnect`` joins each diode to the net that now reaches
  its pin; on routed databases both the old and the new net are routed
  again. The extra diodes of 4b1b29d after legalizing are no longer
  needed: no stage added one.
- 6fb0282: the top's placement stage takes out the buffers that its detour
  copies leave without loads only after its last repair. Destroyed at once
  (``odb::dbInst_destroy``), they stopped the next ``repair_design`` with
  ``ORD-2018``; ``delete_instance`` gave the same, and ``remove_buffers``
  gave ``EST-0104``. Each of the three was tried on the placement of the
  earlier trial (``3_place.odb`` with -max_phi_coef 1.0); with the change
  the stage finished and took out 3 buffers.
- 83f2eb1: the partition's final stage repairs antennas as an ECO of its
  own: a diode beside each gate pin that ``check_antennas`` reports, the
  nets of the diodes and of any cell that legalizing moves unrouted, and
  the router joining them again. In the first attempt of the final stage,
  ``repair_antennas`` on the detailed routes (three iterations with
  jumpers) stopped the router's connectivity check with ``DRT-0206`` after
  24 nets were repaired, and a second attempt with one iteration and
  diodes only stopped the same way. The route stage still repairs with
  ``repair_antennas`` (8 nets there, which it routed without fault).
- 83f2eb1 also empties ``signoff/pending``.

Partition runs
--------------

The partition ran stage by stage with ``make part-final`` in the
project's own checkout, on the pinned thread counts (8, and 4 for the
floorplan and placement), from a build folder that held only the
synthesis of the make of eaf66bd (same RTL and configuration, so the same
content). Each stage reran only because its inputs' content had changed.

- part-floorplan of 03:10, part-place of 03:12: 616 fixed diodes;
  setup +0.250 ns at placement.
- part-groute of 03:19: 404 of the 616 diodes joined again to their pins'
  nets, none added, no overflow, 2,952,676 um of global routes; setup
  -0.140 ns at slow (a bucket-to-ingest path behind a chain of size-1
  buffers), hold -0.042 ns.
- part-route of 03:54: 0 router markers, 0 nets over the antenna ratio
  after one repair round on 8 nets; setup -1.156 ns on the route stage's
  extraction (a ``sg13g2_nor2b_1`` driving the east channel's buffer, 2.3
  ns of slew), hold +0.002 ns.
- The final stage of 6fb0282 stopped at 04:43 and the one with one
  iteration and diodes only at 05:05, both with ``DRT-0206`` (above).
- part-final of 06:57, with 83f2eb1's final stage: first round 38 diodes
  joined again, none added, antenna rounds 24, 4, 1 and 0 nets; second
  round 4 joined, none added, antenna rounds 5 and 0; 0 router markers,
  0 nets over the antenna ratio, 0 table inputs without a diode within
  60 um; setup +0.030 ns and hold +0.104 ns on the stage's own
  extraction; 5 pins above 90% of a slew or capacitance limit, worst
  ``u_table1/u_macro/A_BIST_DIN[10]`` at 96.1% of its slew limit.

Top trial on the earlier partition views
----------------------------------------

While the partition ran, the top ran in a separate checkout of the same
working tree on the partition views of the make of eaf66bd, on 6 threads
(4 for the stage after routing), to find faults in its own stages early.
Its figures are not the release's.

- Placement: the divergence guard of the global placer reverted once, to
  a snapshot at an overflow of 0.184 (wire length 2.28 m); after the
  repair setup stood at +0.002 ns, 0 detours copied. A first attempt of
  the repair stage stopped with a Tcl parse error because its scripts were
  copied into the checkout while the stage read them; the rerun passed.
- Tree and global route: no overflow, 3,846,254 um; 872 macro diodes
  joined again, none added; hold +0.161 ns (slow) and +0.056 ns (fast)
  after the repair.
- Route: 0 router markers, 2 nets over the antenna ratio after two repair
  rounds.
- The repair on the routes was stopped at 07:01, during its antenna
  round, when the make below started.

The make signoff of 83f2eb1
---------------------------

A fresh clone of 83f2eb1 whose build folder held a copy of the partition's
stage databases above (synthesis to ``final.gds``), whose inputs have the
same content at 83f2eb1, so that ``make part-final`` in the clone found
nothing to do. The make started at 2026-12-30 07:01:17, on the pinned
thread counts. A record run of the clone (``signoff run signoff/fmu_part.toml
--record --only size,placement,routing,power,slack,constrained,exceptions``,
07:01 to 07:20) wrote the partition's rows of ``runs/signoff.csv`` before
the sign-off run reached its record check, as in the earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Partition (reused)
     - 06:57
   * - Top synthesized, placed, tree built, globally routed
     - 07:04, 07:11, 07:14, 07:18
   * - Top routed
     - 07:44
   * - signoff fmu_part
     - 07:47

Verdicts
--------

- signoff fmu_part of 2026-12-30 07:47 (signoff 1.6d): SIGNOFF PASS, 30
  checks passed; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not
  applicable. Setup +0.030 ns in func and mbist at slow
  (``u_table1/u_macro/A_DOUT[17]`` to ``u_table1/a_rdata[17]``), +0.177 ns
  in shift; hold +0.104 ns at fast, +0.237 ns at slow; every electrical
  item passes, worst slew ``u_table1/u_macro/A_BIST_DIN[10]`` 0.5723 of
  0.5952 ns at slow (96.1%), worst capacitance 47.49 of 64 fF; 0 nets over
  the antenna ratio; DRC and LVS clean; IR drop 0.122%; power 60.82 mW;
  port skew 0.220 ns, clock-pin slew 79.5 ps; 33,088 cells with buffers
  and ties aside; testbench figures as in release 1.4's first run (mbist
  10,277 cycles, output rate 2.0, the hot-bucket measurements 2.0000).

The top's stages after routing, its sign-off run and the own checks had
not ended when this record was written; the list of runs gives what each
reached.

The GDS antenna check by hand
-----------------------------

``scripts/gds_antenna.sh`` on the partition's GDS of this make, on 2
threads beside the top's flow (07:47 to 08:02, the deck 864 s): FAIL, 8
markers on 2 gates. Both gates are the two poly fingers of one input of
``u_table0/a_din[15]`` (a scan flop in the band between the tables, at
269.93, 1550.52), at a cumulative ratio of 200.7 of 200 from Metal1 to
Metal4 (171.8 up to Metal3), with no diode joined below Metal4. The
partition's antenna check passes the net, since it counts the net's
driver on every layer. On the partition GDS of the make of eaf66bd the
same check had found 30 markers on 7 gates, worst 212.6.

What it leaves
--------------

- The partition's setup margin at slow is 0.030 ns, against 0.327 ns in
  release 1.3; the worst path is the table's read data into its register.
- Five pins of the partition stand above 90% of a slew or capacitance
  limit on the final database, against the target of 10% below each
  limit.
- The route stage still repairs antennas with ``repair_antennas`` on the
  detailed routes, the use that stopped the final stage twice.
- One register input of the partition stands at 200.7 of 200 in the GDS
  antenna check, and neither level's flow measures that ratio: both
  repair on OpenROAD's model, which counts a net's driver on every layer.
