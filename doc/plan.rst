Fail-bitmap sort-merge unit specification
=========================================

The fail-bitmap sort-merge unit (FMU) sorts the fail records of sixteen test
sites and hands per-line fail lists to the repair-analysis engine. It is built
in the IHP SG13G2 PDK for a core clock of 120 MHz (8.333 ns). Four identical
hardened partitions (``fmu_part``, instances ``u_part0`` to ``u_part3``) each
sort the records of four sites. The top level (``fmu_top``) holds the shared
spill buffer and its allocator, the line-list builder and buffer, the MBIST
controller and the register ring. The block has twelve SRAM macros and about
75,000 cells.

You will find the ports, the ring registers, the behaviour seen at the ports
during resets and the rules where requests meet in *Interface of the
fail-bitmap sort-merge unit*. This specification cites that guide by section
and does not repeat it. Figures that have not been measured yet are marked as
estimates.

Sizes
-----

The package ``fmu_pkg`` holds the sizes that both levels share.

==================  =====  ====================================================
Name                Value  Meaning
==================  =====  ====================================================
BUCKET_DEPTH        16     Records of one bucket in a run table (8 to 16 allowed)
BUCKETS             32     Buckets of one run table
RUNS_PER_BUCKET     3      Runs that one bucket may spill in a window
RUN_WORDS           8      64-bit words of one run
SLOTS               128    Run slots in the spill buffer
SLOTS_GUARANTEED    16     Slots reserved for each partition
SLOTS_SHARED        64     Slots that every partition may draw on
QUEUE_ENTRIES       256    Line-list buffer entries for each partition
==================  =====  ====================================================

BUCKET_DEPTH is fixed after trial synthesis (see `Floorplan`_). It changes
the window size and the spill rate. With a depth of 8 a run fills only half of
its slot.

Partition
---------

Ingest
~~~~~~

The fail port registers sit at the north edge of the partition, next to the
pins, so the input budget is spent on a short wire and the path down to the
bucketer has a whole cycle. The key of each record is formed with
``record_to_key`` and the key order of its pass. A record whose site[3:2]
differs from ``part_id`` is dropped and counted by a saturating 16-bit counter
on ``core_clk``, which drives ``drop_count`` from a register. The
``in_last`` of a dropped record still ends the pass. The bucket of a record is key[29:25], that is
{site[1:0], bank[3:1]}, so bucket order is key order.

Run tables
~~~~~~~~~~

The two run tables (``u_table0`` and ``u_table1``, each an ``fmu_sram_2p``)
alternate. One fills while the other drains. A record is written through port
A of the filling table at address {bucket, count}, where count is the fill
count of the bucket. The 32 counts of each table are flip-flops. Port B reads
the spill bursts of the filling table and the drain of the other one. Port A
reads and port B writes are used only by the MBIST collar.

Spill
~~~~~

A bucket is full when its count reaches BUCKET_DEPTH. A full bucket spills
when it holds fewer than RUNS_PER_BUCKET runs in the window and the partition
holds a slot token. When its burst starts, its count returns to 0, port B
reads its slots in one burst into the spill sorter (an insertion sorter one bucket deep), and the
sorted run leaves on the spill link as RUN_WORDS write beats with the
token's slot.

The burst reads slot k at least one edge before the ingest can write slot k
again, because the wrapper leaves the read data undefined when both ports
meet on one address in one cycle. Issue the read of slot 0 in the cycle of the
write that fills the bucket. If a second bucket fills during a burst, its
burst follows the first, and records for it wait.

A full bucket with no token waits while ``sp_rsp_noslot`` is 0, because a
grant is coming. A full bucket that cannot spill at all closes the window
early, as set out in the interface guide, section *Windows and passes*.

Windows
~~~~~~~

