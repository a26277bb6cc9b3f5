Repair rounds on the routes
===========================

The first layout pass left both levels routed but short of sign-off: the
partition missed setup by 0.308 ns and three macro pins' slew limit, and the
top missed setup by 0.590 ns, with slew, capacitance, hold and crossing
items besides. This round changed only the final stages and one testbench
detail, and repaired both levels on their routed databases. Placement,
clock trees and global routes are those of the first pass.

Partition
---------

The first pass's single repair on the routes made setup worse (-0.053 to
-0.308 ns), because it chained size-1 buffers on nets that had no
parasitics until they were routed. The final stage now runs two rounds,
each in a session of its own, with size-1 buffers barred: the first on the
route stage's extraction and the second on the first round's own
extraction. A slew or capacitance miss also calls for a round.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
     - Cells
     - Note
   * - routed (route stage of 03:42)
     - -0.053
     - +0.052 / -0.013
     - 44,750
     - the flow's figures on the scaled extraction
   * - first pass final (05:07)
     - -0.308
     - +0.204 / +0.050
     - 44,836
     - one round, size-1 buffers allowed
   * - repaired (round 1, 08:17)
     - +0.114
     - +0.195 / +0.046
     - 44,836
     - 756 nets routed again
   * - final (round 2, 09:02)
     - +0.114
     - +0.195 / +0.050
     - 44,843
     - one slew miss, 45 nets routed again
   * - signoff fmu_part of 09:39
     - +0.151
     - +0.020 (fast)
     - 45,081 placed
     - SIGNOFF PASS

The sign-off run of 09:39 passes every check: DRC, LVS, antenna, IR drop
(0.16%), power (57.3 mW), clocks (mean arrival 2.26 ns, skew 0.557 ns at
the slow corner), gate-level simulation on both netlists, equivalence,
crossings, coverage and mutants. Its worst setup path is now the shift-mode
reset bypass (excerpt ``excerpts/part-signoff-0939.txt``). The queue select
net that failed before is driven by size-2 buffers and keeps 0.25 ns. The
top's views were written from this database, one corner a session.

Gate-level reset test
---------------------

The ``reset_ring`` test failed its test-mode phase on both partition
netlists and on both top netlists. The netlists were right. The testbench
drove ``core_rst_n``, ``ring_rst_n``, ``test_mode`` and ``mbist_mode`` from
a class task, and Verilator does not evaluate combinational logic again
after such a write. Synthesis had split the reset synchronizer's test
bypass so that one gate is driven only by ``core_rst_n`` and ``test_mode``,
and that gate kept its value from time zero. A copy of the bench with the
bypass's nets printed showed, at the release at 19,191.5 ns, ``core_rst_n``
and ``test_mode`` at 1, the gate still at 1 where it should be 0, and the
partition's reset held at 0. The bench then reported:

::

   [19218 ns] ERROR fail0_ready is still 0 3 edges after core reset

The testbench now copies the four pins to the DUT in module processes. The
test passes on the RTL and on all four netlists, and the edge counts that
it checks are unchanged.

Top
---

The first pass repaired the top on the nominal extraction, while sign-off
scales capacitance by 1.12 at the slow corner, so the repair saw -0.03 ns
where sign-off read -0.59 ns. The final stage now scales the route stage's
extraction to each corner before repairing. It also bars size-1 buffers,
repairs the test pins' nets free of the flow mode's case analysis (where
``mbist_mode`` drives the BIST enables across the die), buffers the
register clock pins that are slower than 0.15 ns at the slow corner, and
repairs hold once more with the ring clock mux switched as in shift mode.

Read on the scaled extraction with the partition views of this round, the
routed top started at -1.838 ns. The repair (final of 09:32) took it to
-0.298 ns, put 21 buffers beside 31 ring-clock pins on leaves up to 1.7 mm
long, and left two nets over the antenna ratio. A sign-off subset run on it
read:

::

   fail setup/func/slow_1p08V_125C: -0.29841 ns (at least 0), u_spill_alloc.free[130]$_DFFE_PN1P_/Q to u_spill_alloc.free[252]$_DFFE_PN1P_/D; 114 of 13118 endpoints miss, by 13.34 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.024045 ns (at least 0), u_ring.u_snapshot.core_hold[61]$_DFFE_PP_/Q to u_ring.u_snapshot.drop_copy[61]$_DFFE_PN0P_/D; 2 of 13107 endpoints miss, by 0.04151 ns in all
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst gen_link[3].u_link.sp_rsp_data[29]$_DFF_P_/Q 315.4 fF (at most 300), gen_link[3].u_link.sp_rsp_data[31]$_DFF_P_/Q 307.3 fF (at most 300)
   fail nets: 2 nets break an antenna rule: bank_rdata[86] on Metal4 at _27283_/B (ratio 214.01, at most 200.00), mbist_done_port on Metal4 at mbist_done_port_buffer/A (ratio 202.81, at most 200.00)

Clock slew at the ring registers, the BIST enables and the crossings now
passed. An ECO stage on the final database (``top_eco.tcl``, 10:15) reads
that database's own extraction. The repair on routes does not see the
capacitance of routed nets (it estimates wires and reports EST-0027), so
the stage buffers the far loads of each driver over its limit itself. It
then repairs shift-mode hold, setup and hold, and reroutes the changes with
antenna repair. It changed 61 cells and ended with 0 router markers and 0
antenna nets. Sign-off then read setup -0.140 ns on 43 endpoints, no hold
miss, and one more link-3 response register over its limit (328.5 fF),
whose net grew when the boundary nets were routed again.

