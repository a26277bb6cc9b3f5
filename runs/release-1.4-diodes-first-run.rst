Release 1.4 with the macro input diodes, first run
==================================================

The top's GDS of commit 9ac6a75, read with the metal and gates inside the
partitions and the SRAM macros, breaks the kit's antenna rule on one net:
``u_spill1.u_macro/A_BIST_ADDR[5]`` (net18111) at a Metal3 ratio of 236
against 200. The sign-off antenna check reads each macro through its
abstract and does not see the macro's own wire to its gate, which takes up
to 41% of the Metal3 limit on this kit's SRAMs. This record is of the
changes made for it, of the first ``make signoff`` that lays them out, and
of the faults that run found. No release is signed off by it.

The changes
-----------

- 2345f83, eaf66bd: ``flow/scripts/macro_diodes.tcl`` puts a
  ``sg13g2_antennanp`` outside the 10 um halo across from each input of a
  memory macro, at both levels' global route stage, and a second pass
  after legalizing adds one where no diode stands within 60 um. Each
  partition input gets a diode beside every cell that it drives, not only
  the first. The last stage of each level prints any macro input without a
  diode within 60 um. On the partition's placed database of the first
  start, the first version put 507 diodes at the tables' 616 inputs and
  legalizing left 5 pins with none within 60 um, where the pins of one net
  lie far apart along the edge; eaf66bd gives each pin its own diode
  unless one stands within 20 um (559 diodes, none left after the second
  pass).
- 55ffa7a: the own check ``gds_antenna`` (``scripts/gds_antenna.sh``)
  runs a copy of the kit's antenna deck, made at run time, in which a
  diode or driver counts for a layer only where that layer or one below
  joins it to the gate. Its self-test in ``make own-selftest`` fails a gate
  under a 20 x 20 um Metal3 plate (ratio 6,165 on Metal3), passes the same
  gate with a diode on Metal1, and fails it with a diode that only Metal4
  joins, on which the kit's own deck reports no marker.
- 24e140a emptied ``signoff/pending`` for this run, and 4c41f0a adds the
  specification's section *Antenna diodes*.

The run
-------

A first start at 2345f83 in a fresh clone (21:14) was stopped at 21:23,
during the partition's global route, for the reach change of eaf66bd. The
run of this record is a fresh clone of eaf66bd with an empty build folder:
``make signoff`` started at 2026-12-29 21:23:53 and ended at 23:55:12
(2 h 31 min 19 s) with exit 2. The clone was pulled to 55ffa7a at about
21:35; the layout stages do not read the files that it changed, and the
own checks, which do, never ran. The thread counts are pinned as in
release 1.3.

The machine is not the one of the earlier releases, and the build folders
of the earlier runs were not on it. The make signoff that the previous
record's session started at 0bf1548 did not end on that machine, and no
result of it is kept.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Finished
   * - Partition global route (135 input diodes, 559 table diodes and 80 more after legalizing; 72 diodes of the antenna repair)
     - 21:38
   * - Partition routed; GDS (the route and final stages each left 1 net over the antenna ratio)
     - 22:12; 22:54
   * - Top synthesized, floorplan, placed
     - 22:57, 22:58, 23:03
   * - Top placement repair: setup -12.578 ns (limit -0.42 ns), 68,637 cells of its own, 33,489 of them buffers, inverters and delay cells
     - 23:13
   * - signoff fmu_part: SIGNOFF FAIL, 28 checks passed, antenna and electrical failed
     - 23:31
   * - Top tree stage: the legalization after its repair failed on 751 cells (DPL-0036) and the make stopped
     - 23:55

The partition's sign-off misses, now rows of ``signoff/pending``:

- ``antenna``: ``test_mode_buffered`` on Metal3 at
  ``u_gate_ingest/u_cell_twin/SCE``, ratio 211.72 of 200, which the route
  stage's one repair round left.