A window holds at most (RUNS_PER_BUCKET + 1) x BUCKET_DEPTH = 64 records of
one bucket, three runs and a full table bucket, and so at most 2,048 records
in all. A longer pass, or one whose records gather in a few buckets, is cut
into several windows. The slot supply can cut it sooner. Once one window of a
pass has closed early, the lists of every later window of that pass are
partial too, the last one included. The engine must then add up the lists of
one line across the windows of the pass.

Drain
~~~~~

A closed window drains only after every spill of its window has left the
partition and the last beat of the previous window has left on ``ms_*``.
Buckets are read in order through port B into the drain sorter, an insertion
sorter one bucket deep. A bucket leaves only after all of its records have
entered. Because every key of bucket b+1 exceeds every key of bucket b, the
sorter takes in the next bucket while it gives out the current one, and its
output is one sorted stream.

Merge and refill
~~~~~~~~~~~~~~~~

The merge has four inputs: the drain sorter and three spill heads. Head h
replays, bucket by bucket, the h-th run that the bucket spilled in the
window. The merge-compare loop takes the lowest of the four head keys in one
cycle. The comparisons between head registers are kept in flip-flops, so the
loop holds one comparator level and a one-hot select. Duplicates are dropped
in the next stage. A head may be passed over only once it is known to hold
nothing lower, so an empty head with a run still to come stalls the merge
until its refill arrives.

Each head has a prefetch FIFO of RUN_WORDS beats. A head requests the next
run only when its FIFO can take all of it, because the partition must take
every response beat. The merged stream leaves on ``ms_*`` with its window
marks.

Top
---

Spill-buffer allocator
~~~~~~~~~~~~~~~~~~~~~~

The spill buffer is two single-port banks (``u_spill0`` and ``u_spill1``,
each an ``fmu_sram_1p`` of 512 x 64). Word w of slot s is held in bank w[0] at
address {s[6:0], w[2:1]}. Every run is therefore split evenly over both banks,
and a burst alternates banks beat by beat. Each bank serves one word per edge,
taken round-robin among the write and read engines of the four partitions.

The allocator grants tokens ahead of need. It draws a partition's slots from
its 16 guaranteed slots first and then from the shared pool. A slot becomes
readable after its last write beat and is freed after its last word has been
read. Every run is one slot, so the allocator keeps no chains. The token and
``sp_rsp_noslot`` rules are in the interface guide, section *Spill link*.

Line-list builder
~~~~~~~~~~~~~~~~~

The top has one builder for each partition. It finds the line boundaries in
the merged stream (key[31:10] for row-major passes and key[31:14] for
column-major passes) and holds one entry back until the next beat shows
whether that entry ends its line. It turns each key back into a record with
``key_to_record`` and writes it into the partition's queue. The two spare
thresholds reach the builders from the ring through registered copies.

Line-list buffer and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffer ``u_llbuf0`` serves lane 0 (partitions 0 and 1) and ``u_llbuf1``
serves lane 1 (partitions 2 and 3). Each buffer holds one queue of 512
entries (twice QUEUE_ENTRIES), which belongs to one of the lane's two
partitions at a time and passes to the other only when it is empty. Port A
writes one entry per edge into the queue and port B reads one per edge for
the lane. Entries of the other partition skip the macro: they ride three
registers beside the macro read, so that they reach the output in the order
in which they were built. In one edge a lane can therefore take two
entries, one written and one passed by, and the queue builds a reserve that
covers the gaps of either partition. A passed-by entry goes first until the
queue is three quarters full, and the two partitions then take turns, so
neither is starved.

A plain queue for each partition, written round-robin, was built first. It
wrote exactly one entry per edge against one read, so an edge without a
write was lost output, the queues never held a reserve, and the workload
gave 1.68 to 1.77 entries per clock.

A buffer word holds only 32 bits. Because site[3:2] is the same for every
entry of a queue, those two bits carry a code instead (inside a list, end of
a list, end of a window, or an empty entry), and the read side puts the site
back. The window flags (partial, pass end and key order) go into a small
flip-flop queue beside each buffer queue. The count and the must-repair flag are formed on the read side
as a list leaves, which is why the threshold applies as it stands when the
last entry leaves. A read takes two edges, so each lane keeps a short skid
buffer in front of its output register and can read ahead while ``ll_ready``
is 0. The output registers sit at the east edge.

