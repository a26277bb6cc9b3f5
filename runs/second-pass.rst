Second layout pass, on the frozen outline
=========================================

This pass built both levels on the outline fixed at RTL freeze (partition
960.00 x 1,833.30 um, die 3,927 x 2,434 um) with the spill allocator's
registered free-slot candidates and the interface registers placed under
the partitions' pins. It was made by ``make results`` in a fresh clone of
the repository with an empty build folder, on 8 threads for the layout
stages of both levels.

How the run went
----------------

The run started at 12:45 on commit 8589f42. The partition went from
synthesis to its final database in 1 hour 20 minutes (detailed routing 22
minutes to 0 markers). The top's flow then stopped in its balance session
at 14:35: the tree builder crashed with signal 11 in ``placeDummyCell``
while it placed a dummy load on the tree of the ring clock mux's clone.

::

   [INFO CTS-0017]     Max level of the clock tree: 3.
   Signal 11 received
    2# cts::TritonCTS::placeDummyCell(cts::Clock&, cts::ClockInst const*, ...

The clones' trees are now built without dummy loads (commit 4b8e1f3). Run
by hand on the crashed run's tree database, the balance session then
completed. ``make results`` was started again at 15:10 in the same clone,
pulled to 4b8e1f3. Each stage reran only where the content of its inputs
had changed: the partition's stages and the top's synthesis, floorplan,
placement and scan stitch were kept, the top's flow reran from the clock
tree on, and both sign-off runs reran, because the testbench had changed
(the refill timing). The figures below come from this second invocation
(run make-results of 4b8e1f3), except where a stage was kept from the
first.

Partition
---------

The partition kept its synthesis (36,243 cells) and took the frozen
outline: core 950.40 x 1,825.74 um in 483 rows, against the 919.68 x
1,757.70 um die that the synthesized area alone would derive.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 16

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Cells
     - Utilization (flow)
   * - Placement
     - +0.485
     - -0.717 (before the tree)
     - not run
     - 41,673
     - 47.6%
   * - Clock tree, repaired
     - +0.057
     - +0.109
     - +0.023
     - 44,444
     - 52.5%
   * - Global route
     - -0.128
     - +0.192
     - -0.029
     - 44,678
     - 52.7%
   * - Detailed route
     - -0.138
     - +0.152
     - +0.016
     - 44,678
     - 52.7%
   * - Repair round 1
     - +0.066
     - +0.176
     - +0.049
     - 44,716
     - 52.8%
   * - Repair round 2 (final)
     - -0.681 (see below)
     - +0.180
     - +0.055
     - 44,719
     - 52.8%

The stage figures are in the flow's own mode, which leaves ``scan_en``
free at the functional period so that shift paths get hold repair. The
-0.681 ns of the last round is a ``scan_en`` path to scan-enable pins, which
sign-off times only in the shift mode at 40 ns. Sign-off's func-mode setup
on the same database is +0.159 ns. The second round's repair sized the
``scan_en`` tree on a net without wire parasitics (EST-0027) and left a
size-2 buffer driving 0.28 pF. That path also entered the partition's
timing view, with 1.97 ns of setup on ``scan_en``, so the top's flow reports
read ``scan_en`` as their worst path in its own mode too.

Sign-off of the partition (run signoff fmu_part of 15:10, in the second
invocation): 28 checks pass, including DRC (0), LVS, antenna, IR drop
(0.136%), power (56.27 mW), slack in every mode and corner (setup +0.136 ns
in shift at slow, +0.159 ns in func; hold +0.044 ns at fast), clocks
(mean arrival 2.30 ns, skew 0.547 ns) and the mutants (90% and 95%). It
fails two:

::

   FAIL  electrical   25 of 28 items passed, 541 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_table1/u_macro/A_DIN[26] 0.6806 ns (at most 0.5952)
   FAIL  record       18 of 23 items passed, 0 s
           fail core_area_um2: 1.7352e+06, recorded as 1.5928e+06 (within 3.19e+04)

The data pin is driven by a hold delay cell (``sg13g2_dlygate4sd3_1``) that
placement put in the east channel at (700.3, 1,428.8) um, far from the
table's south edge. repair_design on the routed database works without
wire parasitics (EST-0027), so neither repair round saw the slew. Each
round now buffers every macro input pin over its slew limit at the pin
(commit after this run). On a copy of this run's first-round database, that
round buffered the pin and left no slew or capacitance violator, with
func-mode setup +0.16 ns and hold +0.18 ns at slow. That change is not in
this run. The record check failed because the outline moved every area
figure and the testbench added two figures; the figures of the placement,
routing, exceptions and bench checks were written to runs/signoff.csv by a
``--record`` run of those checks on the same database.

