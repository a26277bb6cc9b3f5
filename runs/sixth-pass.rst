Sixth layout pass, the top closed
=================================

This pass reruns the top from synthesis on the fifth pass's partition,
with three changes to the top's flow (bf72053): every top session times
the partitions' outputs at their budgets, the placement stage copies the
logic on detours of late paths, and the ECO stage balances the partitions'
clock pins on its extraction. The plan's sections on the floorplan, on the
clock tree and power, and on the partition's port budgets describe them.

It is ``make signoff`` in a checkout of bf72053's content whose build
folder was a copy of release 1.0's (record *Fifth layout pass, release
1.0*). The make found every partition stage's inputs unchanged and kept
them; the top's synthesis digest differed (its flow configuration gained
three settings) and every top stage ran again. The partition's sign-off run
ran again too, as ``make signoff`` always runs it. Every stage's input
digest matches the content of bf72053. It is not the clean-clone run that
the sign-off asks for: the partition's layout is release 1.0's, made from
the same partition files in a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Step
     - Ended
     - Result
   * - Top synthesis and floorplan (started 16:58)
     - 17:00
     - synthesis ran again on unchanged RTL
   * - Top placement, repair and detour copies
     - 17:06
     - 6 detours copied in 3 rounds (13 cells); worst placed setup
       +0.260 ns (flow, slow, ideal clocks)
   * - Top clock tree and balance
     - 17:09
     -
   * - Top global route
     - 17:13
     - no overflow
   * - Top detailed route
     - 17:48
     - 0 router markers after two antenna rounds
   * - Top repair round on the routes
     - 18:07
     -
   * - Top ECO, final database and GDS
     - 18:15
     - 0 router markers, 0 nets over the antenna ratio
   * - signoff fmu_part (4 jobs, beside the top's flow)
     - 17:49
     - SIGNOFF PASS, 30 checks, DRC in 2,918 s
   * - signoff-record fmu_top (3 jobs, beside the make run)
     - 18:31
     - setup +0.038 ns, hold +0.040 ns
   * - Own checks on a copy of the build from 18:18
     - 19:05
     - every check passes but the port budgets (own-checks of 19:05)
   * - signoff fmu_top (8 jobs)
     - 19:57
     - SIGNOFF PASS, 31 checks, DRC in 6,151 s

The top's layout took 1 h 17 min on 12 threads, synthesis included.

Detours at placement
--------------------

On the fifth pass the sign-off command's 28 failing endpoints were all list
counters of output lane 0, reached from ``ll_ready`` through lane 0's pop
gate (``_43153_``), which stood 2.6 mm west of the port beside the lane's
prefetch queue; the path then ran 2.4 mm back east to the counters. In this
pass the placement stage copied the gate and the cells after it beside the
counters and the output registers:

::

   top: detour 1: detour1__43153_, detour1__43169_ copied to (3667, 453) for 2 pins
   top: detour 2: detour2__43160_ copied to (3784, 473) for 18 pins
   top: detour 3: detour3__43153_, detour3__51852_, detour3__51853_ copied to (3788, 492) for 7 pins
   top: 3 detours copied on paths within 0.3 ns
   top: detour 4: detour4__43153_, detour4__51852_, detour4__51853_ copied to (3802, 494) for 9 pins
   top: detour 5: detour5__43160_ copied to (3780, 493) for 3 pins
   top: 2 detours copied on paths within 0.3 ns
   top: detour 6: detour6__43153_, detour6__51852_, detour6__51853_ copied to (3801, 468) for 1 pins
   top: 1 detours copied on paths within 0.3 ns

The worst placed setup was +0.001 ns after the first repair and +0.273 ns
after the copies and the second repair (ideal clocks, slow corner). On the
routed database (flow extraction, ``scan_en`` held low) the worst
``ll_ready`` path had +0.42 ns, and the sign-off command's worst setup
path is now a macro read path (below).

The same procedure was tried first on the fifth pass's placed database,
which took the worst placed setup from -0.068 to +0.066 ns. A variant that
also removed strings of single-load repair buffers stopped the following
``repair_design`` with ORD-2018 and was left out; its procedure
(``remove_buffer_strings``) stayed in ``top_detours.tcl`` of bf72053
without a caller.

Partition outputs at their budgets
----------------------------------

With the outputs' late arcs at their budgets, the path from
``u_part1/ms_valid`` into ``gen_builder[1].u_builder.ms_ready``, which the
fifth pass's flow read with +1.94 ns and whose top side missed its budget
by 0.242 ns, read +1.31 ns against the budget on this pass's routes, and
the own check gives the stream output setup's top side +0.762 ns at slow.
The fast corner's flow setup figure fell from about +1.3 to +0.3 ns,
because the budget does not shrink with the corner.

Partition clock pins in the ECO
-------------------------------

The balance session had set the four partition pins within 0.011 ns on
placement estimates in the fifth pass, but the router laid the branches
differently. On that pass's final extraction the east pins (``u_part2``,
``u_part3``) were 0.035 and 0.046 ns later than the west ones at the slow
corner, which added to the skew across both levels. Tried on the fifth
pass's final database, the trunk-buffer sizing brought the pins from
1.100 to 1.146 ns to 1.122 to 1.146 ns. In this pass's ECO it read:

::

   top: partition clock pins at 1.102, 1.126, 1.175, 1.149 ns before balancing
   top: u_part0 pin from 1.102 to 1.162 ns with clock_part0_2 as sg13g2_buf_8
   top: u_part1 pin from 1.126 to 1.156 ns with clock_part1_1 as sg13g2_buf_8
   top: u_part3 pin from 1.149 to 1.172 ns with clock_part3_1 as sg13g2_buf_8
   top: partition clock pins at 1.159, 1.156, 1.171, 1.172 ns after balancing

The pins' spread fell from 0.073 to 0.016 ns (slow, flow extraction). The
own clock check on the sign-off extraction reads a skew across both levels
of 0.697 ns (2.974 to 3.671 ns), against 0.707 ns in the fifth pass. The
latest sinks are still the ingest drop counters of ``u_part3``
(3.671 ns); the partition's own arrival spread (0.65 ns from its earliest
table pin to those counters) is now most of the skew, so the margin is
0.003 ns.

The same balancing delayed ``u_part0``'s clock by 0.06 ns, and the top's
side of the spill input hold at ``u_part0/sp_req_ready`` fell from +0.003
to -0.005 ns at the fast corner. The top's flow repairs hold at the
partition inputs against the view's own checks, which the partition meets
with room, so it did not see this. Setting the inputs' hold checks to
their budgets in the ECO was tried in a session on this pass's final
database and read that input with +0.082 ns, while the own check, on the
sign-off extraction and flat, reads -0.005 ns: the flow's fast-corner
extraction and the view's clock pin put the launch about 0.085 ns later
than flat timing does. It was not taken into the flow; the item stays in
the pending list.

Top result
----------

signoff fmu_top of 19:57 passed all 31 checks that apply (SIGNOFF PASS),
the record check reading signoff-record fmu_top of 18:31 and the levels
check reading signoff fmu_part of 17:49:

::

   PASS  slack        60 of 60 items passed, 248 s
   PASS  drc          3 of 3 items passed, 6151 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fmu_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fifth pass (signoff fmu_top of 15:57)
     - This pass (signoff fmu_top of 19:57)
   * - Setup at slow (func and mbist)
     - -0.100 ns, 28 endpoints from ``ll_ready``
     - +0.038 ns
   * - Hold
     - +0.057 ns
     - +0.040 ns (slow), +0.052 ns (fast)
   * - Clock-pin slew at typical
     - 84.7 ps
     - 88.0 ps
   * - IR drop
     - 0.287%
     - 0.193%
   * - Power (typical, workload)
     - 329.0 mW
     - 329.0 mW
   * - Cell area, placed cells
     - 745,649 um2, 42,066
     - 745,816 um2, 42,089
   * - DRC run time
     - 5,779 s
     - 6,151 s

The worst setup path at the slow corner, in func and mbist mode, runs from
the line-list buffer macro ``u_llbuf0.u_macro`` to its read capture
register ``u_llbuf0.b_rdata[0]`` (+0.038 ns); shift has +2.050 ns. Hold is
+0.040 ns at slow, +0.052 ns at fast and +0.064 ns at typical, in every
mode.

Own checks on the sign-off files
--------------------------------