MBIST
~~~~~

The controller (``fmu_mbist_ctrl``) broadcasts a pipelined command bus
(operation, port, address and a one-bit data background) to a collar
(``fmu_mbist_collar``) beside each macro. The collar drives the macro's BIST
pins from registers, compares the captured read data and keeps a sticky fail
bit. The controller runs March C- on port A of all twelve macros at once and
then on port B of the ten two-port macros. The results are captured in the
ring domain when the session ends, so they survive the core reset that ends
it.

Register ring
~~~~~~~~~~~~~

The ring node (``fmu_ring``) runs on ``ring_clk``. Its registers are listed in
the interface guide, section *Ring registers*. Three things cross between the
ring and the core domain:

- the thresholds, as registered core copies that follow a ring write
- the drop counts, copied at one core edge by a request and acknowledge
  snapshot
- MBIST done and the twelve fail bits, which hold still once the session has
  ended

Every single-bit crossing goes through ``fmu_sync``. Multi-bit values cross
only while they hold still, under a synchronized flag.

Clocks, resets and modes
------------------------

==========  ==========================================  ===============================
Clock       Period                                      Drives
==========  ==========================================  ===============================
core_clk    8.333 ns (func, mbist), 40 ns (shift)       Everything but the ring
ring_clk    40 ns, asynchronous to core_clk             The ring node
==========  ==========================================  ===============================

In shift mode the ring registers are moved onto ``core_clk`` through
``fmu_clock_mux``, so that every scan flop shifts on one clock.

=======  ======================================  =============================================
Mode     Static inputs                           Timed paths
=======  ======================================  =============================================
func     test_mode 0, scan_en 0, mbist_mode 0    Functional paths
mbist    test_mode 0, scan_en 0, mbist_mode 1    Controller, collars and the macros' BIST pins
shift    test_mode 1, scan_en 1, mbist_mode 0    Scan chains at 40 ns
=======  ======================================  =============================================

``mbist_mode`` drives the macros' BIST_EN pins as a static select and starts
the controller through a synchronizer. It is changed only while the core
reset is asserted, so that no macro is accessed around a change of BIST_EN.

Resets
~~~~~~

Both resets are asserted asynchronously and released through an
``fmu_reset_sync`` in each place they clear: one in each partition and one in
the top for ``core_rst_n``, and one in the top for ``ring_rst_n``. In test mode
the synchronizers pass the reset straight through, so that scan controls it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 26 14

   * - Reset
     - Clears when asserted alone
     - Keeps running
     - Minimum length
   * - ``core_rst_n``
     - Every core register of the top and the partitions: windows, table
       counts, spill slots (all free), line-list queues, lanes, drop counters,
       MBIST controller and collars. Records inside the block are lost.
       ``failP_ready``, ``ll_valid``, ``mbist_done`` and ``mbist_fail`` stay 0
       during the reset and for 4 edges after its release.
     - The ring, which keeps passing frames and holds the thresholds, the
       MBIST results and the last snapshot. A snapshot requested during the
       reset completes after it.
     - 3 ``core_clk`` periods
   * - ``ring_rst_n``
     - The ring registers, which return to their reset values. A frame in
       progress is dropped, the ring outputs stay 0 and input bytes are
       ignored. A snapshot in progress is abandoned.
     - The core domain. The builders take the default thresholds within 6
       core edges.
     - 3 ``ring_clk`` periods

With both resets asserted the whole block is cleared, and the two may be
released in either order.

