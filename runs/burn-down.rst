Layout misses by class
======================

Both levels of the unit have been laid out twice. The first pass ran on the
trial outline. The partition took four rounds on one placement (part-final
of 02:46 to part-final of 05:07), the top was built from top-final of 04:27,
and both were then repaired on their routes (part-final of 09:02, top-final
of 09:32 and top ECO of 10:15). The records *Partition layout, first pass*,
*Top layout, first pass* and *Repair rounds on the routes* describe it. The
second pass is one ``make results`` from a clean clone on the frozen
outline, recorded as make-results of 8589f42 for the partition and
make-results of 4b8e1f3 for the top (record *Second layout pass, on the
frozen outline*). Its top has no final database from make, because the ECO
session stopped, so the top's sign-off figures of that pass come from
signoff fmu_top of 17:57, a reading of the repaired database that was
streamed by hand.

Figures are the sign-off command's unless they are marked as the flow's.
Timing is read on extracted parasitics at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C), with 5% OCV and the specification's
uncertainty. The flow's own mode leaves ``scan_en`` free at the functional
period, so its setup figures can be worse than sign-off's. Flat timing
across both levels was run by hand on the files that the sign-off runs
left, as flat-timing of 10:59 and flat-timing of 18:45. The last column of
each table names the commits that landed after the second pass. No recorded
layout includes them, and the figures given for them come from hand runs on
the second pass's databases.

Setup
-----

The partition's first pass ended at -0.308 ns, because its single repair on
the routes chained size-1 buffers on the ingest queue's select net, which
had no parasitics until it was routed (excerpt
``excerpts/part-final-0507.txt``). Commit b454e9a repairs in two rounds,
each on the extraction of the one before, with size-1 buffers barred. In
the second pass a path from the same start register into the ingest queue
is still the worst in func mode and keeps +0.159 ns. The worst item over
all modes is the shift-mode reset recovery at +0.136 ns.

The second repair round of that pass read -0.681 ns in the flow's own mode.
It had sized the ``scan_en`` tree on a net without wire parasitics
(EST-0027) and left a size-2 buffer on 0.28 pF:

::

       15    0.280    0.890    0.706    8.121 ^ fanout17458/X (sg13g2_buf_2)
   ...
                                       -0.681   slack (VIOLATED)

Sign-off times ``scan_en`` only in shift mode at 40 ns, where the path
meets. The slow tree still matters at the top, because the partition's
timing view carries it as 1.97 ns of setup on ``scan_en``.

The top's first pass missed in the spill allocator's free-slot search over
256 slots, where one ``sg13g2_a221oi_1`` drove 93 fF in 1.73 ns (excerpt
``excerpts/top-signoff-1139.txt``). Commit 8b636b8 registers the lowest and
highest free slot a cycle ahead of the grant. No allocator path appears in
the timing reports of the second pass's route and final stages.

In the second pass the interface registers were moved under the partitions'
pins after global placement (commit 8589f42), and their logic stayed where
the placer had put it for their old places. The routed top missed by 1.266
ns in func mode on link 1 and by 0.721 ns in the flow's mode on link 0. The
final stage's repair then met func mode (+0.054 ns, the figure that sign-off
read), but its setup repair ran in the flow's mode and chased the
partitions' ``scan_en`` pins until it gave up:

::

   top: routed setup -1.266 ns, hold -0.058 ns
   ...
       final |       0 |      54 |        0 |      0 |    13 |    +0.0% |   -0.640 |      -20.0 |      -44.4 |    128 | u_part3/scan_en

The ECO session did the same and stopped on a net whose global route the
incremental router no longer held, which ended the make run:

::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.587 |      -13.9 |      -42.4 |    128 | u_part3/scan_en
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout16604/X' and net 'net16604' at grid (716400, 435600): found route to 1 pins, expected 5