The own checks ran on a copy of the build taken at 18:18, once the top's
sign-off run had written its netlist and extraction, beside that run; they
ended at 19:05 (own-checks of 19:05). The make run's own step reads the
same files after the top's sign-off run (below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Utilization
     - pass: partition 53.2%, top 52.4%
   * - Channels
     - pass: 15.36 um (3 channels)
   * - TopMetal2 spacing
     - pass
   * - Clock slew
     - pass, with nothing to measure: the SDCs set no clock-path limit
   * - Link loads
     - pass: worst 0.2332 of 0.300 pF (link 0) and 1.9732 of 2.5074 ns
       (link 0)
   * - Four-state
     - pass: 16,345 core edges, 0 unknown outputs, RTL and netlists
   * - Scan shift
     - pass: partition 4 chains of 1,425 to 1,426 flops, top 20 chains of
       1,425 to 1,509
   * - Netlist MBIST
     - pass: three runs of 10,263 cycles
   * - Idle power
     - pass: 31.997 mW idle against 321.470 mW at full load, 10.0%
   * - Flat timing
     - pass: setup +0.038 ns (func and mbist, slow), +2.093 ns (shift,
       slow); hold +0.070 ns (slow) and +0.033 ns (fast) in every mode
   * - Clock tree
     - pass: skew 0.697 ns (slow), 0.323 ns (fast); insertion 3.671 ns
       (slow), 1.662 ns (fast)
   * - Port budgets
     - open (pending): the top's side of the spill input hold at fast,
       -0.005 ns at ``u_part0/sp_req_ready``; every other group and side
       holds at slow and fast, the stream output setup's top side with
       +0.762 ns

Flat timing's summary (``build/checks/flat/summary.txt``):

::

   mode   corner  setup WNS   setup TNS failing   hold WNS    hold TNS failing endpoints  result
   func   slow       0.038       0.000       0      0.070       0.000       0     65433  PASS
   func   fast       2.201       0.000       0      0.033       0.000       0     65433  PASS
   mbist  slow       0.038       0.000       0      0.070       0.000       0     61152  PASS
   mbist  fast       2.201       0.000       0      0.033       0.000       0     61152  PASS
   shift  slow       2.093       0.000       0      0.070       0.000       0     65347  PASS
   shift  fast       5.823       0.000       0      0.033       0.000       0     65347  PASS

The make run's own step of own checks reads the same files and started
after the top's sign-off run, at 19:58, and ended at 20:54 with a failure.
Four makes run side by side there, and each weighs the layout stages'
digests. Its utilization check printed ``top final: inputs changed`` and
ran the top's final stage (the ECO) again from 19:58 to 20:12, although no
input of that stage had changed: the digest file was rewritten at 19:58:03
with the same content as before. Its channels and TopMetal2 checks failed
before they measured anything, with ``mv: cannot stat
'build/fmu_top/abstract.digest.new'`` and the same for ``final.digest.new``:
one make had moved or removed the ``.new`` file that another was about to
move. The makes thus raced on the shared ``.new`` file. The ECO's rerun
wrote the same netlist and DEF, and SPEF bodies that differ only in their
date line, so the sign-off files stand. The other checks of the step gave
the results of the table above (port budgets open, the rest pass).

The digest rules of both levels now weigh each digest under a lock
(353b86b). With it, six makes of ``build/fmu_top/final.gds`` started
together on a copy of this build all left the stage alone, and
``make own-channels`` and ``make own-metal-spacing``, run again in the
run's checkout at 20:55, passed (15.36 um; no TopMetal2 pair too close).

A clean clone
-------------

A ``make signoff`` in a fresh clone of bf72053 with an empty build folder
started at 19:09 on the same thread counts. Its partition reached the final
database and GDS at 20:46, with a final netlist and DEF identical to
release 1.0's, on which this pass's partition sign-off ran; its own
partition sign-off run gave SIGNOFF PASS (signoff fmu_part of 21:32, 30
checks). Its top reached the final database and GDS at 22:00, with a final
netlist and DEF identical to this pass's and a SPEF that differs only in
its date line. Its top sign-off run and own checks had not ended when this
record was written, so the clean-clone run is not the run that the figures
above cite.

What is left
------------

- The clean-clone ``make signoff`` of bf72053 has not ended: its layout
  of both levels equals this pass's, and its top's sign-off run was still
  going (above).
- The top's side of the spill input hold budget at fast (-0.005 ns).
- The skew across both levels has 0.003 ns of margin, and the setup at
  slow 0.038 ns; the ingest drop counters' leaf buffer in the partition,
  600 um from them, is the next cause to take out of the skew.