Top
---

The top synthesized to 36,095 cells with the partitions and macros as
black boxes. On the frozen die the partitions stand at y = 551.88 um with
15.36 um channels, and the spine band runs from 242.45 to 551.88 um. The
interface registers were moved under the partitions' pins after global
placement: 747 of them, 185 to 188 a partition, by 193 um on average and
1,548 um at most.

The flow's stage figures below are in its own mode, where ``scan_en`` is
free at the functional period. From the clock tree on, its worst paths are
``scan_en`` into the partitions' scan-enable pins, which the partition's
view now sets up 1.97 ns before the clock (see the partition above), so the
func-mode figures were read apart with the flow's own scripts and
``SIGNOFF_MODE=func``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - Stage
     - Setup slow, flow mode (ns)
     - Setup slow, func (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Insertion / skew slow (ns)
   * - Placement, repaired (ideal clocks)
     - -0.329
     - +0.333
     - not run
     - not run
     - not run
   * - Clock tree, repaired
     - -1.102
     - not run
     - +0.052
     - +0.050
     - 3.492 / 0.681
   * - Global route (placement parasitics)
     - -0.999
     - +0.027
     - -0.193 (flow), +0.052 (func)
     - -0.091 (flow), +0.042 (func)
     - 3.349 / 0.660
   * - Detailed route (scaled extraction)
     - -0.721
     - -1.266
     - -0.008 (flow), -0.058 (func)
     - -0.015 (flow), +0.004 (func)
     - 3.449 / 0.663

The detailed route took 45 minutes on 8 threads: the first route reached 0
markers in about 15 minutes, and two antenna rounds rerouted about 2,560
nets at the partitions' pins and the ports each. On its extraction the
func-mode setup misses by 1.27 ns on link 1's ``read_written`` register,
whose path runs through a ``sg13g2_nand3_1`` driving 67 fF and a
``sg13g2_o21ai_1`` driving 124 fF in 1.90 ns:

::

     2    0.067    0.925    0.795    6.561 v _46631_/Y (sg13g2_nand3_1)
     2    0.124    1.881    1.901    8.462 ^ _59187_/Y (sg13g2_o21ai_1)
   ...
                                    -1.266   slack (VIOLATED)

The route stage's report also shows slew misses on the D pins of link 0's
response registers (3.94 ns against 2.51 ns) and on the macros' BIST
enables (2.68 ns against 1.00 ns). Placement parasitics had shown neither: the moved
registers pulled long nets behind small gates that the placer had sized
for the registers' old places. Moving the registers before global
placement and holding them there lets the placer place their logic around
them. Judged at placement on the same floorplan, that cut the total net
bounding length from 2.414 to 2.352 Mum and the nets over 1,000 um from
296 to 274 (commit after this run, not in the recorded run).

The final stage's first session (``top_final.tcl``) repaired on the scaled
extraction of the routes. It started from 99 slew and capacitance misses
and inserted 81 buffers, 33 and 3 hold buffers and resized 54 cells (511
cells new, moved or resized), then rerouted about 2,500 nets at the
partitions' pins three times for antenna repair, ending with 0 router
markers and one net over the antenna ratio. Read in func mode on its own
extraction, the repaired top meets setup by +0.054 ns at slow (link 1's
``read_written`` again the worst) and hold by +0.055 and +0.027 ns at slow
and fast, with no slew or capacitance violator. Its insertion delay and
skew in the flow's report are 3.488 and 0.671 ns at slow.

The ECO session (``top_eco.tcl``) then stopped, and with it the run:

::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -0.587 |  -13.9 |  -42.4 |  128 | u_part3/scan_en
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout16604/X' and net 'net16604' at grid (716400, 435600): found route to 1 pins, expected 5
   Error: top_eco.tcl, 85 RSZ-0074

Its setup repair ran in the flow's mode, where the 128 failing endpoints
were ``scan_en`` paths into the partitions, and the repair stopped on a net
whose global route the incremental router did not hold. The ECO now
repairs setup with ``scan_en`` held low and reports such a stop and goes
on (commit after this run). By then the partition's sign-off run had
failed, and make would not have started the top's sign-off run, because
it depended on the partition's run passing; make now lets the rest run and
fails at the end.

The changed ECO was run by hand on the same repaired database (6 threads).
Its setup repair, with ``scan_en`` held low, found 1 endpoint instead of
128 and did not stop, 20 cells changed, and after one antenna round it
ended with 0 router markers and 0 nets over the antenna ratio, hold +0.055
and +0.051 ns at slow and fast on its extraction. That database was not
given to sign-off.

The top therefore has no final database from make in this pass. To read
the top at sign-off, its repaired database was streamed by hand with the
stage's own command (``top_stream.py`` on ``repaired.def`` with the
partition's final GDS) and given to ``signoff run`` with
``-D layout=`` pointing at it. That run is a reading of the layout, not the
make run's result.

Placement before global placement, judged at the route
------------------------------------------------------

The interface registers placed before global placement (the change above)
were taken through the top's flow to its route on 6 threads from the same
floorplan, by hand with the stages' commands. Read in func mode on each
route's own extraction without corner scaling:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Route of
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Report lines over a limit
   * - registers moved after global placement (this pass)
     - -0.721 (links 0, 1, 3)
     - -0.008 / -0.015
     - 80
   * - registers placed before global placement
     - -0.949 (``u_spill0.din``, 3 endpoints)
     - -0.098 / -0.022
     - 47

The link paths left the worst list. The new worst path ends in one
``sg13g2_buf_1`` that placement repair put on a 431 fF net (1.88 ns), which
the final stage's repair bars and resizes. The change halves the lines over
a limit but does not improve the worst slack before the final repair, so
it is kept as a better start for the repair, not as a proven fix.

Sign-off reading of the repaired top
------------------------------------

The reading (``signoff run signoff/fmu_top.toml -D layout=`` on the
repaired database, 8 jobs, started 17:57, run signoff fmu_top of 17:57)
gave:

::

   PASS  slack        60 of 60 items passed, 214 s
   FAIL  antenna      0 of 1 items passed, 107 s
           fail nets: 1 nets break an antenna rule: net16001 on Metal3 at _35474_/A1 (ratio 227.95, at most 200.00)
   FAIL  electrical   16 of 28 items passed, 209 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place16004/X 300.1 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_1_0_0_clock_face1_net/X 16 (at most 8), clkbuf_1_0_0_clock_face3_net/X 16 (at most 8)

Its verdict, after 85 minutes (DRC 5,112 s):

::

   PASS  drc          3 of 3 items passed, 5112 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       16 of 23 items passed, 0 s
   SIGNOFF FAIL fmu_top (not signed off): 27 passed; failed: antenna, electrical, levels, record; not applicable: frozen, rebuilt, faults

Setup slack is +0.054 ns and hold +0.027 ns, IR drop 0.189%, power 312.4
mW, insertion 3.32 ns and skew 0.549 ns over the top's own registers. The
record fails because the outline, the allocator and the testbench moved
its figures; the top's figures were not renewed in this pass. It passed
lock, design, size, placement, bench, structure, grid, equiv,
crossings, coverage, parasitics, corners, clocks, exceptions, constrained,
sdc, macros, routing, gatesim (24 items), power, IR, RTL, LVS (12 items),
mutants, DRC and goals. The levels check cannot pass while the partition's run is
FAIL. The four fanout misses are first-level buffers of the face trees of
partitions 1 and 3, each driving 16 buffers; the balance session now
splits such buffers (commit after this run), and on the run's tree
database it split exactly these four. The ECO, which did not run in the
make run, buffers heavy loads and repairs antennas, and its hand run above
ended with 0 nets over the antenna ratio.

Own checks on the same files (the make targets, run by hand in the run's
clone):

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Verdict
   * - own-link-loads
     - worst load 0.216 pF of 0.300 pF (link 3, ``sp_rsp_slot[0]``), worst
       slew 1.44 ns of 2.51 ns (link 3); the link-3 load of the first pass
       (328.5 fF) is gone
     - PASS, all 8 items
   * - own-clock-tree
     - insertion 3.691 ns and skew 0.703 ns at slow, 1.717 ns and 0.355 ns
       at fast, from the core_clk pin to every flop and macro of both
       levels
     - FAIL, skew at slow over 0.7 ns by 3 ps
   * - flat-timing
     - func and mbist: setup +0.054 ns and hold +0.033 ns at slow, +2.455
       and +0.027 ns at fast. shift: setup +1.574 ns, hold -0.057 ns at
       slow on 9 endpoints, all from ``ring_in_data`` and ``ring_in_frame``
       to the ring's input registers; +0.027 ns at fast
     - FAIL, shift hold at slow

The top's own sign-off reading met the same shift-mode port paths, so the
flat session and the top's view-based session differ on them. The cause
has not been found; the port budgets count from the mean clock arrival at
the registers, which the flat session takes over both levels.