Commit 384194e makes the ECO repair setup with ``scan_en`` held low and go
on past such a stop. Run by hand on the same repaired database, it found 1
setup endpoint instead of 128 and completed. Commit 2f72110 holds
``scan_en`` low for setup in every other repair of the top's flow. Commit
a688888 places the interface registers before global placement and holds
them there. Taken by hand to the route, it halved the report lines over a
limit (47 against 80) but read -0.949 ns against -0.721 ns before repair,
so it is a better start for the repair, not a proven fix. No change to the
partition's flow mode has landed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Setup WNS at slow (ns)
     - First pass
     - Second pass
     - Fix landed since
   * - Partition, sign-off, worst mode
     - -0.308, TNS -1.035 (signoff fmu_part of 06:41), then +0.151 after
       the repair rounds (signoff fmu_part of 09:39)
     - +0.136 shift, +0.159 func (signoff fmu_part of 15:10)
     - none needed
   * - Partition, flow's last repair round
     - -0.308 (part-final of 05:07), then +0.114 (part-final of 09:02)
     - -0.681 in the flow's mode on ``scan_en``, TNS -496.269
       (make-results of 8589f42, partition (12:45 to 14:26))
     - none
   * - Top, detailed route before repair
     - -1.183, TNS -120.0 (top-final route stage of 06:32)
     - -0.721 flow, -1.266 func (make-results of 4b8e1f3, top route (to
       16:14))
     - a688888, hand route -0.949 with 47 lines over a limit
   * - Top, final repair
     - -0.298 on 114 endpoints (sign-off subset on top-final of 09:32)
     - -0.587 in the flow's mode on ``u_part3/scan_en`` (make-results of
       4b8e1f3, top final (to 17:18))
     - 2f72110
   * - Top, sign-off
     - -0.140 on 43 endpoints (signoff fmu_top of 11:39)
     - +0.054 (signoff fmu_top of 17:57)
     - 384194e, hand ECO with 1 setup endpoint against 128
   * - Both levels flat, func
     - -0.140 on 43 endpoints (flat-timing of 10:59)
     - +0.054 (flat-timing of 18:45)
     - none needed

Hold
----

Inside each level, hold is met at sign-off in both passes. The partition's
first round read -0.090 ns (part-final of 02:46), and its later rounds met
hold. In the second pass its worst item is a fail input at the fast corner:

::

   pass hold/func/fast_1p32V_m40C: 0.043631 ns (at least 0), in_data[1] to u_ingest/port_data[1]$_DFFE_PP_/D

The top's first pass kept a shift-mode hold miss at the ring's drop-count
snapshot (-0.024 ns at fast) until the ECO of 834c19f repaired hold with the
ring clock mux switched as in shift mode. In the second pass the repair
after the top's clock tree found 607 endpoints short, the worst at a data
pin of a line-list macro, where the plan expects delay cells:

::

   [INFO RSZ-0046] Found 607 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.788 | -135.550 | u_llbuf1.u_macro/A_DIN[0]
   [INFO RSZ-0032] Inserted 700 hold buffers.

The routes took func mode to -0.058 ns at slow, and the final stage's 33
and 3 hold buffers met it again.

Boundary hold
~~~~~~~~~~~~~

Finding R10 of the review table is hold between the partitions and the top
under 5% OCV across the full insertion delay, on about 900 bits whose two
ends share only the trunk. The plan hangs each partition's clock pin and
the top registers that face it on one buffer. The second pass's tree stage
built those taps and balanced them to the partition view's latency:

::

   top: 137 registers face u_part0
   ...
   top: u_part0 pin 1.167, registers 2.876 to 3.482

No step of the flow places a delay cell on each boundary bit ahead of
time. Each level's hold repair after the clock tree adds cells where the
timer asks.