The 4 edges after the core release cover the two synchronizer stages, one
edge for a partition whose synchronizer resolves one edge later than the
top's, and the ready register. The core reset clears its registers at once,
so its length only has to outlast an SRAM access in flight at the assertion
and let every clock-gate latch take its cleared enable. Both take under two
periods. The ring reset must last until the core half of the snapshot
handshake has seen the ring's request fall and returned to idle, which takes
about 3 core periods (25 ns), well inside one ring period. Otherwise the ring
could take a stale acknowledge after its release.

Floorplan
---------

The four partitions stand side by side along the north edge, all in R0. The
spine of top logic and its four macros runs along the south edge. Fail inputs
enter on the north edge above their partitions, the line-list output leaves
on the east edge, and clock, reset, ring, scan and MBIST pins are on the south
edge.

Inside a partition, ``u_table0`` is placed at the north-west corner and
``u_table1`` below it, both R0 with their pins facing south. A band of 80 um
between them holds the port registers and collar of ``u_table0``. Because
Metal1 to Metal4 are blocked over the macros and Metal5 runs east-west, every
north-south net passes through a channel on the east side of the macros. The
ingest, bucketer, sorters, merge and link logic fill the band below
``u_table1``, next to the south edge where the spill link, merged stream,
BIST bus, scan, clock and reset pins are.

In the spine the four macros stand in one row along the south edge, facing
north (MX): ``u_llbuf0`` west, ``u_spill0`` and ``u_spill1`` in the middle
and ``u_llbuf1`` east. The allocator sits above the spill buffer, the lane
logic above each line-list buffer and the output registers at the east edge.
Each partition's interface registers sit under its south pins. The south
pins pass through the gaps between the macros, and ``core_clk`` enters in the
central gap.

Cell area
~~~~~~~~~

Utilization here is standard-cell area, without fill and decap, over the row
area that no macro, partition or hard blockage covers. The plain channels
between partitions are blocked. The cell areas are to be confirmed at trial
synthesis. Until then they are estimates from the cell counts of the
Ventnor-FMU requirements (section *Function*) at a mean of 26 um\ :sup:`2` a
cell. That mean assumes about 30% scan flip-flops of 63.5 um\ :sup:`2` and
the rest near 9 um\ :sup:`2`.

=====================  ======  ====================  ===========================
Level                  Cells   Cell area (estimate)  Row area at 53%
=====================  ======  ====================  ===========================
Partition (A_p)        16,000  416,000 um2           784,900 um2
Top, own cells (A_t)   11,500  299,000 um2           564,200 um2
=====================  ======  ====================  ===========================

Both estimates include the delay cells of `Hold budgets`_, about 480 in each
partition and 1,190 in the top.

East channel
~~~~~~~~~~~~

The channel is widest beside ``u_table1``, where every net between the
``u_table0`` band and the south logic passes. The count assumes that port A
of the table only writes and port B only reads.

===========================================================  =====  ============
Nets                                                         Count  Direction
===========================================================  =====  ============
in_valid, in_data, in_last, in_colmajor                      35     south
in_ready                                                     1      north
u_table0 port A (write, address, write data)                 42     north
u_table0 port B (read, address)                              10     north
u_table0 read data                                           32     south
BIST command (valid, port, write, address, data), BIST_EN    14     north
u_table0 collar fail                                         1      south
Reset, scan_en, test_mode, scan in and out, gate enable      6      north, south
Clock branch                                                 1      north
**Total**                                                    142
===========================================================  =====  ============

Metal2 and Metal4 carry the vertical tracks, each at a pitch of 0.42 um, which
gives 4.76 tracks per um. Half of them are counted as free for through nets,
because the channel also holds the fail port registers and repeaters, and
their pins, vias and the macro halo take the rest. That leaves 2.38 nets per
um, so 142 nets need 59.6 um, and the channel is 60 um wide. Each further net
costs 0.42 um.

Outline
~~~~~~~

The outline follows from the relations below. A two-port macro is 685.49 x
219.77 um (150,650 um\ :sup:`2`) and a single-port macro is 784.48 x 191.34
um (150,102 um\ :sup:`2`). The sizes are core dimensions, and the
floorplan script adds its own edge margin.

