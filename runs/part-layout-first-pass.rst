Partition layout, first pass
============================

The partition was taken from its placed database (part-place of 00:36) to a
routed GDS in three rounds on the same placement. Every stage ran on 8
threads. Timing is read per corner from the extracted routes, with 5% OCV
and the specification's uncertainty.

Round 1 (part-final of 02:46) routed clean in 30 minutes, with 0 router
markers after about ten iterations, but sign-off found four kinds of miss:

::

   fail nets: 7 nets break an antenna rule: ... scan_in[0] on Metal2 at
     u_drain/emit[136]$_DFFE_PP_/SCD (ratio 427.72, at most 200.00) and 4 more
   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_table1/u_macro/A_BIST_EN 1.105 ns (at most 1)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   fail slow_1p08V_125C: 117 of 44836 loaded nets have no or partial parasitics
   fail recovery/shift/slow_1p08V_125C: -0.69608 ns (at least 0), core_rst_n to
     g_head[3].u_head/read_index[1]$_DFFE_PN0P_/RESET_B; 200 of 1096 endpoints miss

The causes and fixes were these. The stitcher left the scan ports and
``mbist_mode`` without a port buffer, so ``mbist_mode`` drove both BIST
enables of ``u_table1`` through one long net. Every such port now gets a
buffer after stitching, and the scan enables hang behind the ``scan_en``
buffer. The input diodes carried names with brackets, which the parasitics
reader could not match, so they now have plain names. In shift mode the
core reset reaches the flops through the reset synchronizer's test bypass,
a path that the flow's own mode never timed, so setup repair is repeated
with ``test_mode`` at 1 after the tree, before global routing and in the
final repair. Antenna repair now also runs after detailed routing.

The stage reports of round 1 were also wrong. With two corners loaded,
``extract_parasitics`` gave a mean clock arrival of 1.68 ns at the slow
corner, while the same parasitics read per corner give 2.20 ns, the figure
that sign-off measures (2.25 ns). The route and final stages now write the
parasitics once and read them back for each corner, scaled to the maximum
and minimum RC that sign-off uses.

Round 2 (part-final of 03:56) rebuilt the partition from the scan stitch on.
The route stage took about 40 minutes and left 0 markers and 0 antenna
nets after one post-route antenna repair. Its final repair added 10 hold
buffers. Sign-off then passed antenna on all but two nets, parasitics,
clocks and routing, with setup +0.152 ns in every mode. A fast-corner hold
miss of 0.003 ns on one port register and six macro data pins over their
slew limit were left.

Round 3 (part-final of 04:32) repeated the final repair with a 20% margin
on slew and capacitance. It fixed the antennas but left setup at -0.334 ns.
Its parasitics had been scaled to the corners by the timer, not in the
files, so round 4 (part-final of 05:07) wrote the extraction once, scaled
its capacitance by 1.12, 1 and 0.88 into one file a corner as sign-off
does, and repaired on those. The flow's slack then equals sign-off's.

Round 4 is the partition of this pass, and the top's views were written
from it. Its repair did not converge on one path. The repair placed size-1
fan-out buffers on a select net of the ingest queue, whose nets have no
parasitics until they are routed, so the repair saw them as fast. Routed,
the first of them alone takes 0.68 ns (run record excerpt
``excerpts/part-final-0507.txt``):

::

   7  128.1390    0.8113    0.6766    7.4982 ^ fanout17470/X (sg13g2_buf_1)
   ...
                                     -0.3079   slack (VIOLATED)

The next repair should bar ``sg13g2_buf_1`` from the buffer list. The
deeper cause is placement: the queue's logic sits on both sides of
``u_table1``, and the select net crosses the east channel.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Round 1
     - Round 2
     - Round 3
     - Round 4
   * - Slow setup WNS (ns)
     - +0.576 (two corners in one session)
     - +0.152
     - -0.334
     - -0.308 (TNS -1.035)
   * - Hold WNS, slow / fast (ns)
     - -0.090 / -0.076
     - +0.169 / -0.003
     - met
     - +0.133 / +0.021
   * - Antenna nets
     - 7
     - 2
     - 0
     - 0
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - Pins over their slew limit
     - 8
     - 6
     - 2
     - 3
   * - Mean register clock arrival, slow (ns)
     - 2.254
     - 2.199
     - 2.25
     - 2.259 (skew 0.547)
   * - Cells, utilization of the trial rows
     - 44,740, 58.8%
     - 44,760, 58.9%
     - not recorded
     - 44,836, 59.0%

In the sign-off run of the partition (signoff fmu_part of 06:41, verdict
OPEN) round 4 passes 25 checks, among them DRC (0 violations), LVS,
antenna, routing, IR drop (0.16%, 1.92 mV), power (57.3 mW on the
workload), clocks (mean arrival 2.26 ns, skew 0.55 ns, clock slew 63 ps),
crossings, equivalence and mutants. Slack, electrical and one gate-level
run are open, each with its row in the pending list. Stage times of the last rebuild on 8 threads: stitch 20 s,
clock tree 2 min 34 s, global route 2 min 20 s, detailed route 41 min 36 s
(about 30 of them in the router's first two passes), final repair 23 min
and the GDS 1 min 20 s.

The final stages of rounds 2 to 4 were run by hand on the routed database
with the make recipe's command. The route script was edited after that
database was written, so ``make part-final`` routes the partition again
on a clean build, and its figures can differ slightly from round 4.