- ``electrical``: 10 of 28 items pass. At slow 23 pins over the slew limit
  (worst ``_337_/B`` 3.7 ns of 2.507, on the read-data net that
  ``u_table1/b_rdata[12]`` drives through the east channel) and 2 over the
  capacitance limit (that flop's output 563.9 fF of 300); at typical and
  fast the worst slew is ``u_table1/u_macro/B_ADDR[1]``, 0.826 ns of 0.476
  and 0.473 ns of 0.38, driven by a hold delay cell whose net now reaches
  two diodes, one 100 um below the table. Legalizing the table diodes moved
  the cells beside the tables' pins, and no repair followed the diodes.
- The other 28 checks pass, DRC, LVS and ``slack`` (setup +0.150 ns, hold
  +0.100 ns) among them. ``record`` passed against the clone's
  ``runs/signoff.csv``, into which a record run of the clone
  (``signoff run --record --only
  size,placement,routing,power,slack,constrained,exceptions``, 22:55 to
  23:13) had written this partition's figures (wire length 2.1944 m). They
  are not kept on main, since the layout does not sign off.

``scripts/gds_antenna.sh`` by hand on this partition GDS (2026-12-30
00:54, 860 s on 2 threads): 30 markers on 7 gates, worst ratio 212.6 of
200 on Metal3, at the gate at (583.75, 1573.08). No top GDS was written,
so the check of the whole layout did not run.

The top's placement
-------------------

The placement log shows the cause of the top's misses: the global placer
diverged. The half-perimeter wire length stood near 2.4 m up to step 370
(overflow 0.22) and then rose to 9.5 m at step 410 and 29.5 m at the end,
with the overflow climbing back from 0.22 to 0.39. A link's write queue
(576 flops) ended spread over the whole 3.9 mm spine, and 10,254 nets
span more than 1 mm. The timing-driven iterations kept 25,234 buffers
(+61% of the cell area), and the placement repair ended at -12.578 ns.

Trials on the same floorplan with the same partition views, each a
placement stage run by hand on 4 or 6 threads:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Global placement
     - Wire length at the end
     - Worst slack before repair
     - Divergence check
   * - ``-timing_driven`` (the run)
     - 29.5 m
     - -21.44 ns
     - not caught
   * - ``-timing_driven -keep_resize_below_overflow 0``
     - 28.9 m
     - -92.72 ns (no buffers kept)
     - not caught
   * - no timing weights
     - 30.0 m
     - -115.77 ns
     - not caught
   * - ``-timing_driven -timing_driven_net_weight_max 1.3``
     - 2.50 m (step 379)
     - -2.16 ns
     - caught at step 380, back to step 379
   * - ``-timing_driven -overflow 0.2``
     - 22.6 m
     - -46.91 ns
     - not caught
   * - ``-timing_driven -max_phi_coef 1.0``
     - 2.28 m (2,043 steps, overflow 0.10)
     - -2.86 ns
     - no divergence
   * - ``-timing_driven``, views written from the partition's clock-tree database
     - 2.46 m
     - +0.36 ns
     - caught, back to its best step

The divergence does not come from the timing weights, and whether the
placer's own check catches it depends on the views. Views written from
the partition's clock-tree database, before the table diodes and routing,
differ from the routed partition's only in timing values (up to 0.8 ns on
an arc), pin capacitance, the Liberty area, the mean register latency
(2.313 against 2.095 ns at slow) and the abstract's obstruction edge
(x = 2.255 against 4.8 um). Commit 4b1b29d sets ``-max_phi_coef 1.0``,
which slows the growth of the density penalty. On that placement the first
repair round of the placement stage reached +0.064 ns of setup, and the
stage then stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or
modITerm`` in ``repair_design`` after the detour copy of
``detour1__51465_`` and ``detour1__51466_``. That fault is not mended, so
no top placement of this flow has passed its stage.

Changes after the run
---------------------

Commit 4b1b29d carries, besides the placer setting:

- a design repair at the partition's global route stage once the table
  diodes are legalized, with a third diode pass for nets that it splits
  (97 diodes in the trial below);
- up to three antenna repair rounds on the routes, each followed by a
  detailed route and a check;
- table diodes again after the final stage's repair, which in a trial left
  211 table inputs without a diode within 60 um.

A trial of the partition from its global route stage with the first two
(00:46 onwards, build ``/var/cache/fmu-exp18``) routed with 0 nets over the
antenna ratio after two rounds (12 nets, then 1), and the routed database's
own report still showed ``u_table1/u_macro/A_BIST_EN`` at 123.8% of its
slew limit. Its final stage was restarted at 01:59 with the third change.
Its first repair round (``repaired.log``) placed 146 diodes at table
inputs after its repair and routed with 0 nets over the antenna ratio
after two rounds (32 nets, then 1), but still left 186 table inputs
without a diode within 60 um, ``u_table1/u_macro/B_DIN[5]`` at 168.6% of
its slew limit and 33 pins above 90% of a slew or capacitance limit;
setup +0.060 ns and hold +0.093 ns at fast on the flow's extraction. The
rows beside the tables' pins cannot take a diode for each of about 700
inputs next to the cells that drive them: legalizing pushes diodes beyond
60 um and lengthens the table input nets. Diodes placed before global
placement, fixed beside the pins, would let the placer work round them;
that is not written. Sign-off was not run on the trial.

What this run leaves open
-------------------------

- Neither level signs off with the diodes. The partition misses antenna
  and electrical items, the top did not reach its GDS, and the GDS antenna
  check of the whole layout did not run.
- The top's placement stage stops on ``ORD-2018`` after a detour copy.
- The table diodes do not fit beside the tables' pins once the cells are
  placed (186 inputs without a diode within 60 um and table input slews
  up to 168.6% of the limit in the trial).
- The GDS antenna check takes 860 s on 2 threads for the partition alone.