::

   east channel      C_e = 60 um
   partition width   W_p = 685.49 + C_e                  = 745.49 um
   partition height  H_p = (A_p / 0.53 + 2 x 150,650) / W_p
   die width         W   = 4 W_p + 3 x 25 (channels)      = 3,056.96 um
   spine height      H_s = (A_t / 0.53 + 2 x 150,650 + 2 x 150,102) / W
   die height        H   = H_p + H_s
   aspect ratio      W / H

With the estimates above:

==================  ===================  =================================
Quantity            Value (estimate)     Note
==================  ===================  =================================
H_p                 1,457 um             937 um below the table band
H_s                 381 um               162 um of logic above the macros
H                   1,838 um
W / H               1.66                 Requirement: about 1.6
Die area            5.62 mm2
==================  ===================  =================================

If you set the die height from 1.6:1 instead (1,911 um) and take the spine as
the rest, the spine becomes 454 um tall and the top's utilization falls to
38%, below the specification's 53%. Both levels must sit at 53%, so the
heights come from the areas and the ratio is the result. The ratio is
sensitive to the partition area. Each 10% less partition cell area raises it
by about 0.1 (1.76 at 90%), while 10% on the top's area moves it by only
0.02. A smaller BUCKET_DEPTH shrinks the partition, which is why the depth is
fixed only after trial synthesis. When the trial areas are in, put them into
the relations above, and fix the outline at RTL freeze.

The four top macros take 2,939.94 um of the 3,056.96 um die width, which
leaves 117 um for the gaps. The 67 south pins need about 28 um of gap at the
same track figure, and the widest gap, at the centre, also takes the clock
trunk.

Clock tree and power
--------------------

The specification's limits are 5.1 ns of insertion delay and 0.7 ns of skew
from the ``core_clk`` pin to every flop and macro across both levels. The top
tree runs a trunk from the pin into the spine and branches to the four
partition clock pins and to the top's clusters, so that the common path is
long and pessimism removal covers most of it. Each partition's clock pin and
the top registers that face that partition hang on one buffer.

=====================================================  ===================
Budget                                                  Value
=====================================================  ===================
Partition tree, clock pin to its flops and macros       2.0 ns, skew 0.4 ns
Spread between the four partition clock pins            0.1 ns
Top, core_clk pin to each partition clock pin           at most 2.9 ns
Total skew across both levels                           0.5 ns (0.2 spare)
=====================================================  ===================

The top's own flops and macros are balanced into the window of latency that
the partitions' timing views give. Port budgets count from the mean clock
arrival at the registers, so latency costs a port only its 5% derate, about
0.2 ns.

Clock gates (``fmu_clock_gate``, test enable on ``test_mode``) cut the clock to
the sorters, heads, merge, builders, allocator and MBIST logic when they are
idle. The gates sit near the root and see an early clock, so every enable
comes straight from a register. Receiving port registers stay on the ungated
clock so that the first transfer after idle is never lost.