Flat timing reads both levels in one session with the SDC's 5% derate and
puts every endpoint whose startpoint lies at the other level into a group
of its own (ports count as the top's). In flat-timing of 18:45 that group
holds 894 endpoints at slow and 940 at fast, in each of the three modes:

::

   hold  across       894 endpoints  WNS    0.332 ns  TNS      0.000 ns       0 violations
   hold  across       940 endpoints  WNS    0.033 ns  TNS      0.000 ns       0 violations

The worst of them at both corners runs from a fail input port through the
top's port buffer into a partition's ingest register (``fail3_data[30]`` to
``u_part3/u_ingest/port_data[30]`` at fast), so no register pair across the
boundary comes closer than +0.033 ns. The first pass's flat run
(flat-timing of 10:59) did not report the boundary paths apart. Its worst
hold over every endpoint, +0.037 ns at fast, is a lower bound for them.

The only hold miss across both levels is in shift mode at slow, on the nine
ring inputs, which the top's own sign-off session meets:

::

   FAIL flat_hold_shift_slow: WNS -0.057 ns, TNS -0.311 ns, 9 of 59536 endpoints negative

      0.000    3.000 v input external delay
      0.135    3.143 v ring_in_data_2__port_buffer/X (sg13g2_buf_4)
      0.000    3.403 ^ u_ring.in_data[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     -0.057   slack (VIOLATED)

The flat session counts the ports' budget from the mean clock arrival over
the registers of both levels, most of which lie in the partitions. In shift
mode the ring registers are clocked through the ring clock mux and its
delay chain, which arrives later. Commit a8cb29d puts a delay cell after
each ring input's port buffer in the stitch stage.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Hold WNS (ns)
     - First pass
     - Second pass
     - Fix landed since
   * - Partition, worst corner
     - -0.090 (part-final of 02:46), +0.021 (signoff fmu_part of 06:41),
       +0.020 (signoff fmu_part of 09:39)
     - +0.044 at fast (signoff fmu_part of 15:10)
     - none needed
   * - Top, detailed route, slow / fast
     - -0.071 / -0.017 flow (top-final route stage of 06:32)
     - -0.008 / -0.015 flow, -0.058 / +0.004 func (make-results of
       4b8e1f3, top route (to 16:14))
     - none needed
   * - Top, sign-off
     - -0.024 shift at fast (sign-off subset on top-final of 09:32), then
       +0.040 (signoff fmu_top of 11:39)
     - +0.027 at fast (signoff fmu_top of 17:57)
     - none needed
   * - Boundary paths, flat, slow / fast
     - not reported apart, +0.039 / +0.037 over every endpoint
       (flat-timing of 10:59)
     - +0.332 on 894 / +0.033 on 940 endpoints (flat-timing of 18:45)
     - none needed
   * - Both levels flat, shift, slow
     - +0.037 (flat-timing of 10:59)
     - -0.057 on 9 ring inputs (flat-timing of 18:45)
     - a8cb29d

Slew, capacitance and fanout
----------------------------

In the partition's first round the stitcher had left the scan ports and
``mbist_mode`` without a port buffer, so one long net drove both BIST
enables of ``u_table1``:

::

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_table1/u_macro/A_BIST_EN 1.105 ns (at most 1)

Since commit aa22b4c every such port gets a buffer after stitching. The
three table data pins that round 4 still left over were cleared by the two
repair rounds of b454e9a. The second pass left one:

::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_table1/u_macro/A_DIN[26] 0.6806 ns (at most 0.5952)

A hold delay cell that placement put in the east channel drives that pin
over a long wire, and both repair rounds work without wire parasitics on
the routed database (EST-0027), so neither saw it. Commit 912b1fa buffers
every macro input pin over its slew limit at the pin in each round. Run by
hand on a copy of the second pass's first-round database, it left no slew
or capacitance violator, with func-mode setup +0.16 ns and hold +0.18 ns at
slow.

The top's first pass repaired on the nominal extraction, while sign-off
scales capacitance by 1.12 at slow. Commit bcfb9e4 repairs on the extraction
scaled to sign-off's corners, repairs the test pins' nets free of the flow
mode's case analysis and buffers slow register clock pins. Commit 834c19f
adds the ECO session, which buffers the far loads of each driver over its
capacitance limit. A link-3 response register at 328.5 fF remained, and
commit 8589f42 puts the interface registers under the partitions' pins.

In the second pass that move came after global placement and left long
nets behind small gates that the placer had sized for the registers' old
places. The route stage's report listed slew misses on the macros' BIST
enables and on link 0's response registers:

::

   u_llbuf1.u_macro/A_BIST_EN              1.00    2.68   -1.68 (VIOLATED)
   gen_link[0].u_link.sp_rsp_data[56]$_DFF_P_/D    2.51    3.94   -1.44 (VIOLATED)

The final stage started from 99 slew and capacitance misses and inserted 81
buffers. Sign-off then found no slew miss, but one load just over its limit
and four first-level buffers of the face trees driving 16 buffers each:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place16004/X 300.1 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_1_0_0_clock_face1_net/X 16 (at most 8), clkbuf_1_0_0_clock_face3_net/X 16 (at most 8)

The four buffers are the first level of the face trees of partitions 1
and 3, whose registers now stand in a few rows under the partitions' pins.
Commit afb0e44 makes the balance session split any tree buffer with more
than 8 loads into twins, and on the second pass's tree database it split
exactly these four. Before it stopped, the make run's ECO found no driver
over its limit on its own extraction, although sign-off's read one:

::

   top: 0 drivers over their capacitance limit
   top: 0 buffers put after heavy drivers

The repairs leave many data drivers at 0.28 to 0.30 pF against 0.30 pF, so
a small difference between the two extractions decides. Since commit
6eb9fc1 (which also carries the hold-budget wording of the specification)
the ECO buffers every non-clock driver above 90% of its limit. Run by hand
on the second pass's repaired top, it buffered 24 drivers, eleven of them
link-3 write-data registers, and routed with 0 markers and 0 antenna nets.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Pins over a limit at slow
     - First pass
     - Second pass
     - Fix landed since
   * - Partition slew
     - 8 (part-final of 02:46), 3 (part-final of 05:07), 0 (signoff
       fmu_part of 09:39)
     - 1, at 0.6806 ns against 0.5952 ns (signoff fmu_part of 15:10)
     - 912b1fa, none left in the hand run
   * - Partition capacitance and fanout
     - 0 (signoff fmu_part of 09:39)
     - 0, worst 45.72 fF of 64 fF and fanout 8 of 8 (signoff fmu_part of
       15:10)
     - none needed
   * - Top slew
     - 9 pins and 27 clock pins (sign-off subset of 07:25 on the top's
       final of 07:21), 0 (signoff fmu_top of 11:39)
     - 0, clock pins at most 125.65 ps of 150 ps at typical (signoff
       fmu_top of 17:57)
     - none needed
   * - Top capacitance
     - 18 (sign-off subset of 07:25), 3 with the worst at 315.4 fF
       (sign-off subset on top-final of 09:32), 1 at 328.5 fF (signoff
       fmu_top of 11:39)
     - 1, at 300.1 fF against 300 fF (signoff fmu_top of 17:57)
     - 6eb9fc1, 24 drivers buffered in the hand ECO
   * - Top fanout
     - 0 (signoff fmu_top of 11:39)
     - 4 clock buffers at 16 against 8 (signoff fmu_top of 17:57)
     - afb0e44, the four split in the hand run
   * - Spill-link loads, worst
     - 328.5 fF at link 3 (signoff fmu_top of 11:39)
     - 0.216 pF of 0.300 pF and 1.44 ns of 2.51 ns at link 3
       (own-link-loads on the files of signoff fmu_top of 17:57)
     - none needed

Antennas and DRC
----------------

Every detailed route of both passes ended with 0 router markers, and DRC
found 0 violations in every full sign-off run. Antenna repair follows
detailed routing and each repair on the routes.

The partition's first round left 7 nets over the antenna ratio, such as
``scan_in[0]`` at 427.72 against 200, and commit aa22b4c added antenna
repair after detailed routing. From round 3 of the first pass on, every
partition database ended with no net over. In the second pass each repair
round found a few and cleared them:

::

   [INFO ANT-0002] Found 2 net violations.
   ...
   final: 0 router markers, 0 nets over the antenna ratio after repair

At the top every antenna round reroutes about 2,500 nets at the
partitions' pins and the ports, so a round can leave a net behind. The
first pass left two in top-final of 09:32, which top ECO of 10:15
cleared. In the second pass the route stage cleared 12 nets in two rounds,
and the final stage left one after its two rounds:

::

   [INFO ANT-0002] Found 16 net violations.
   top: antenna repair round 1 on 16 nets
   ...
   top: 0 router markers, 1 nets over the antenna ratio

   fail nets: 1 nets break an antenna rule: net16001 on Metal3 at _35474_/A1 (ratio 227.95, at most 200.00)

The ECO session, which has an antenna round of its own, stopped before it
(see Setup). The changed ECO of 384194e, run by hand on the same database,
ended with 0 nets over the ratio.

The top's antenna check does not cover the partitions' inputs, because the
partition's LEF gives no gate area. DRC runs 862 KLayout rules, with no
waiver in the configuration, but does not look inside the SRAM macros, nor
inside the partition from the top, whose own run covers it. Density was not
checked at either level.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Count
     - First pass
     - Second pass
     - Fix landed since
   * - Partition nets over the antenna ratio
     - 7 (part-final of 02:46), 2 (part-final of 03:56), 0 (part-final of
       05:07, signoff fmu_part of 09:39)
     - 0 (signoff fmu_part of 15:10)
     - none needed
   * - Top nets over the antenna ratio
     - 1 (top-final route stage of 06:32), 2 (top-final of 09:32), 0 (top
       ECO of 10:15, signoff fmu_top of 11:39)
     - 1, ratio 227.95 against 200 (signoff fmu_top of 17:57)
     - 384194e, 0 in the hand ECO
   * - Partition DRC violations
     - 0 (signoff fmu_part of 06:41, signoff fmu_part of 09:39)
     - 0 (signoff fmu_part of 15:10)
     - none needed
   * - Top DRC violations
     - 0 (signoff fmu_top of 11:39)
     - 0 (signoff fmu_top of 17:57)
     - none needed
   * - Router markers after the last route
     - 0 (part-final of 05:07, part-final of 09:02, top ECO of 10:15)
     - 0 (make-results of 8589f42, partition (12:45 to 14:26), and
       make-results of 4b8e1f3, top final (to 17:18))
     - none needed

IR drop
-------

Static IR drop has stayed far below its limit in both passes. The
specification shares the 3% of each rail out as 2.0% inside a partition and
1.0% in the top, because the drops of the two levels add. Sign-off computes
each level with ideal supplies at its own power pins (TopMetal1 in the
partition, TopMetal2 in the top):

::

   pass drop/VSS: 0.13642 % (at most 2), 1.64 mV at channel_buffer_95 (704.524, 1455.68)
   pass drop/VSS: 0.18925 % (at most 1), 2.27 mV at antenna_u_part0_sp_rsp_data_37_ (700.56, 536.76)

Only static drop is analysed. No dynamic analysis was run in either pass.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Worst rail
     - First pass
     - Second pass
     - Fix landed since
   * - Partition, at most 2.0%
     - 0.16%, 1.92 mV (signoff fmu_part of 06:41), 0.16% (signoff fmu_part
       of 09:39)
     - 0.136%, 1.64 mV (signoff fmu_part of 15:10)
     - none needed
   * - Top, at most 1.0%
     - 0.16% (signoff fmu_top of 11:39)
     - 0.189%, 2.27 mV (signoff fmu_top of 17:57)
     - none needed

LVS
---

LVS is clean at both levels in both passes. The kit's SRAM macros are
compared at their edges only, and the top takes each partition as a black
box whose own run passed:

::

   pass top/fmu_part: compared 114961 instances, 44987 nets and 277 ports
   pass top/fmu_top: compared 111607 instances, 41519 nets and 323 ports

In the second pass the top's LVS ran on the GDS that was streamed by hand
from the repaired database, because make wrote no final top.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Level
     - First pass
     - Second pass
     - Fix landed since
   * - Partition
     - clean (signoff fmu_part of 06:41, signoff fmu_part of 09:39)
     - clean, 10 of 10 items (signoff fmu_part of 15:10)
     - none needed
   * - Top
     - clean (signoff fmu_top of 11:39)
     - clean, 12 of 12 items (signoff fmu_top of 17:57)
     - none needed

Not run
-------

In the first pass the top's final of 07:21 and top-final of 09:32 were read
only by sign-off subsets of the layout and timing checks, and flat timing
ran once, on the files of top ECO of 10:15 (flat-timing of 10:59). In the
second pass make produced no final top database, the ECO did not complete,
and the top's sign-off figures come from a hand reading of the repaired
database. The changed ECO, the repair round of 912b1fa and the split of
afb0e44 were run by hand on that pass's databases, and none of their results
was given to sign-off. Commits a8cb29d and 2f72110 have no recorded run on a
layout.