A second ECO round on that result (10:40) was tried and set aside. It
buffered that register, but setup fell to -0.181 ns on 82 endpoints and
another link-3 register read 303.6 fF. Each round routes the 2,580 nets at
the partition pins again, and the link-3 response nets, which run about
1.1 mm to partition 3, move around the 300 fF limit with them. The flow
keeps one ECO round.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Setup endpoints
     - Hold (ns)
     - Other misses
   * - first pass final (07:21), sign-off subset
     - -0.590
     - 218
     - -0.015 (shift, fast)
     - slew 9 pins, capacitance 18 pins, clock slew 27 pins, 1 crossing
   * - final of 09:32, sign-off subset
     - -0.298
     - 114
     - -0.024 (shift, fast)
     - capacitance 3 pins, 2 antenna nets
   * - ECO of 10:15, full sign-off
     - -0.140
     - 43
     - passes
     - capacitance 1 pin
   * - second ECO of 10:40, set aside
     - -0.181
     - 82
     - passes
     - capacitance 1 pin

The full sign-off run on the ECO of 10:15 (signoff fmu_top of 11:39) ended
OPEN: 28 checks pass, DRC, LVS, antenna, IR drop (0.16%), gate-level
simulation, crossings, clocks and the partition's own run among them, and
slack and electrical fail only on their listed items. Hold is +0.040 ns at
the typical corner and +0.045 ns in shift mode at the fast one. Power is
317.1 mW at the typical corner with the four partitions.

The setup misses all lie in the spill allocator's free-slot search over 256
slots (excerpt ``excerpts/top-signoff-1139.txt``). On the worst path a
``sg13g2_a221oi_1`` drives 93 fF in 1.73 ns; the kit has that cell in one
size only, and repair on the routes did not buffer its output. Finding the
next free slot a cycle ahead, from a registered copy of the free mask, is
an RTL change for the next pass.

::

     2   52.2776    0.7413    0.7162    4.7158 ^ _32950_/Y (sg13g2_nor4_2)
     1   56.1454    0.5640    0.5323    7.2057 v _33672_/Y (sg13g2_a22oi_1)
     1   92.9150    1.8513    1.7344    8.9401 ^ _33673_/Y (sg13g2_a221oi_1)
                                          -0.1400   slack (VIOLATED)

Own checks on the final databases
---------------------------------

The own checks ran on the partition's final database of 09:02 and the top's
ECO of 10:15, and flat timing, the clock check and the clock-slew check on
the netlists and parasitics that the top's sign-off run of 10:18 wrote.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Flat timing, func and mbist, slow
     - setup -0.140 ns on 43 endpoints (FAIL, listed), hold +0.039 ns
     - flat-timing of 10:59
   * - Flat timing, func and mbist, fast
     - setup +2.320 ns, hold +0.037 ns
     - flat-timing of 10:59
   * - Flat timing, shift, both corners
     - setup +3.131 ns, hold +0.037 ns
     - flat-timing of 10:59
   * - Clock insertion and skew, slow
     - 3.656 ns and 0.647 ns, from 3.009 ns (a table clock in u_part0) to 3.656 ns
     - own-clock-tree of 11:00
   * - Clock insertion and skew, fast
     - 1.701 ns and 0.357 ns
     - own-clock-tree of 11:03
   * - Clock-path slew
     - neither SDC sets a clock-path limit, so nothing is measured
     - own-clock-slew of 11:04
   * - Utilization at placement
     - partition 53.0%, top 51.3%
     - own-utilization of 10:18
   * - Channels between partitions
     - 15.36 um each
     - own-channels of 10:18
   * - TopMetal2 spacing
     - no pair closer than 5 um
     - own-metal-spacing of 10:19
   * - Scan shift, final netlists
     - 16 partition chains of 1,425 and top chains of 1,502, 1,502, 1,501 and 1,501
     - scan-shift-part of 09:04, scan-shift-top of 10:27
   * - MBIST on the final netlists
     - 10,263 cycles, 12 macros pass, and each fails with a stuck cell planted
     - netlist-mbist of 10:34
   * - Idle power, final netlists
     - 23.3% of full load (71.4 of 306.7 mW, typical corner, 99.4% of pins annotated), FAIL, listed
     - idle-power of 11:18
   * - Four-state after reset, final netlists
     - no control output unknown over 16,345 core edges after reset, with 0.1 ns clock-to-output delays
     - four-state of 11:34

The skew across both levels keeps 53 ps of its 0.7 ns at the slow corner.
The earliest sinks are the table macros' clock pins, whose tree the
partition balances apart from its registers.

Idle power on the final netlists reads 23.3%, where the synthesized
netlists read 30.6%, because the final full-load figure carries the clock
tree and the extracted wires (306.7 mW against 118.7 mW). In idle, 42.7 mW
of the 71.4 mW is clock power: the 5,611 registers that stay clocked and
the tree branches that feed them. It needs the RTL change that the pending
list gives.

The first four-state run on the final netlists (11:13) failed: from 3.69 us
after reset, ``ll_end``, ``ll_repair``, ``ll_partial`` and ``ll_colmajor``
read unknown. The kit's cell models switch Q in the same time step as the
clock, so behind a clock tree a flop can take its neighbour's new value, as
the shift run had found. With 0.1 ns after each flop's Q in copies of the
netlists, the run passes. That race is taken as the cause from this result
and the shift run's, and was not traced to a single flop.