Partitions route on Metal1 to Metal5, put their grid on TopMetal1 with Metal5
straps over the macros, and present their supply pins on TopMetal1. The top
routes signals up to TopMetal1 and distributes power on TopMetal2, which
joins the partitions' pins. The static IR drop of 3% is shared as 2.0% inside
a partition and 1.0% in the top. Where a TopMetal2 line is wider than 5 um
and runs beside another for more than 50 um, the grid keeps 5 um between them
(the kit's TM2.bR), rings and straps included.

Timing budgets
--------------

Hold budgets
~~~~~~~~~~~~

Every macro input is driven straight from a register and every macro output is
captured in a register against its pins. The data and address pins need 1.04
to 1.09 ns of hold at the slow corner for a sharp data edge at the planned
clock slew (up to 0.19 ns), and 0.40 ns at the fast corner. One delay cell
(``sg13g2_dlygate4sd3_1``) is therefore placed on every macro input. Its
output edge of about 0.18 ns lowers the slow-corner requirement to about 0.93
ns. All figures are from the kit's Liberty before layout.

===============================  ==========  ==========
Macro input pin                  Slow        Fast
===============================  ==========  ==========
Register clock to output, min    0.38 ns     0.15 ns
Delay cell                       0.66 ns     0.29 ns
Arrival                          1.04 ns     0.44 ns
Hold requirement                 0.93 ns     0.40 ns
Hold uncertainty                 0.05 ns     0.05 ns
Slack (estimate)                 +0.06 ns    -0.01 ns
Slack without the delay cell     -0.76 ns    -0.30 ns
===============================  ==========  ==========

The fast corner is the tight one, so expect the hold repair to add a second
cell on some pins. Each two-port macro has 176 driven inputs (44 functional
and 44 BIST on each port) and each single-port macro 152, which gives 2,064
delay cells for the twelve macros. A second cell on every pin would cost
5,700 um\ :sup:`2` in a partition and 10,700 um\ :sup:`2` in the top.

A partition flop and the top flop that faces it share the clock only down to
the common buffer. Below it each side has about 2.0 ns of tree at the slow
corner and about 0.9 ns at the fast corner, and 5% of OCV on each side costs
0.2 ns and 0.09 ns of hold. One delay cell is placed on every boundary bit on
the receiving side: 91 partition inputs and 131 partition outputs, 888 bits
for the four partitions. The 35 fail input bits of each partition also get
one, because their minimum input delay is 0.

=========================================  ==========  ==========
Boundary bit                               Slow        Fast
=========================================  ==========  ==========
Arrival (clock to output and delay cell)   1.04 ns     0.44 ns
OCV on the non-common clock                0.20 ns     0.09 ns
Hold uncertainty                           0.05 ns     0.05 ns
Skew allowed between facing registers      0.79 ns     0.30 ns
=========================================  ==========  ==========

The flops' own hold time is negative in both corners and is taken as 0.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived from those of the top. Each budget is the
delay outside the partition, counted from the mean clock arrival at the
registers. The minimum delay is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Partition ports
     - Budget at the top
     - Budget at the partition
   * - ``in_*`` in, ``in_ready`` out
     - ``fail*``, 3.3 ns in and out
     - 3.8 ns (3.3 ns and 0.5 ns for the top's wire and buffer)
   * - ``sp_req_*``, ``sp_rsp_*``, ``ms_*``, ``bist_*``, ``drop_count``
     - none, registered in the top
     - 40% of the period, 3.33 ns
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``mbist_mode``
     - 40% of the period
     - 3.33 ns (16 ns in shift)
   * - ``scan_in``, ``scan_out``
     - 40% of the shift period
     - 16 ns
   * - ``part_id``
     - tied in the top
     - constant

The line-list output (4.2 ns) and the ring (16 ns on ``ring_clk``) are ports
of the top only and have no partition budget.

Refill latency
~~~~~~~~~~~~~~

The specification's limit is 9 cycles from a refill request to the head's
FIFO without contention. Edge 0 is the edge at which the partition's output
register takes the request.

====  =========================================================
Edge  Stage
====  =========================================================
1     Top input register
2     Allocator stage (bank, address and arbitration)
3     Wrapper input register, which drives the macro pins
4     SRAM read at the macro's clock edge
5     Capture register against the macro pins
6     Response register, which carries the beat along the spine
7     Top output register
8     Partition input register
9     FIFO write
====  =========================================================

Edges 2 and 6 give the farthest partitions a register each way along the
spine. Every partition sees the same 9 edges.

Throughput
----------

Output rate
~~~~~~~~~~~

The output carries one entry in each lane per beat, which is 2 entries per
clock or 240 M entries per second. Each lane serves two partitions, and each
partition's merge gives at most one record per clock. With a duplicate share
d in the merged stream, a lane is offered 2(1 - d) entries per clock against
a capacity of one, so the lanes stay full while d is at most one half. The
buffer's queue and its cut-through path let a lane take up to two entries
per clock, so the queue builds a reserve that covers the stalls of one
partition at a window swap, and because entries of the two partitions may
interleave, one partition fills the gaps that the other leaves.

Spill bank load
~~~~~~~~~~~~~~~

A spilled record costs one word access in the spill buffer: half a word
written and half a word read back. The two banks serve 2 words per clock.
When the output runs at 2 entries per clock, the partitions merge 2 / (1 - d)
records per clock, and with a spilled share s the banks carry
2s / (1 - d) words per clock.

===========================================  ====  ====  ===============
Case                                         s     d     Words per clock
===========================================  ====  ====  ===============
Hot bank in every partition, no duplicates   0.75  0     1.5 (75%)
Hot bank, a quarter duplicates               0.75  0.25  2.0 (100%)
Long passes, few duplicates (estimate)       0.6   0.1   1.33 (67%)
===========================================  ====  ====  ===============

A hot bucket that closes its window early has three of its four loads in
spill slots, which gives s = 0.75. Only a contrived pattern, in which every
bucket ends its window with full runs and nothing in the table, brings s near
1. The output rate of 2 entries per clock therefore holds while s is at most
1 - d. A hot bank with more duplicates than that is limited by the spill
buffer, not by the lanes.

Test
----

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench drives the ports of ``fmu_top`` and checks every
list against a reference model written from this specification and the
interface guide. Each run ends with BENCH PASS or BENCH FAIL.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - workload
     - All four partitions at full ingest, both key orders, duplicates at most
       a quarter of the records, ``ll_ready`` held at 1. Prints ``FIGURE
       ll_entries_per_cycle`` over at least 10,000 cycles (goal 2.0) and gives
       the activity for power.
   * - mbist
     - Enters from traffic through the core reset, checks that the fail ports
       are not ready, runs the session, checks ``mbist_done``, ``mbist_fail``
       and MBIST_LO and MBIST_HI on the ring, and prints ``FIGURE
       mbist_cycles``. After leaving MBIST it sends a pass
       whose output must match the model.
   * - hotbank
     - A dead word line (1,024 fails in one bucket) and a hot bank on all four
       partitions, then spills until the shared pool is spent and
       ``sp_rsp_noslot`` closes windows. Checks lists, counts, flags,
       duplicates and partial marks against the model, and that no partition
       hangs. In the hot-bank phase, which sends no duplicates, the output
       must carry 2 entries per clock.
   * - spill_end
     - Pass end in every cycle of a spill burst. Checks the output against the
       model.
   * - passes
     - Back-to-back short passes with alternating key order, and the same fail
       in both orders with both thresholds at 0. Checks ``ll_colmajor``,
       ``ll_pass_end`` and must-repair, and that a threshold write takes
       effect within 6 edges.
   * - foreign
     - Bursts of foreign-site records, a pass whose last record is foreign, a
       pass of foreign records only and ``failP_last`` on an empty window.
       Checks the pass ends, the empty entries and the drop counts read by
       snapshot.
   * - reset_core
     - Core reset alone in mid-traffic. Checks the ports during the reset and
       the 4 edges after it, that the ring keeps its registers and passes
       frames, that a snapshot requested during the reset completes, and a
       record offered in the first cycle that the port is ready.
   * - reset_ring
     - Ring reset alone in mid-traffic. Checks the ring outputs, that core
       traffic is unchanged, the default thresholds after 6 edges, the
       abandoned snapshot, and a ring access in the first cycle after the
       release.
   * - reset_min
     - Each reset at its minimum length, alone and together, from a random
       start state, and asserted in each cycle of a snapshot, a threshold
       transfer and the capture of the MBIST results.
   * - idle
     - A long idle gap with the clock running, then one record. The record
       must not be lost. Gives the idle activity for the power figure.

Two rules are checked by assertions in the RTL rather than by the testbench,
which sees only the top's ports: no refill reads a slot before its last write
beat, and an uncontended refill reaches its head's FIFO within 9 edges.

The fail path of the MBIST is not reached from the testbench, because the
testbench cannot put a fault into a macro.

Scan and MBIST
~~~~~~~~~~~~~~

Each partition has four scan chains and the top four, balanced so that the
longest chain of a level is at most 10% longer than its shortest. Chains are
stitched by location after placement and shift at 25 MHz. A scan shift
simulation passes a pattern through every chain.

March C- makes 10 operations on each of the 512 words. Port A of all twelve
macros takes 5,120 cycles and port B of the ten two-port macros another
5,120, so 10,240 cycles in all. The command bus, the collar registers, the
read and the compare add about 10 edges of pipeline, which gives about 10,250
cycles (estimate) against the specification's limit of 20,000.

Changes against the architecture plan
-------------------------------------

This specification departs from the *FMU architecture plan* in seven places.
D1, D3, D4 and D5 answer the five cases of a second review of the plan, which
are kept with the first review in *Design review of the fail-bitmap sort-merge
unit*.

D1, no spill-path merge and no run chains
   A run is one full bucket in exactly one slot, a bucket spills at most
   three runs in a window, and a bucket that cannot spill closes the window
   early, with the partial marking above. This replaces the merge of the *FMU
   architecture review*, finding R1. That merge rewrote runs and cut the
   output to about 0.67 entries per clock with one hot bucket in every
   partition, and a merge that ran out of slots halfway could hang the
   partition. With one run per slot the allocator keeps no chains. When the
   R1 case is worked through again, a dead word line of 1,024 fails leaves
   as 16 windows of 64 records. At the default threshold its lists all carry
   must-repair, which is final, and every list of the pass is marked
   partial, the last one included. The drain never needs a slot, so a
   partition out of slots closes its window and waits for its own drain,
   which frees slots.

D2, slot tokens granted ahead
   The top grants slots ahead of need, at most 2 unspent for each partition,
   and ``sp_rsp_noslot`` is a level. A partition never spills without a
   token. A partition must decide at the edge a bucket fills whether it
   spills or closes the window. A request and grant across the registered
   boundary would take several edges while the ingest waits. The limit of
   two keeps at most eight slots idle across the block, and the level lets a
   partition tell "no token yet" from "none will come".

D3, pass end and key order at the output
   New outputs ``ll_pass_end`` and ``ll_colmajor`` show where a pass ends and
   which key order a list has, and a pass with no entry gives one empty entry.
   Without them the engine could not tell a row-major from a column-major
   list of the same fail, which carry the same record, count and flags when
   both thresholds are 0, nor see the end of a pass that left no entry.

D4, pass end on a dropped record
   An accepted ``in_last`` always ends the pass, even when its record is
   dropped. Before, a pass whose last record came from a foreign site never
   ended, and its lists waited for the next pass.

D5, receiving registers on the ungated clock
   A receiving port register on a gated clock missed the first transfer
   after idle, because the gate opened one edge after valid rose. Receiving
   registers now run on the ungated clock and the logic behind them wakes
   from a registered enable.

D6, credit ready on the spill link and merged stream
   Both sides register their ports, so a plain valid and ready across the
   boundary would need a skid buffer on each side or a path through both.
   With credit ready the sender acts on its registered copy of ready. The
   receiver computes ready from its room after each edge, so at most three
   beats can still arrive once ready has fallen, and a room of 4 beats covers
   them. A room of 8 was first planned, and its queues took about 11,400 of
   the top's cells at trial synthesis. The fail ports keep plain valid and
   ready.

D7, spill words split over both banks
   With one slot for each run, alternating banks by slot no longer spreads a
   run. Splitting every run word by word keeps the two banks evenly loaded
   whatever slots are in use, and lets a burst run at one word per edge while
   another engine uses the other bank.
