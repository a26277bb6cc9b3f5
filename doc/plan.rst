Fail-bitmap sort-merge unit specification
=========================================

The fail-bitmap sort-merge unit (FMU) sorts the fail records of sixteen test
sites and hands per-line fail lists to the repair-analysis engine. It is built
in the IHP SG13G2 PDK for a core clock of 120 MHz (8.333 ns). Four identical
hardened partitions (``fmu_part``, instances ``u_part0`` to ``u_part3``) each
sort the records of four sites. The top level (``fmu_top``) holds the shared
spill buffer and its allocator, the line-list builder and buffer, the MBIST
controller and the register ring. The block has twelve SRAM macros. The
requirements estimate about 75,000 cells. The trial placements hold about
203,000 cells, made up of four partitions of 41,691 cells (run part-place of
00:36) and 36,457 cells of top-level logic (run top-place of 00:39), as set
out in `Trial synthesis`_.

You will find the ports, the ring registers, the behaviour seen at the ports
during resets and the rules where requests meet in *Interface of the
fail-bitmap sort-merge unit*. This specification cites that guide by section
and does not repeat it. Figures that have not been measured yet are marked as
estimates. A measured figure names the run that gave it, and the runs are
kept in *Run records of the fail-bitmap sort-merge unit*.

Sizes
-----

The package ``fmu_pkg`` holds the sizes that both levels share.

==================  =====  ====================================================
Name                Value  Meaning
==================  =====  ====================================================
BUCKET_DEPTH        8      Records of one bucket in a run table (8 to 16 allowed)
BUCKETS             32     Buckets of one run table
RUNS_PER_BUCKET     3      Runs that one bucket may spill in a window
RUN_WORDS           4      64-bit words of one run (BUCKET_DEPTH / 2)
SLOT_WORDS          4      64-bit words of one slot (RUN_WORDS)
SLOTS               256    Run slots in the spill buffer (1024 / SLOT_WORDS)
SLOT_BITS           8      Width of a slot number (log2 SLOTS)
SLOTS_GUARANTEED    32     Slots reserved for each partition (SLOTS / 8)
SLOTS_SHARED        128    Slots that every partition may draw on (SLOTS / 2)
SLOTS_PER_PART_MAX  128    Slots that one partition may hold (SLOTS_GUARANTEED + 3 SLOTS / 8)
TOKENS_MAX          2      Unspent slot tokens that a partition may hold
CREDIT_ROOM         4      Beats a credit receiver can still take while ready is 1
QUEUE_ENTRIES       256    Half of a lane queue, which holds 512 entries
==================  =====  ====================================================

BUCKET_DEPTH was set to 8 at trial synthesis (see `Trial synthesis`_). It
changes the window size and the spill rate. A slot holds a single run, and the
1,024 words of the spill buffer therefore give 256 slots at a depth of 8 and
128 at a depth of 16. The slot number, the guaranteed slots and the shared
pool follow from the depth.

The block holds twelve SRAM macros of the kit, each behind a wrapper.

==================  ==============  ================================  =================
Instances           Level           Macro (wrapper)                   Use
==================  ==============  ================================  =================
u_table0, u_table1  each partition  RM_IHPSG13_2P_512x32_c2_bm_bist    Run tables
                                    (``fmu_sram_2p``)
u_spill0, u_spill1  top             RM_IHPSG13_1P_512x64_c2_bm_bist    Spill buffer
                                    (``fmu_sram_1p``)
u_llbuf0, u_llbuf1  top             RM_IHPSG13_2P_512x32_c2_bm_bist    Line-list buffer
                                    (``fmu_sram_2p``)
==================  ==============  ================================  =================

Ten macros are two-port and two are single-port. Each wrapper drives the
macro's functional pins from registers on a gated clock, captures the read
data in a register against the macro pins, ties A_DLY, B_DLY and every
bit mask high, and clocks the BIST port with the functional clock. The
flow places each capture register and its enable mux just outside the
macro edge under the read pin before global placement, so that a read pin
drives a few microns of wire (at most 25.5 fF against its 64 fF limit in
release 1.1).

Partition
---------

Ingest
~~~~~~

The fail port registers sit at the north edge of the partition, next to the
pins. The input budget is then spent on a short wire, and the path down to the
bucketer has a whole cycle. The key of each record is formed with
``record_to_key`` and the key order of its pass. A record whose site[3:2]
differs from ``part_id`` is dropped and counted by a saturating 16-bit counter
on the ingest queue's gated clock, which drives ``drop_count`` from a
register. The ``in_last`` of a dropped record still ends the pass. The bucket
of a record is key[29:25], that is {site[1:0], bank[3:1]}, which makes bucket
order the same as key order.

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
holds a slot token. Full buckets wait in a queue in the order in which they
filled. The push into that queue is registered, and a burst therefore starts 2
edges after the write that fills its bucket. When the burst starts, the count
of the bucket returns to 0 and port B reads its slots, one an edge, into one
of two spill sorters. Each sorter is an insertion sorter one bucket deep. The
sorted run leaves on the spill link as RUN_WORDS write beats with the token's
slot, and the runs leave in the order in which their bursts started.

The two sorters let the next bucket be read while the last run is still
being sent. With one sorter, a spill kept the sorter busy for about 18 edges
(8 reads, the pipeline, the sort and 4 beats), and the ingest stalled behind
it on the next full bucket (see `Throughput`_).

The ingest may write slot k of a spilling bucket only after the burst has
read slot k, because the wrapper leaves the read data undefined when both
ports meet on one address in one cycle. A record for a full bucket waits
until the burst of that bucket has started.

A full bucket with no token waits while ``sp_rsp_noslot`` is 0, because a
grant is coming. A record for a full bucket that cannot spill at all closes
the window early, as set out in the interface guide, section *Windows and
passes*.
Buckets that are still queued for a spill when their window closes are taken
off the queue. Their records stay in the table and leave with its drain.

With 256 slots the workload run no longer closes a window for want of a
slot. The table below was counted by an instrumented build of the
workload run, on the RTL before and after commit d0ecf7b (run record *Spill
slots of one run and the 910 um partition*). More buckets now reach their
third run, which is the expected limit of a hot bucket.

========================================  ==========  ==========
Workload run                              128 slots   256 slots
========================================  ==========  ==========
Window closes                             141         95
Early closes for want of a slot           115         0
Early closes at three runs                10          79
Passes marked partial                     16 of 16    16 of 16
Output rate (entries per clock)           2.0         2.0
========================================  ==========  ==========

Windows
~~~~~~~

A window holds at most (RUNS_PER_BUCKET + 1) x BUCKET_DEPTH = 32 records of
one bucket, three runs and a full table bucket, and so at most 1,024 records
in all. A longer pass, or one whose records gather in a few buckets, is cut
into several windows. The slot supply can cut it sooner. Once one window of a
pass has closed early, the lists of every later window of that pass are
partial too, the last one included. The engine must then count the distinct
records of one line over the lists of the pass.

Drain
~~~~~

When a window closes, the ingest stalls until the tables swap. The tables
swap once all of the following hold:

- The spill bursts of the closed window have read its table, and no read is
  left in the three-stage read pipeline.
- The drain has moved every bucket of the last window out of its sorter
  into its output buffer, so the bucket counts are free.
- Each head has requested every run of the last window and has none
  outstanding, so the runs and their slots in the spill buffer are free.
- No window waits behind the merging one, and no drain start is pending.

The last window may still be merging at the swap. Runs of the closed window
that are still being sorted or sent at the swap are marked in the spill unit
until the link takes their last beat, and the window's drain starts once
every marked run has left the partition. A refill request of a window
therefore never reaches the top ahead of the write beats of its runs.

Buckets are read in order through port B into the drain sorter, an insertion
sorter one bucket deep. A bucket leaves only after all of its records have
entered. Because every key of bucket b+1 exceeds every key of bucket b, the
sorter takes in the next bucket while it gives out the current one, and its
output is one sorted stream. A drain may start while the merge still takes
the last window. The window then waits behind it, as set out below, and its
records leave on ``ms_*`` only after the last beat of the previous window.

Merge and refill
~~~~~~~~~~~~~~~~

The merge has four inputs: the drain sorter and three spill heads. Head h
replays, bucket by bucket, the h-th run that the bucket spilled in the window.
The merge-compare loop takes the lowest of the four head keys in one cycle.
The comparisons between head registers are kept in flip-flops, which leaves
the loop with one comparator level and a one-hot select. Duplicates are
dropped in the next stage. A head may be passed over only once it is known to
hold nothing lower. An empty head with a run still to come therefore stalls
the merge until its refill arrives.

Each head has a prefetch FIFO of RUN_WORDS + 4 words for head 1 and
RUN_WORDS + 2 words for heads 2 and 3, which is 8 and 6 words at a depth of 8.
A head requests the next run only when its FIFO can take all of it, because
the partition must take every response beat. The spare words let the
request go out while the last run is still being read. With a FIFO of
RUN_WORDS alone, a head waits out the whole refill latency between two runs
and the merge falls well short of one record per clock. Head 1 gets the
larger FIFO because it replays the first run of every spilled bucket.

A window whose drain starts while the merge still takes the last window
waits behind it. The drain reads its table and loads its first bucket into
the sorter, but holds that bucket there until the merge has ended the last
window. The heads request its runs under the same rules (one run outstanding
for each head, and only when the FIFO can take all of it) and keep its words
in their FIFOs behind those of the merging window. Each head counts the
words of the waiting window. Until the merge ends the last window, every
source shows the merge only that window's records and then reports done. At
the edge that ends it, the waiting window becomes the merging one. The
refills of a window therefore overlap the merge of the last one, and the
merge does not wait out the refill latency at every window.

At most one window waits. Because the tables swap only after every run of
the last window has been read back, a partition holds the spill slots of two
windows at most (the one filling and the one swapped before it). The model's
bound of 14 runs for a window that must not close early for want of a slot
(two windows in flight, with the unspent tokens, inside the 32 guaranteed
slots) therefore holds. At most three windows lie between their swap and
their last beat on ``ms_*``: one whose last beat is still in the stream, one
merging and one waiting or about to start. An assertion in the bucketer
checks this bound, and one in each head checks that a drain start finds no
run outstanding.

The merged stream leaves on ``ms_*`` with its window marks (``ms_partial``,
``ms_pass_end`` and ``ms_colmajor``). The marks are taken when a window
starts merging and travel with its records through the duplicate stage. They
therefore stay constant over the beats of a window, although the marks of
a waiting window are loaded at the edge that ends the merge of the last one,
before the last one's final beat has left.

Top
---

Spill-buffer allocator
~~~~~~~~~~~~~~~~~~~~~~

The spill buffer is two single-port banks (``u_spill0`` and ``u_spill1``, each
an ``fmu_sram_1p`` of 512 x 64). Word w of slot s is held in bank w[0] at
address {s, w[k-1:1]} with k = log2(SLOT_WORDS), which is {s[7:0], w[1]} at a
depth of 8. A slot fills its rows in both banks and no word is left unused.
Each run is split evenly over both banks, and a burst alternates banks beat by
beat. Each bank serves one word per edge, taken round-robin among the write
and read engines of the four partitions.

The allocator grants tokens ahead of need. It draws a partition's slots from
its 32 guaranteed slots first and then from the shared pool. A slot becomes
readable after its last write beat and is freed after its last word has been
read. Every run is one slot, so the allocator keeps no chains. The token and
``sp_rsp_noslot`` rules are in the interface guide, section *Spill link*.

The allocator grants at most one token an edge, round-robin over the
partitions. Two trees of pairwise choices, one level per slot bit (eight
levels for 256 slots), find the lowest and the highest free slot of the
registered free mask, and both results are registered a cycle ahead of the
grant. A grant takes the lowest candidate unless the previous edge granted
that slot, and the highest one otherwise. Both candidates were free one edge
before, and since then only the previous grant can have taken a slot, which
leaves the chosen one free. A slot freed at an edge becomes a candidate at the
next one. When the buffer is full or nearly so, a free can therefore reach a
waiting partition one edge later than before, and slots are handed out in the
order 0, 255, 1, 254 and so on from reset. No rule of the spill link depends
on the slot number or on when a token arrives. The search in the cycle of the
grant itself missed setup by 0.140 ns at the slow corner on the routed top of
the first pass (run signoff fmu_top of 11:39). A plain loop over the free
bits, then 128, was mapped as a ripple of about 120 levels and missed the
period by 4.30 ns (run top-place of 21:45). Synthesized alone (Yosys and ABC
at the slow corner, no wires), the allocator went from 34,382 um2 and 4.978 ns
register to register at 128 slots to 62,023 um2 and 5.077 ns at 256 slots (run
record *Spill slots of one run and the 910 um partition*). The count of
shared-pool slots in use is a register that follows each grant and free,
because a sum over the four partition counts sat on the grant loop and missed
by 0.66 ns (run top-place of 22:31). Word w of a run lies in bank w[0]. Only
bank 1 therefore carries last words, and at most one slot is freed an edge.

Each partition's link end at the top (``fmu_spill_link``) queues the write
beats of its runs in order and offers the head of the queue to its bank from
a register, so that the bank arbiter starts from flops. Without that
register the path from the write queue through the arbiter into the
wrapper's input register missed by 1.25 ns after repair (run top-place of
22:08). The link serves the refill requests of its partition one at a time.
It loads one request into its refill register, taking heads 1 to 3 in turn,
and offers the words of that slot to the banks from the register. A word is
offered only once the written bit of the slot has been sampled into a
register, so a refill read reaches the bank at least one edge after the
write of the last word of the run.

Line-list builder
~~~~~~~~~~~~~~~~~

The top has one builder for each partition. It finds the line boundaries in
the merged stream (key[31:10] for row-major passes and key[31:14] for
column-major passes) and holds one entry back until the next beat shows
whether that entry ends its line. It turns each key back into a record with
``key_to_record`` and writes it into the partition's queue. The two spare
thresholds reach the lanes, which form the counts and flags, from the ring
through registered copies.

Each builder takes the merged stream into a stage of 2 x CREDIT_ROOM = 8
entries. It keeps ``ms_ready`` at 1 only while the stage, the entry held
back and the beat in the port register leave room for CREDIT_ROOM more
beats. The port register must be counted, because a non-owner partition's
stage is not drained while its lane is stalled, and up to 3 beats still
arrive after ready falls.

Line-list buffer and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffer ``u_llbuf0`` serves lane 0 (partitions 0 and 1) and ``u_llbuf1`` serves
lane 1 (partitions 2 and 3). Each buffer holds one queue of 512 entries (twice
QUEUE_ENTRIES), which belongs to one of the lane's two partitions at a time
and passes to the other only when it is empty. Port A writes one entry per
edge into the queue and port B reads one per edge for the lane. Entries of the
other partition skip the macro. They ride three registers beside the macro
read, so that they reach the output in the order in which they were built. In
one edge a lane can therefore take two entries, one written and one passed by,
and the queue builds a reserve that covers the gaps of either partition. A
passed-by entry goes first until the queue is three quarters full, and the two
partitions then take turns. Neither partition is starved.

A plain queue for each partition, written round-robin, was built first. It
wrote a single entry per edge against one read. An edge without a write was
therefore lost output, and the queues held a reserve of 0.8 entries on
average. Together with the single spill sorter it held the workload to 1.68
entries per clock (bench run at 5f4c240).

A buffer word holds only 32 bits. Because site[3:2] is the same for every
entry of a queue, those two bits carry a code instead (inside a list, end of a
list, end of a window, or an empty entry), and the read side puts the site
back. The window flags (partial, pass end and key order) go into a small
flip-flop queue beside each buffer queue. The count and the must-repair flag
are formed in the lane as a list leaves, which is why the threshold applies as
it stands when the last entry leaves. A read takes three edges (wrapper
register, macro read and capture register). Each lane therefore keeps a skid
buffer of 4 entries in front of its output register and can read ahead while
``ll_ready`` is 0. The output registers sit at the east edge.

A spare threshold of 0xFF (ring register ``THRESH_ROW`` or ``THRESH_COL``)
means that must-repair is never set for lists of that key order, whatever
their count. Every other value flags a list whose count exceeds it (the
interface guide, section *Line-list output*). Each lane decodes 0xFF from the
same core copies of the thresholds that its count comparison reads, so 0xFF
takes effect at the lanes in the same edge as any other value. A list at the
ports holds at most 32 entries (see `Windows`_), so the ports cannot show the
difference between 0xFF and a plain comparison. The lane test covers it.

MBIST
~~~~~

The controller (``fmu_mbist_ctrl``) broadcasts a pipelined command bus
(operation, port, address and a one-bit data background) to a collar
(``fmu_mbist_collar``) beside each macro. The collar drives the macro's BIST
pins from registers, compares the captured read data and keeps a sticky fail
bit. The controller runs March C- on port A of all twelve macros at once and
then on port B of the ten two-port macros. It starts 5 edges after the core
reset is released, because the synchronizer that carries ``mbist_mode`` to it
is itself cleared by the synchronized reset. The results are captured in the
ring domain when the session ends and survive the core reset that ends it.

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

Each single-bit crossing goes through ``fmu_sync``. Multi-bit values cross
only while they hold still, under a synchronized flag.

A register that one reset clears asynchronously can change at any point of
the cycle of a register outside that reset, so such a register takes it only
under a protocol that drops a value taken while the reset asserts:

- The core takes the ring-side thresholds into ``taken_row`` and
  ``taken_col`` at the edge that sees the toggle change, and passes them to
  the copies three edges later, only if the resampled ring reset
  (``u_core_ring_level``), sampled at the edge after the take, is still
  released. A ring reset in between drops the value, and the copies take the
  default. Each take moves through three stages of its own, each with a
  valid bit, so a later write never delays an earlier one. This matters in
  test mode, where frames can follow each other on consecutive core edges.
- The ring takes the twelve fail bits into ``mbist_taken`` at the first
  ``ring_clk`` edge that sees the session's end, and makes them the results
  three edges later, only if ``session_done``, sampled at the edge after the
  take, still stands. A core reset in between leaves the results cleared.
- The core half of the snapshot takes the counters on an enable from
  registers that the ring reset clears. The ring reads the copy only after
  an acknowledge that follows the take, and the ring reset clears the ring
  side's request and valid flag.

``make reset-crossings`` elaborates the top and fails on any other register
that samples a register which a reset that does not clear it clears
asynchronously, apart from the first stages of synchronizers (see
`Testbench runs`_).

Clocks, resets and modes
------------------------

==========  ==========================================  ===============================
Clock       Period                                      Drives
==========  ==========================================  ===============================
core_clk    8.333 ns (func, mbist), 40 ns (test modes)  Everything but the ring
ring_clk    40 ns, asynchronous to core_clk             The ring node
==========  ==========================================  ===============================

In shift and capture (``test_mode`` = 1) the ring registers are moved onto
``core_clk`` through the ring clock mux (``fmu_clock_mux``, an
``sg13g2_mux2_1``), so that every scan flop shifts and captures on one clock
at 25 MHz.
The timing constraints disable the mux input that ``test_mode`` deselects.

=======  ======================================  =============================================
Mode     Static inputs                           Timed paths
=======  ======================================  =============================================
func     test_mode 0, scan_en 0, mbist_mode 0    Functional paths
mbist    test_mode 0, scan_en 0, mbist_mode 1    Controller, collars and the macros' BIST pins
shift    test_mode 1, scan_en 1, mbist_mode 0    Scan chains at 40 ns
capture  test_mode 1, scan_en 0, mbist_mode 0    Functional paths at 40 ns, ring on core_clk
=======  ======================================  =============================================

``mbist_mode`` drives the macros' BIST_EN pins as a static select and starts
the controller through a synchronizer. It is changed only while the core reset
is asserted, so that no macro is accessed around a change of BIST_EN. The
layout flow also times func with ``scan_en`` left free, so that shift paths
get hold repair too. Sign-off times the four modes above. In capture the
ring registers and the core registers that they read or feed share
``core_clk``, so the snapshot copy, the MBIST results, the threshold copies
and the synchronizers' first stages are timed for setup and hold like any
other path. The top's flow repairs hold with ``test_mode`` at 1 and
``scan_en`` left free, which covers shift and capture together. The
partition has no capture mode of its own: with ``scan_en`` at 0 its paths
are those of func, which sign-off times at the shorter period.

Resets
~~~~~~

Both resets are asserted asynchronously and released through an
``fmu_reset_sync`` in each place they clear. ``core_rst_n`` has one in each
partition and one in the top. ``ring_rst_n`` has two in the ring node, one on
``ring_clk`` for the ring registers and one on ``core_clk`` for the core half
of the snapshot. In test mode the synchronizers pass the reset straight
through, so that scan controls it. The core copies of the thresholds are not
cleared by the reset. Two more ``core_clk`` stages (``u_core_ring_level``)
sample the output of the core synchronizer, and the copies load the default
at each core edge where that sample is low. A threshold that the core took
while the ring reset asserted is dropped (see `Register ring`_). The lanes and ``ll_repair``, which
the ring reset does not clear, decode the copies without a register, so the
copies must change only at a core edge.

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
     - The core domain. The lanes take the default thresholds within 6
       core clock edges of the assertion of ``ring_rst_n``. The copies change
       at the 3rd core edge after the assertion, or the 4th when the first
       stage resolves one edge late, and never between edges.
     - 3 ``ring_clk`` periods

With both resets asserted the whole block is cleared, and the two may be
released in either order.

The 4 edges after the core release cover the two synchronizer stages, the
register that marks the first edge out of reset, and the ready register. A
release so close to an edge that a synchronizer resolves one edge late delays
ready by one more edge, and the partitions and the top may differ by that
edge. The core reset clears its registers at once. Its length only has to
outlast an SRAM access in flight at the assertion and let each clock-gate
latch take its cleared enable, and both take under two periods. The ring reset
must last until the core half of the snapshot handshake has seen the ring's
request fall and returned to idle, which takes about 3 core periods (25 ns),
well inside one ring period. Otherwise the ring could take a stale acknowledge
after its release.

Trial synthesis
---------------

The partition and the top were synthesized with the flow's own stages at the
slow corner (1.08 V, 125 C). The ABC area script is used, because it is the
one that maps for delay in this PDK. Cell counts below are standard cells
without the SRAM macros.

Partition
~~~~~~~~~

BUCKET_DEPTH was tried at 8, 12 and 16 before it was set.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 11 10 14 19

   * - Run
     - Depth
     - Cells
     - Buffers
     - Flops
     - Area (um2)
     - RTL
   * - part-synth of 21:00
     - 16
     - 45,935
     - 4,721
     - 7,177
     - 718,800
     - of 20:41
   * - part-synth of 21:00
     - 12
     - 39,741
     - 3,388
     - 6,377
     - 623,800
     - of 20:41
   * - part-synth of 21:00
     - 8
     - 33,640
     - 2,946
     - 5,641
     - 540,500
     - of 20:41
   * - part-synth of 22:12
     - 16
     - 49,016
     -
     - 7,040
     - 735,500
     - of 21:55
   * - part-synth of 22:12
     - 8
     - 35,826
     - 3,154
     - 5,415
     - 544,800
     - of 21:55
   * - part-place of 22:44
     - 8
     - 35,450
     - 3,141
     -
     - 547,432
     - 128 slots
   * - part-place of 00:36
     - 8
     - 36,243
     - 3,189
     -
     - 566,193
     - dc66153

The requirements estimate 16,000 cells for a partition, and no depth from 8
to 16 comes near it. BUCKET_DEPTH is set to 8, the depth nearest the
estimate. The sign-off size check allows 1.5 times the planned 32,000 cells
of a partition, which is 48,000 cells. Depth 8 passes that bar with room, and
depth 16 (49,016 cells in run part-synth of 22:12) would fail it. A depth of
8 halves every run, so a partition spills twice as often and a window holds
half as many records of one bucket. The output rate does not depend on it
(see `Measured rate`_).

The counts exceed the estimate for these reasons:

- Flip-flops take about a third of the area. At depth 16 the largest units
  were the bucketer (149,000 um2), the spill sorter (78,000 um2), the drain
  sorter (74,000 um2), each of the three heads (72,000 um2), the drain
  (72,000 um2) and the merge (45,000 um2).
- Mapping for delay at the slow corner gives many small cells. With the
  stock ABC script the RTL of 21:55 maps to 26,940 cells at almost the same
  area (542,100 um2).
- Scan replacement adds about 15 um2 to each flop, and each flop without a
  reset gets its own tie cell (4,672 tie-high cells in run part-place of
  22:44).
- Repair and timing-driven placement add buffers.

A plain synthesis with Yosys (flattened, slow library, no scan, no buffers)
gives 21,412 cells and 438,000 um2 at depth 8, and 28,533 cells at depth 16.
Even that floor is above the estimate. From the synthesized netlist to the
placed one, scan, ties and repair raise the partition from 36,243 cells and
566,193 um2 to 41,691 cells and 668,185 um2, a growth of 1.18 in area (run
part-place of 00:36, the same factor as in run part-place of 22:44). The
partition floorplan sizes its rows with that factor.

Top
~~~

The top's own logic counts every cell outside the partitions and the
macros.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Design
     - Method
     - Cells
   * - 128 slots
     - placed, run top-place of 22:48
     - 33,102
   * - 256 slots
     - placed, run top-place of 00:39
     - 36,457
   * - 256 slots, registered free-slot candidates
     - placed, run make-results of 8589f42
     - 36,757

The requirements estimate 11,500 cells. The credit queues of D6 took about
11,400 cells at a room of 8, which is why the room is 4 (see `Changes
against the architecture plan`_ and the run record *Top placement and the
spill-path fixes*). Between runs top-place of 22:48 and 00:39 the top grew
by 3,355 placed cells, mostly for the 256-slot allocator and the wider slot
numbers in the link queues. The placed top of run top-place of 00:39 holds
6,003 flops, and the same causes as in the partition (mapping for delay,
scan flops, ties and repair) take it far above the estimate. The first
placed top grew to 1.34 times its synthesized area (run top-place of 22:25),
and the top floorplan uses that factor.

The sign-off size check allows 1.5 times the planned 23,000 cells in the
top's synthesized netlist, which is 34,500 cells. In run top-place of 00:39
that netlist held 30,077 cells, the four macros and the four partition
instances included. The size check counts cells with buffers and ties
aside. It passed on both levels with 32,886 cells in the partition and
27,918 in the top (runs signoff fmu_part of 01:02 and signoff fmu_top of
03:10).

The delay cells of `Hold budgets`_ (about 480 in each partition and 1,190 in
the top) are inserted with the clock tree and are not in any count above.

Floorplan
---------

The four partitions stand side by side along the north edge, all in R0. The
spine of top logic and its four macros runs along the south edge. Fail inputs
enter on the north edge above their partitions, the line-list output leaves
on the east edge, and clock, reset, ring, scan and MBIST pins are on the south
edge.

Inside a partition, ``u_table0`` is placed at the north-west corner and
``u_table1`` below it, both R0 with their pins facing south. A band of 80 um
between them holds the port registers and collar of ``u_table0``. The tables
block Metal1 to Metal3 and carry their supply columns on Metal4, and Metal5
runs east-west. Every north-south net therefore passes through a channel on
the east side of the macros. A soft blockage keeps the placer out of that
channel beside the tables, while repair may still put buffers there. The fail
port pins (``in_*``) are on the north edge above the channel. The ingest,
bucketer, sorters, merge and link logic fill the band below ``u_table1``, next
to the south edge where the other pins are, in groups from west to east: the
BIST bus with ``bist_fail`` and ``drop_count``, the merged stream, clock,
reset and test pins, the spill requests and the spill responses.

In the spine the four macros stand in one row along the south edge, facing
north (MX), with ``u_llbuf0`` in the west, ``u_spill0`` and ``u_spill1`` in
the middle and ``u_llbuf1`` in the east. The allocator sits above the spill
buffer, the lane logic above each line-list buffer and the output registers at
the east edge. Each partition's interface registers sit under its south pins.
Each fail pin of the top stands straight above the partition pin that it
drives, in a band of 10 um and 4 rows above the partitions that holds the fail
inputs' hold buffers and diodes. The partition band, channels included, is
blocked for placement. The south pins pass through the gaps between the
macros: ``scan_in``, ``scan_en`` and ``test_mode`` in the west gap,
``core_clk`` in the middle of the central gap with ``core_rst_n`` and the
MBIST pins, and ``scan_out`` and the ring pins in the east gap. The ``ll_*``
pins are on the east edge beside the spine.

Lane 0's prefetch queue stands above ``u_llbuf0`` in the west, while its
list counters feed the output registers at the east edge. The lane's pop
gate, which combines ``ll_ready`` with the lane's valid flag, serves both,
and the placer puts it beside the queue. The paths from ``ll_ready`` to the
list counters then run 2.6 mm west to the gate and 2.4 mm back, about 1.5 ns
of buffered wire, and missed setup by 0.100 ns (run signoff fmu_top of
15:57). After its setup repair the top's placement stage therefore copies
such detours: on each path within 0.3 ns of missing, a run of logic cells
that stands more than 800 um from the cells before and after it, while those
two stand closer to each other, is copied beside the cells after it. The
first copy reads the output of the cell before the run directly, each later
copy the copy before it, and every other input the same net as its original,
so the copies compute the same functions; the path's next pins move to the
last copy. Registers, clock gates and macros are never copied. Up to three
rounds run, each followed by buffering of the copies' long input nets, and
setup repair runs once more after them.

Cell area
~~~~~~~~~

Utilization here is standard-cell area, without fill and decap, over the row
area that no macro, partition or hard blockage covers. The plain channels
between partitions are blocked. Both levels count the placed cells, after
scan replacement, ties and repair, and each floorplan sizes its rows from the
synthesized area times the growth measured at placement.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 16 12 20

   * - Level
     - Synthesized area
     - Growth
     - Placed area
     - Placed utilization
     - Run
   * - Partition
     - 566,193 um2
     - 1.18
     - 668,185 um2
     - 53.0%
     - part-place of 00:36
   * - Top, own cells
     - 483,169 um2
     - 1.34
     - not reported
     - 53.7%
     - top-place of 00:39

The partition's placed cells cover 1,261,505 um2 of free rows. Sizing the
partition from its synthesized area alone left it at 62.5% (run part-place
of 22:12).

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

Metal2 and Metal4 carry the vertical tracks. Half of them are counted as free
for through nets, because the channel also holds the fail port registers and
repeaters, and their pins, vias and the macro halo take the rest. The
floorplan reserves 72 um for 150 nets at a pitch of 0.48 um, which leaves
room for 8 nets more than the count above. That channel alone would make the
partition die 777 um wide. The partition is wider than that for the outline
(see `RTL freeze and the derived outline`_). The tables end at x = 690.29 um
and the frozen core at x = 955.20 um, so the channel beside them is 264.9 um
wide.

Outline
~~~~~~~

The outline follows from the relations below. A two-port macro is 685.49 x
219.77 um and a single-port macro is 784.48 x 191.34 um. The partition core
sits on the 0.48 um site and 3.78 um rows, with a margin of 10 sites at each
side and one row at the top and bottom. The top core has a margin of 20 um
and a halo of 10 um around each macro and partition.

::

   partition core width    W_c = 910.08 um (910 um on the site grid)
   partition die width     W_p = W_c + 2 x 4.80                         = 919.68 um
   table rows blocked      B   = 126 rows x 3.78 x (685.49 + 10)        = 331,246 um2
   partition core height   H_c = (1.18 A_p / 0.53 + B) / W_c            = 1,750.14 um (463 rows)
   partition die height    H_p = H_c + 2 x 3.78                         = 1,757.70 um
   top core width          W_t = 4 W_p + 3 x 15 + 2                     = 3,725.72 um
   die width               W   = W_t + 2 x 20                           = 3,766 um
   rows in the macro row   M   = W_t x 229.77 - macros with their halos = 207,911 um2
   spine above the macros  H_s = 2 x 10 + (1.34 A_t / 0.53 - M) / W_t    = 292.1 um
   die height              H   = 2 x 20 + 219.77 + H_s + H_p            = 2,310 um
   aspect ratio            W / H                                        = 1.63

A_p is the partition's synthesized area of 566,193 um2 (run part-place of
00:36) and A_t the top's synthesized area of 483,169 um2 (run top-place of
00:39). The channels between partitions are 15 um, below the
specification's 25 um. The four top macros take 2,939.94 um of the 3,725.72
um core width, and the south pins pass through the gaps between them.
The top place run checks the outline against its targets, and run top-place
of 00:39 passes all 6 of them.

The die width is set by the partition width, and the height then follows
from the two areas at 53%. With the partition only as wide as its channel
needs, the partitions grow tall and the die comes out near 1.36:1 (run
top-place of 22:25, with partitions still sized from their synthesized
area). The partition core width is therefore set by hand, so that four
partitions and the spine keep the die near the required 1.6:1. It was 880
um until the 256-slot allocator and the wider link queues grew the top.
At 880 um the larger top fell to 1.53:1, and the width is now 910 um.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Partition width
     - Partition die (um)
     - Top die (um)
     - Runs
   * - 768 um
     - 777.12 x 1,780.38
     - 3,200 x 2,350 (1.36:1)
     - part-place of 22:12, top-place of 22:25
   * - 850 um
     - 859.68 x 1,833.30
     - 3,526 x 2,396 (1.47:1)
     - part-place of 22:31, top-place of 22:41
   * - 880 um
     - 889.92 x 1,769.04
     - 3,647 x 2,315 (1.58:1)
     - part-place of 22:44, top-place of 22:48
   * - 880 um, 256 slots
     - 889.92 x 1,818.18
     - 3,647 x 2,387 (1.53:1)
     - part-place of 00:26, top-place of 00:29
   * - 910 um, 256 slots
     - 919.68 x 1,757.70
     - 3,766 x 2,310 (1.63:1)
     - part-place of 00:36, top-place of 00:39

RTL freeze and the derived outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit on which the first layout pass was built,
with the registered MBIST running flag and the snapshot fix of that pass. A
later RTL change needs a reason from a report, a review or a failing test.
Two changes have been made since, each with a report of the first layout
pass as its reason. They are the registered free-slot candidates of the
allocator, for the setup of the top (run signoff fmu_top of 11:39), and the
idle clock gates, for idle power (run idle-power of 11:18). The run record
*First and second layout passes* gives both reports.

The first layout pass was built on the trial outline of `Outline`_. The
frozen outline is derived from the final cell areas of that pass, at 53%
and about 1.6:1. The final areas count every standard cell of the routed
database (scan, ties, clock tree, repair, hold and antenna cells) and leave
fill out. The relations are those of `Outline`_, with the partition core
width chosen for the aspect ratio and a north band of 10 um plus 4 rows
above the partitions, which holds the hold buffers and diodes of the fail
inputs.

::

   partition final area    A_pf = 743,895 um2 (part-final of 05:07, 58.97% of the trial rows)
   top final area          A_tf = 739,163 um2 (top-final of 04:27 after repair at global route)
   partition core width    W_c  = 950.40 um
   partition core height   H_c  = (A_pf / 0.53 + B) / W_c, on whole rows   = 1,825.74 um (483 rows)
   partition die           W_p x H_p                                      = 960.00 x 1,833.30 um
   top core width          W_t  = 4 W_p + 3 x 15 + 2                       = 3,887.00 um
   spine above the macros  H_s  = 2 x 10 + (A_tf / 0.53 - M) / W_t         = 315.8 um
   die                     W x H = (W_t + 40) x (40 + 219.77 + H_s + H_p + 25.12)
                                                                          = 3,927 x 2,434 um
   aspect ratio            W / H                                          = 1.61
   die area                                                               = 9,558,318 um2

M is the row area of the macro band, 244,967 um2 at this width. The top's
area is taken from its database after the repair at global route, because
its final stage had not ended when this outline was derived, and the final
repair adds few cells. The flow asks for channels of 15 um between the
partitions. Each partition is placed on the 0.48 um site grid, which makes
the channels 15.36 um, and the four partitions and three channels take
3,886.08 um of the 3,887 um core width. The partitions stand at y = 551.88
um, and the spine between the macro row and the partitions runs from 242.45
to 551.88 um. The four macros take 2,939.94 um of the core width and leave
three gaps of about 315.7 um.

The locked limits hold both die areas to at most these figures as goals. The
top's flow settings carry the die with ``OUTLINE_FROZEN`` set, and the
partition's floorplan takes 960.00 x 1,833.30 um (core 950.40 x 1,825.74 um,
1,980 sites by 483 rows) and still prints the outline that its synthesized
area alone would derive. The outline holds 53% of the final cells, and
placement therefore fills less. The first layout pass grew from placement
to its final database by 59.0 / 53.0 in the partition and 58.8 / 51.3 in
the top, and the placement check expects 47.6% and 46.2% on this outline.

Clock tree and power
--------------------

The limits are 5.1 ns of insertion delay and 0.7 ns of skew from the
``core_clk`` pin to every flop and macro across both levels. The top tree is
laid out by the flow's own script, so that the common path is long and
pessimism removal covers most of it. A trunk of ``sg13g2_buf_16`` buffers, at
most 500 um apart, runs from the ``core_clk`` pin up the central macro gap to
a hub in the middle of the spine. From the hub, branches with the same number
of buffers run west and east along the spine and up to the four partition
clock pins, so that the pins see the same delay. The last buffer of each
branch also drives a face buffer for the top registers that face only that
partition and stand within 300 um of its sides. Each partition clock pin and
its facing registers thus hang on one buffer. A second hub beside the first
feeds the other top registers, the clock gates and the ring clock mux. A clock
gate with at least a quarter of its registers across the middle of the die
gets a twin that clocks those registers. The tree builder then builds the
trees below the face and spine buffers and the gates, in clusters of at most 8
sinks, because the kit's fanout limit of 8 binds the clock nets too.

=====================================================  ===================
Budget                                                  Value
=====================================================  ===================
Partition tree, clock pin to its flops and macros       2.0 ns, skew 0.4 ns
Spread between the four partition clock pins            0.1 ns
Top, core_clk pin to each partition clock pin           at most 2.9 ns
Total skew across both levels                           0.5 ns (0.2 spare)
=====================================================  ===================

The top's own flops and macros are balanced into the window of latency that
the partitions' timing views give. A balance session splits every tree buffer
that drives more than 8 loads into twins, and clocks each top macro from a
twin of the leaf buffer nearest its clock pin that clocks the wrapper's own
registers. It then puts chains of ``sg13g2_buf_4`` ahead of each tap until the
mean clock arrival of the tap's registers at the slow corner is within 0.04 ns
of the partitions' registers, which lie at the arrival on the partition pin
plus the mean insertion delay of the partition's timing view. A face buffer is
matched to its own partition and every other tap to the mean of the four. If a
tap is already later than the partitions, chains go ahead of the partition
pins first. Because port budgets count from the mean clock arrival at the
registers, latency costs a port only its 5% derate, about 0.2 ns.

The branches to the four partition pins are alike in cells and length, but
the router lays them differently. Pins that the balance session sets within
about 0.01 ns on placement estimates can spread by several hundredths of a
nanosecond on the final extraction, which adds to the skew across both
levels. The top's ECO stage therefore reads the partition pins' arrivals on
its extraction. For each pin more than 0.01 ns earlier than the latest one,
it gives a smaller size to one of the two trunk buffers that feed that pin
alone, the one that brings it closest to the latest pin without passing it.
A ``sg13g2_buf_8`` in place of a ``sg13g2_buf_16`` adds about 0.03 ns as the
branch's first buffer and 0.06 ns as its last. On the routes of run make
signoff of bf72053, top, this brought the spread of the four pins from 0.073
to 0.016 ns at the slow corner.

The ECO stage routes its changes again, together with every net at a
partition pin or a port, and that reroute can lengthen nets that no repair
looked at. A touch-up stage therefore follows it on the ECO's own
extraction and changes only the cells that it names. A driver above 80% of
a slew or capacitance limit takes a buffer or inverter size whose limit is
four times its load, or a ``sg13g2_buf_8`` beside it for all its loads; a
``sg13g2_buf_1`` or ``sg13g2_buf_2`` that drives more than 30 fF on a
functional path within 0.1 ns of missing setup becomes a ``sg13g2_buf_4``,
and the repair sizes what is left; a gate input over the antenna ratio
gets a diode beside it, and a buffer there a larger gate; and each ring
output gets a ``sg13g2_dlygate4sd1_1`` ahead of its port buffer, for the
hold of the ring outputs in shift and capture, where the ring registers
run on core_clk and flat timing counts the partitions' registers in the
mean clock arrival. Every other cell stays locked while the new and
resized ones are legalized. In the make signoff of 3bebb9c the ECO's
reroute took one net from 0.17 to 0.50 pF in a detour round a partition,
and sign-off of that top read 8 pins over their slew limit, 11 over their
capacitance limit, one input over the antenna ratio and setup at
-0.065 ns, and flat timing read the ring outputs' hold at -0.014 ns in
shift and capture at the fast corner. On the same ECO'd database the
touch-up stage (top-final of 2026-12-28 15:33) left functional setup at
+0.069 ns, the worst slew at 81.4% and the worst capacitance at 81.9% of
their limits, and no net over the antenna ratio.

Every detailed route at the top ends with up to four antenna rounds, each
an ECO of its own: a diode beside each gate pin that ``check_antennas``
names, legalized with every other cell locked, the changed nets and the
nets at block pins and ports unrouted, and the router joining them again.
``repair_antennas`` on the detailed routes had left one net over the
ratio after each of its rounds, since each round's reroute broke another.

Inside the partition the tree builder builds one tree in clusters of at most 8
sinks with a buffer every 100 um. Before it runs, a clock gate whose
registers lie on both sides of the lower table gets a twin for the smaller
side, and a gate's registers that stand more than 400 um from the middle of
its registers, within 150 um of each other and fewer than half of them, get
a twin gate at their own middle. The ingest gate's drop counters by the
south edge are such a group, and without their twin the tree builder drove
them from a leaf 600 um away. Because it would clock the tables later than
the registers that capture their read data, the clock stage then moves each
table clock pin up its buffer chain to the net whose slow-corner arrival is
nearest that of the earliest register. The table inputs have setup to spare,
and their hold improves.

Metal2 to Metal4 are blocked over the tables, so a clock net that the tree
builder runs straight across the lower table takes a buffer in the east
channel at global route and goes round. The tree was balanced for the
straight wire, and the registers in the band above that table would arrive
0.2 to 0.3 ns after the others (record *Fifth layout pass, release 1.0*).
Global route therefore moves the input of each clock buffer in the channel,
and of each clock gate, whose registers arrive more than 0.05 ns after the
mean of the others, up the buffers that drive it, to the net whose arrival
brings its registers' mean nearest the others'. It does so twice on
placement estimates and once more on the global routes, and never past a
channel buffer, so that no clock net crosses the table.

Clock gates cut the clock to every group of registers that has nothing to do
in idle. Each is an ``sg13g2_slgcp_1`` behind ``fmu_clock_gate``, with its
test enable on ``test_mode``, which keeps all gates open in scan. Because the
gates sit near the root and see an early clock, each enable comes straight
from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Gate
     - Enable, and the terms it follows
     - Registers clocked
   * - ``u_gate_ingest`` (partition)
     - ``ingest_awake``: ``in_valid``, a beat in the port register, a valid
       queue head
     - Ingest queue and drop counter
   * - ``u_gate_tables`` (partition)
     - ``tables_awake``: a beat in the port register or the queue, a full
       bucket entering or waiting in the spill queue, a spill in progress, a
       closed window
     - Bucket counts and run slots of both tables, queue of full buckets
   * - ``u_gate_window`` (partition)
     - ``window_awake``: a beat in the port register or the queue,
       ``tables_awake``, a spill starting or in progress, ``window_busy``
       (while any window lies between its swap and its last beat on
       ``ms_*``)
     - Control of the spill sorters, the drain and the heads, and the
       sending registers of the spill link and the merged stream
   * - ``g_table_gate`` (partition, one for each table)
     - ``window_awake``
     - The table wrapper's port and capture registers, and the table's
       collar
   * - ``u_gate_spill`` (partition)
     - ``spill_awake``: a spill starting or in progress
     - Spill sorters and their input register
   * - ``u_gate_drain``, ``u_gate_heads``, ``u_gate_merge`` (partition)
     - ``merge_awake``: a drain starting, a window waiting behind the
       merging one, or a window in the merge until its end
     - Drain sorter with its skid queue and emit buffer, the words of the
       heads' prefetch FIFOs, and the merge-compare loop
   * - ``u_spill_clock_gate`` (top)
     - ``spill_clock_enable``: a request beat from any partition, a busy
       link or bank, a partition that may take a token, ``mbist_mode``
     - Spill links behind their receiving registers (write queue, bank
       offers, refill register, response registers), bank arbiters and
       allocator
   * - ``gen_spill_port_gate`` (top, one for each bank)
     - ``spill_clock_enable``
     - The spill wrapper's port and capture registers
   * - ``u_ll_clock_gate`` (top)
     - ``ll_clock_enable``: a merged-stream beat from any partition, a busy
       builder or buffer, entries in a lane's skid buffer, ``ll_valid``,
       ``mbist_mode``
     - Builders behind their port registers, line-list buffer control,
       lanes and output registers
   * - ``gen_llbuf_port_gate`` (top, one for each buffer)
     - ``ll_clock_enable``
     - The line-list wrapper's port and capture registers
   * - ``u_mbist_clock_gate`` (top)
     - ``mbist_awake``: ``mbist_mode``
     - MBIST controller, command register, the top's four collars,
       ``mbist_done`` and ``mbist_fail``

The top's spill and line-list enables include ``mbist_mode``, so that the
collars capture read data in MBIST. The macros themselves stay on the ungated
clock. So do the receiving port registers on both sides of every boundary, so
that the first transfer after idle is not lost (see D5), and with them the
credit-ready registers, the bucketer's window state and slot tokens, the
enable registers, the synchronizers and the top's copies of the drop counts
and the partitions' MBIST fail bits. The ring runs on its own clock. Before
these gates, 5,611 registers kept a running clock in idle (run idle-power of
11:18). With them, idle standard-cell power is 9.9% of full load on the
final netlists with parasitics (31.997 of 321.586 mW at the typical corner,
idle-power in own-checks of 02:50).

Every enable register resets to 1, so that the gates are open while the core
reset is asserted. A synchronized reset that powers up low never falls, and
a flop behind a closed gate would then keep its power-up state. Where an
enable is a state flag (such as the merge or spill activity), a separate
enable register follows the flag and resets to 1. The assertions in the RTL
check from the second edge after power-up, since the synchronized reset
still holds its power-up value at the first.

Partitions route signals on Metal2 to Metal5, with Metal1 for the cell rails,
put their grid on TopMetal1 with Metal5 straps over the macros, and present
their supply pins on TopMetal1. The top routes signals on Metal2 up to
TopMetal1 and distributes power on TopMetal2, which joins the partitions'
pins. The static IR drop of 3% is shared as 2.0% inside a partition and
1.0% in the top. Where a TopMetal2 line is wider than 5 um
and runs beside another for more than 50 um, the grid keeps 5 um between them
(the kit's TM2.bR), rings and straps included.

Antenna diodes
--------------

The sign-off antenna check reads each SRAM macro and, at the top, each
partition through its abstract. It counts the gate area that the abstract
gives for a pin, but not the metal inside the block up to that gate. On the
kit's SRAMs that inner wire alone takes up to 41% of the Metal3 limit of
200, so a wire outside the macro that the check passes can break the kit's
rule once the macro's own metal is added, and ``repair_antennas`` does not
see it. The kit's own antenna deck reads the whole GDS but counts a diode
or driver on a net as soon as any metal joins it, even where only a layer
above the one checked does, so it passes most such nets. The rule is
therefore met by construction, with a diode beside every input of a
hardened block:

- Each input of a memory macro, at both levels, gets a ``sg13g2_antennanp``
  of its own in the floorplan, before any cell is placed
  (``flow/scripts/macro_diodes.tcl``). The diodes stand fixed in the two
  rows beyond the macro's 10 um halo on the pins' edge, each as near
  straight across from its pin as the rows allow, so that placement and
  every repair work round them. A buffer that a repair puts on a macro
  input's net leaves the diode on the old net, so after each repair every
  diode is joined again to the net that reaches its pin (with both nets
  routed again on a routed database), and any pin still without a diode
  within 60 um gets one. The last stage of each level prints every macro
  input without a diode within 60 um.
- Each partition input gets a diode beside every cell that it drives inside
  the partition, and at the top a diode beside the partition pin, in the
  spine or in the rows above the partitions.
- Each top gate that a partition output drives gets a diode beside it.

The flow's own antenna repair works on OpenROAD's model, which counts a
net's driver on every layer. A net that climbs to a high layer before it
comes down to a gate, and reaches its driver only through that layer, can
therefore pass there and still break the kit's rule on the layers below.
The partition's final stage runs the GDS antenna check below on the
partition's own GDS (``flow/scripts/part_gds_antenna.sh``). For each gate
that it marks, ``flow/scripts/antenna_gates.py`` follows the gate's poly
and contacts to the cell's Metal1 pin, and the final stage's script puts a
diode beside that pin and routes it, then writes the database, parasitics
and GDS again. It runs two such rounds at most. At the top, where the check
takes longer than the other stages, no such round runs: the top's own nets
are judged by the own check alone.

The own check ``gds_antenna`` (``make own-gds-antenna``) runs a copy of the
kit's antenna deck on the top's GDS, with the partitions' and the macros'
own layout in it. In the copy a diode or driver counts for a layer only
where that layer or one below joins it to the gate; the limits are the
deck's own. Any marker fails the check.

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

The wrappers' port registers and the macros are clocked from different
branches, the registers behind a gate and the macros on the ungated clock, and
the hold check of a macro pin therefore diverges at the gate and carries its
OCV. The hold of every macro pin is read at sign-off at the slow and fast
corners.

The delay cells are inserted after the clock tree, so the placed partition
still shows the bare register. Its worst hold slack is -0.745 ns at the
table input registers with ideal clocks (run part-place of 00:36), in line
with the slack without the delay cell below.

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

The fast corner is the tight one. Expect the hold repair to add a second cell
on some pins. Each two-port macro has 176 driven inputs (44 functional and 44
BIST on each port) and each single-port macro 152, which gives 2,064 delay
cells for the twelve macros. A second cell on every pin would cost
5,700 um\ :sup:`2` in a partition and 10,700 um\ :sup:`2` in the top.

A partition flop and the top flop that faces it share the clock only down to
the common buffer. Below it each side has about 2.0 ns of tree at the slow
corner and about 0.9 ns at the fast corner, and 5% of OCV on each side costs
0.2 ns and 0.09 ns of hold. The budget below allows one delay cell on each
boundary bit on the receiving side. These are the 92 partition inputs and 132
partition outputs with 8-bit slot numbers, 896 bits for the four partitions,
and the 35 fail input bits of each partition, whose minimum input delay is 0.
The flow does not place these cells ahead of time. The hold repair after each
level's clock tree adds a delay cell where the timer finds a path short, and
flat timing across both levels checks the boundary paths as a group of their
own. No hold check across both levels has less than +0.042 ns at the fast
corner (flat-timing in own-checks of 02:50).

=========================================  ==========  ==========
Boundary bit                               Slow        Fast
=========================================  ==========  ==========
Arrival (clock to output and delay cell)   1.04 ns     0.44 ns
OCV on the non-common clock                0.20 ns     0.09 ns
Hold uncertainty                           0.05 ns     0.05 ns
Skew allowed between facing registers      0.79 ns     0.30 ns
=========================================  ==========  ==========

The hold time of the flops is negative in both corners and is taken as 0.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

Each budget is the delay outside the block, counted from the mean clock
arrival at the registers, and the minimum delay is 0 for every port. Ports
that the requirements give no budget get 40% of their clock's period.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Top ports
     - Func, mbist
     - Shift, capture
   * - ``failP_valid``, ``failP_data``, ``failP_last``, ``failP_colmajor``
       in, ``failP_ready`` out
     - 3.3 ns
     - 16.0 ns
   * - ``ll_ready`` in, every other ``ll_*`` out
     - 4.2 ns
     - 16.0 ns
   * - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``,
       ``ring_out_frame`` out
     - 16 ns on ``ring_clk``
     - 16 ns on ``core_clk``
   * - ``test_mode``, ``scan_en``, ``mbist_mode``, ``scan_in`` in,
       ``scan_out``, ``mbist_done``, ``mbist_fail`` out
     - 3.333 ns
     - 16.0 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - At most 8.333 ns to any endpoint and 4.333 ns to the partition
       pins, no hold check
     - As in func

In shift mode the ring registers run on ``core_clk`` through the ring clock
mux, so the ring ports are timed against ``core_clk``. Their budget counts
from the mean arrival over all registers of the block, most of which lie in
the partitions, while the ring registers sit behind the mux on a branch of
their own. Read flat across both levels with 5% OCV on the whole insertion
delay, the nine ring inputs missed hold in shift mode by 0.057 ns at the
slow corner (run flat-timing of 18:45), where the sign-off session of the
top alone met them. The top's stitch stage therefore puts a delay cell
(``sg13g2_dlygate4sd3_1``) after the port buffer of each ring input. The
budget leaves 24 ns of the 40 ns period inside the block, and the cell
costs little setup. With these cells, shift-mode hold across both levels is
+0.068 ns at the slow corner and +0.042 ns at the fast corner (flat-timing
in own-checks of 02:50).

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived from those of the top. Each budget is the
delay outside the partition, counted from the mean clock arrival at the
registers. For every port but the fail inputs the minimum delay is 0, which
takes the outside path as having no delay for hold. The fail inputs have a
minimum of -0.1 ns. The partition holds data that changes up to 0.1 ns before
the early clock arrival at its reference register, which leaves the top room
for the derate on its clock tree.

The split below gives the top, with margin, what its side took on the layout
of the third pass, read flat, and leaves the partition the rest. The top's
side took 1.03 ns on the fail inputs, of which about 0.6 ns are the delay
cells that hold under OCV needs after each fail port buffer (one delay cell
for each boundary bit, as the clock plan reserves), and 1.27 to 1.34 ns on
the scan pins across the spine, against 0.4 ns and 1.0 ns in an earlier
split. The partition's side kept 1.05 ns and 1.18 ns to spare (run record
*Fourth layout pass, the release run*).

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Partition ports
     - Derivation
     - Func, mbist
     - Shift
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_colmajor`` in
     - The top's fail budget of 3.3 ns, plus 1.2 ns for the top's port
       buffer, its hold delay cells and under 100 um of wire from the north
       pin. Minimum -0.1 ns.
     - 4.5 ns
     - 17.2 ns
   * - ``in_ready`` out
     - The top's fail budget of 3.3 ns, plus 0.4 ns for under 100 um of
       wire and the top's port buffer
     - 3.7 ns
     - 16.4 ns
   * - ``sp_req_*``, ``sp_rsp_*``, ``ms_*``, ``bist_*``, ``bist_fail``,
       ``drop_count``
     - Registered on both sides. Of the period, 0.25 ns go to uncertainty,
       0.7 ns to skew and 0.3 ns to derate on the diverging clock paths.
       Each level keeps 3.5 ns of the 7.08 ns left.
     - 4.583 ns
     - 36.25 ns
   * - ``part_id``, ``test_mode``, ``scan_en``, ``mbist_mode``,
       ``scan_in`` in, ``scan_out`` out
     - The top's 40% of the period, plus 1.6 ns for about 500 um of buffered
       wire across the spine and the macro row
     - 4.933 ns
     - 17.6 ns
   * - ``core_rst_n``
     - Asynchronous. A maximum delay of 4.0 ns inside the partition, and no
       hold check. The top takes the other 4.333 ns of the period.
     - 4.0 ns inside
     - 4.0 ns inside

The partition's SDC applies every budget of the table. Its sign-off
configuration holds the fail inputs to 4.5 ns and -0.1 ns, ``in_ready`` to
3.7 ns, the registered ports to 4.58 ns and the static and scan ports to
4.93 ns, and the rest to 40% of the period.

The top must fit its half of each registered path, port register included,
in 3.5 ns. The line-list output and the ring are ports of the top only and
have no partition budget.

The top's flow closes its side against these budgets, not against the
partition's present timing. In every top session of the flow, each
partition output's clock-to-output arc (the registered ports above and
``in_ready``) is timed at the latest time that its budget allows: the mean
register latency of the partition's view plus the period less the
uncertainty and the budget, divided by the late derate, which the timer
applies again. Only the late arc is set, so hold still reads the view.
Timed with the view's own arcs instead, the stream outputs' paths into the
line-list builder show about 1.9 ns of slack, the repair leaves
single-drive cells on 0.07 to 0.12 pF, and their top side missed its budget
by 0.242 ns (own-checks of 14:46). Sign-off and the flat checks read the
views unchanged.

The inputs are held to their hold budgets in the same way, in the top's
ECO stage on the routed extraction: each read input's hold check becomes
the view's mean register latency, early-derated by 0.95, plus the input's
minimum delay (0, or -0.1 ns at the fail inputs), offset per pin by the
uncertainty and common-path credit that the timer applies and the budget
does not count. The repair then holds each input with the flow's hold
margin of 0.05 ns. Repaired against the view's own hold checks instead,
which the partition meets with room, the top's side of the spill input
hold missed its budget by 0.005 ns at the fast corner (own-checks of
19:05). With the budgets it has +0.042 ns there, and the stream input's
top side +0.013 ns (own-checks of 02:50).

Refill latency
~~~~~~~~~~~~~~

The limit is 9 cycles from a refill request to the head's FIFO without
contention. Edge 1 is the edge at which the partition's output register takes
the request, and the first word is written into the FIFO at edge 9.

====  =========================================================
Edge  Stage
====  =========================================================
1     Partition output register
2     Top input register of the link
3     Refill register of the link, which offers the word to its bank
4     Wrapper input register, which drives the macro pins
5     SRAM read at the macro's clock edge
6     Capture register against the macro pins
7     Response register of the link, which drives the partition pin
8     Partition input register
9     FIFO write
====  =========================================================

The refill register was added to the first design, which wrote the FIFO at
edge 8, so that the bank arbiter starts from flops for refills as well as for
writes. The budget is therefore spent, and any further register on this path
breaks the limit. Every partition sees the same 9 edges.

Throughput
----------

Output rate
~~~~~~~~~~~

The output carries one entry in each lane per beat, which is 2 entries per
clock or 240 M entries per second. Each lane serves two partitions, and each
partition's merge gives at most one record per clock. With a duplicate share d
in the merged stream, a lane is offered 2(1 - d) entries per clock against a
capacity of one. The lanes therefore stay full while d is at most one half.
The queue of the buffer and its cut-through path let a lane take up to two
entries per clock. The queue then builds a reserve that covers the stalls of
one partition at a window swap. Because entries of the two partitions may
interleave, one partition fills the gaps that the other leaves.

Each partition must also turn its windows over fast enough. When all records
of a partition fall in one bucket (a dead word line or a hot bank), a window
at a depth of 8 holds 32 records, 24 of them in three spilled runs. The fill
then sets the window period: 32 writes, about 3 stall cycles at each of the
three spills (a record for a full bucket waits 2 edges for the burst to start
and then behind the burst's slot reads), the close, and 2 cycles to the
swap. That is about 44 cycles, or up to 0.73 records per clock for each
partition. The drain of the closed window starts about 7 cycles after the
swap, when the beats of its third run have left, and the first words of its
runs reach heads 1, 2 and 3 about 14, 22 and 31 cycles later, because the
link at the top serves the three refills in turn. The merge of the last
window (about 34 cycles) runs meanwhile, and the waiting window is merged
right after it. These times were counted by an instrumented build of
the testbench's hotbank run on the RTL of dbdd20d. Four hot partitions
therefore offer about 2.9 records per clock, which is enough for 2 entries
per clock up to a duplicate share of about 0.3, and the spill banks reach
their limit first (see `Spill bank load`_).

Measured rate
~~~~~~~~~~~~~

The workload run prints the output rate over 10,000 cycles. Two limits were
found and removed before it reached the goal.

=============================================  ============================  =================
Design                                         Bench run                     Entries per clock
=============================================  ============================  =================
One spill sorter, one queue per partition      5f4c240                       1.6773
Two spill sorters, one queue per partition     09bd46b                       1.9838
Two spill sorters, lane queue and cut-through  09bd46b with the lane queue   2.0000
=============================================  ============================  =================

With one spill sorter the ingest waited behind each spill, and a fail port
took about 0.53 records per clock. Even with ``ms_ready`` held at 1 the
partitions then gave only 1.92 entries per clock. In the last row lanes 0
and 1 each carry 10,000 entries in 10,000 cycles.

The hotbank run measures a hot bucket in every partition, with repeats drawn
from the last 8 records so that they fall in the same window (see `Testbench
runs`_). The table compares the RTL of tag v1.2, in which a window entered
the drain sorter and the heads only after the last window's final beat, with
the overlapped drain start (`Changes against the architecture plan`_, D8).
The output rates are from the same testbench, in the bench runs of
2026-12-28 at dbdd20d (signoff fmu_top and fmu_part with ``--only
bench,coverage,mutants``, both PASS) and on the RTL of tag v1.2. The window
periods and bank loads were counted by an instrumented build of it.

===============================================  ==============  ==============
Hot bucket in every partition                    RTL of v1.2     RTL of dbdd20d
===============================================  ==============  ==============
Output, one repeat in four (d = 0.21)            1.6746          2.0000
Output, one repeat in ten (d = 0.09)             1.8781          2.0000
Window period in cycles, d = 0.21 and 0.09       60 and 62       44
Records per clock per partition                  0.53 and 0.52   up to 0.73
Spill banks busy, d = 0.21 and 0.09              80% and 77%     96.3% and 82.2%
===============================================  ==============  ==============

On the RTL of tag v1.2 a window cost the fill in series with the last
window's drain, which spent 27 cycles from the swap to its first merge and
32 cycles in the merge. The period of 44 cycles holds where the lane does not
hold the partition back. The workload run and the dead word line
measurement give 2.0000 on both.

Spill bank load
~~~~~~~~~~~~~~~

A spilled record costs one word access in the spill buffer, half a word
written and half a word read back. The two banks serve 2 words per clock. When
the output runs at 2 entries per clock, the partitions merge 2 / (1 - d)
records per clock, and with a spilled share s the banks carry 2s / (1 - d)
words per clock.

===========================================  ====  ====  ===================================
Case                                         s     d     Words per clock
===========================================  ====  ====  ===================================
Hot bank in every partition, no duplicates   0.75  0     1.5 (75%)
Hot bank, duplicates at the stated bound     0.75  0.21  1.90 (95%)
Hot bank, a quarter duplicates               0.75  0.25  2.0 (100%), more than the banks
                                                         deliver, so the output falls short
                                                         of 2.0 (1.958 to 1.972 at d = 0.246
                                                         to 0.255)
Long passes, few duplicates (estimate)       0.6   0.1   1.33 (67%)
===========================================  ====  ====  ===================================

A hot bucket that closes its window early has three of its four loads in
spill slots, which gives s = 0.75. Only a contrived pattern, in which every
bucket ends its window with full runs and nothing in the table, brings s near
1. The banks could carry the load of 2 entries per clock while s is at most
1 - d, but the output falls short of 2.0 before they are full, when the
spill arbiters and the refills meet. The stated region of 2 entries per
clock is therefore s at most 0.95 (1 - d): at s = 0.75 that is a duplicate
share of at most 0.21, where the banks carry 1.90 words per clock. The bound
was measured at s = 0.75 only, and the factor 0.95 is carried over to other
spilled shares without a measurement. A hot bank with more duplicates than
that is limited by the spill buffer, not by the lanes or the window
turnover.

The table gives the measurement: the ``hot_bucket`` test of the testbench
with one measurement per seed (``scripts/hot_bucket_sweep.sh``, record *Hot
bucket bound*), a hot bucket in every partition, repeats drawn from the last
8 records, and d taken as one less the entries over the records of the
8,000 measured cycles. Every run at d up to 0.216 gave 2.0.

================  ==============  ===========  ===========
Repeats in 1,000  d               Runs at 2.0  Lowest rate
================  ==============  ===========  ===========
230               0.194 to 0.206  24 of 24     2.0000
240               0.204 to 0.216  48 of 48     2.0000
250               0.213 to 0.223  23 of 24     1.9985
260               0.222 to 0.230  7 of 8       1.9795
270               0.232 to 0.238  6 of 8       1.9591
280               0.242 to 0.246  2 of 8       1.9627
290               0.246 to 0.255  0 of 8       1.9578
300               0.257 to 0.269  0 of 8       1.9211
================  ==============  ===========  ===========

The hotbank run holds three measurements at 230 repeats in 1,000 to 2.0
(`Testbench runs`_).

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
   * - mbist with faults
     - The same session with a fault in each of the twelve macros, either a
       stuck cell or one bit of one port's read data stuck at every address.
       ``mbist_fail`` and MBIST_LO and MBIST_HI must show the faulty macros
       and no others, STATUS must read 0x0C after the session, and all of them
       must hold through the core reset. The lists sent before the session are
       not checked.
   * - hotbank
     - A dead word line (1,024 fails in one bucket) and a hot bank on all four
       partitions. Passes with three runs in each of 16 buckets of every
       partition are compared exactly. Checks lists, counts, flags,
       duplicates and partial marks against the model, and that no
       partition hangs. Then all four partitions are loaded with a dead word
       line and about a quarter duplicates, and the output rate is printed
       as FIGURE hotbank_entries_per_cycle (no bar). Its repeats are drawn
       from the whole line, so most of them fall in other windows. The run
       then resets the core and, with ``ll_ready`` held at 1 and every fail
       port offering a record every clock, sends each partition a
       row-major pass of 20,000 to 40,000 records in one bucket (site and
       bank[3:1] fixed, the other 25 bits at random), in which one record in
       four repeats one of the 8 records sent just before it. It counts the
       output entries over 8,000 cycles after 4,000 cycles and prints
       ``FIGURE hot_bucket_quarter_entries_per_cycle``. It does the same with
       one repeat in ten and prints ``FIGURE
       hot_bucket_tenth_entries_per_cycle``. It then makes the same
       measurement three times, each with new records, at 230 repeats in
       1,000 records, which gives a duplicate share of about 0.20 in the
       windows (0.194 to 0.206 over 24 seeds, record *Hot bucket bound*),
       just inside the bound of 0.21 at s = 0.75 (see `Spill bank load`_),
       and prints ``FIGURE hot_bucket_edge_N_entries_per_cycle`` for N = 1 to
       3. Each measurement also prints the duplicate share, one less the
       entries over the records taken in its 8,000 cycles. Each rate is held
       to 2.0 by the run itself, which fails below 16,000 entries. The lists
       of all passes are checked against the model after the rest is cut and
       the passes are closed. The ``hot_bucket`` test, which is not among the
       runs, makes the measurement alone at any share
       (``+repeat_permille``, ``+measurements``) for
       ``scripts/hot_bucket_sweep.sh``.
   * - spill_end
     - Pass end in every cycle of a spill burst, and bursts of full buckets.
       Then ``ll_ready`` is held low while the partitions spill until the
       slots run out and windows close early for want of a slot. Every list of
       such a pass must be partial and end with its pass mark, and no record
       may be lost or doubled. Checks the output against the model.
   * - passes
     - Back-to-back short passes with alternating key order, and the same fail
       in both orders with both thresholds at 0. Checks ``ll_colmajor``,
       ``ll_pass_end`` and must-repair, and that a threshold write takes
       effect within 9 core edges of the ``ring_clk`` edge that takes the
       data byte. THRESH_ROW at 0xFF with THRESH_COL at 0x02, and
       then the reverse, flag only the lists of the order at 0x02. A list
       whose last entry leaves more than 9 edges after a write of 0xFF, or of
       0x02 again, is judged by the new value. A flag held with ``ll_ready``
       at 0 stays 1 while its threshold is written to 0xFF.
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
     - Ring reset alone in mid-traffic, with THRESH_ROW at 0xFF. Checks the
       ring outputs, that core traffic is unchanged, the default thresholds
       6 core edges after the assertion (a row-major list of 9 entries is
       flagged again), the abandoned snapshot, and a ring access in the
       first cycle after the release. Then four ring resets asserted at
       random points between two core edges, with both thresholds at 0x10
       and lists of 1 to 16 entries leaving: each list is judged by 0x10 or
       by the default, and by the default from the 7th edge after the
       assertion. In test mode, three threshold writes follow each other in
       back-to-back frames (THRESH_ROW to 0xFF, then THRESH_COL to 0x05
       twice). A list of one entry that is loaded at the 10th core edge after
       the first write's data byte must leave with ``ll_repair`` at 0.
   * - reset_min
     - Each reset at its minimum length, alone and together, from a random
       start state, and asserted in each cycle of a snapshot, a threshold
       transfer and the capture of the MBIST results. It is run twice, with
       ``+seed=1`` and ``+seed=2``, which change the start state and the order
       of the reset kinds.
   * - idle
     - A long idle gap with the clock running, then one record. The record
       must not be lost. Gives the idle activity for the power figure.

In a two-state simulation a copy that changes between edges looks like one
that changes at the next edge, and the testbench otherwise reads only the
ports. ``make ring-probe`` therefore builds the same testbench with
``FMU_TB_PROBES`` defined and runs ``+test=reset_ring_edge``: 8 ring resets
at random points between core edges, in traffic. It reads the core copies of
the thresholds and ``toggle_taken`` inside the design, fails on any change
that is not at a ``core_clk`` edge, and requires the default within 6 core
edges of each assertion. ``make ci`` runs it, and ``make ring-probe-selftest``
shows it failing on a ring whose reset clears the copies at once
(``tests/cases/fmu_ring_async_copies.sv``).

``make mbist-cut`` runs the same build with ``+test=mbist_cut`` and a read
data bit of ``u_llbuf0`` port A stuck at 1. After one whole session, which
gives the edge of ``mbist_done`` after the core release, 49 sessions are each
cut by a core reset at one core edge, from 44 edges before that edge to 4
after it, with the ring's phase moved between sessions. After each cut the
core leaves MBIST mode and the run reads STATUS, MBIST_LO and MBIST_HI: they
must give either cleared results (0x00, 0x00, 0x00) or the session's (0x0C
and the macro's bit), and the session's whenever ``mbist_done`` had risen
before the cut, and both outcomes must occur. The whole session is also
followed by a ring reset alone, after which STATUS must read 0x0C again.
``make mbist-cut-selftest`` shows the run failing (STATUS 0x04 with no fail
bit) on the ring of release 1.3, which takes the fail bits at the edge after
it sees the session's end (``tests/cases/fmu_ring_unvalidated.sv``).

``make thresh-burst`` runs ``+test=reset_ring`` on the same build, and
``make thresh-burst-selftest`` shows its test-mode burst failing on a ring
whose threshold take restarts at each write, so that a write followed by two
more reaches the lanes only at the 10th core edge
(``tests/cases/fmu_ring_restarted.sv``).

A two-state simulation cannot show a register that samples another one while
an asynchronous reset clears it. ``make reset-crossings``
(``scripts/check_reset_crossings.py``) therefore elaborates the top's RTL
with Yosys, with ``test_mode`` at 0, and follows the data, enable and
synchronous-reset inputs of every register back through logic to the
registers that drive them. A register belongs to the resets that clear it
asynchronously, or, without one, to the reset of its clock. The check fails on
a register that samples a register which a reset that it does not belong to
clears asynchronously, unless it is the first stage of a synchronizer or is
listed with its protocol in ``constraints/reset_crossings.allowed`` (the
three takes of `Register ring`_), and on a listed name that no longer
crosses. ``make reset-crossings-selftest`` shows it failing on the ring of
release 1.3, where the core copies of the thresholds and ``mbist_result``
sample the other reset's registers directly.

An assertion in the RTL checks that no refill reads a slot before its last
write beat, because the testbench sees only the ports of the top. The
testbench times the refill latency on the line-list port. At the end of every
run except the one with faulty macros, it sends one partition a pass that
spills one run from each of several low buckets and fills only higher buckets
otherwise, so that head 1 alone feeds the merge, one run after another. No
other partition takes records, and each run is requested only after the one
before has returned. No refill therefore meets contention. The first entries
of two such runs leave the port the refill latency plus 4 cycles apart (the
run's 3 later words and the head's request register). Every timed refill must
take at most 9 cycles (``+refill_bound`` changes the bound), and a run that
times none fails. The spill_end run also times a refill from slot 63, whose
written flag no other run reaches.

The testbench uses its own models of the two SRAM macros. They take faults
from the plusarg ``+sram_fault=INSTANCE:ADDRESS:BIT:VALUE``, where ADDRESS
is a word address for a stuck cell, or A or B for one port's read data.
Unlike the kit model, they return the old word on a write with the read
enable set, which catches a collar that compares on write cycles.

The lane test (``make lane-test``) drives ``fmu_ll_lane`` and ``fmu_ll_output``
alone, which lets it feed a lane any number of entries. Lists of 255, 256 and
300 entries in each key order must never be flagged with the threshold of
their order at 0xFF, and must always be flagged at 0xFE, with the other
order's threshold at the other value. A lane that compares the count alone
flags the list of 256 entries at 0xFF and fails the test.

Every testbench run is also made from a random start state. The RTL is built
with unknown bits set at random. On the first testbench, the twelve runs
were made with every bit at 0, with seeds 1 to 8 and with every bit at 1,
and all 120 runs passed once the clock-gate enables reset to 1 (run random
starts, and see `Clock tree and power`_). A later testbench passed 60 of 60
runs with every bit at 0, seeds 1 to 3 and every bit at 1 (run random starts
of 23:35).

The mutant check has bars of 26 of 30 over all modules and 14 of 20 in
control logic. The partition catches 90% and 95%, and the top 93% and 90%
(runs signoff fmu_part of 01:02 and signoff fmu_top of 03:10). The
survivors and the reasons no port test reaches them are listed in the run
record *Mutant survivors after the testbench work*.

Scan and MBIST
~~~~~~~~~~~~~~

Each partition has four scan chains and the top four, balanced so that the
longest chain of a level is at most 10% longer than its shortest. Chains are
stitched by location after placement and shift at 25 MHz. Each clock
branch other than the main one goes whole to one chain behind a lockup
latch. At the top that is the ring registers, which shift behind the ring
clock mux. No synchronizer flop ends a chain or a branch's segment, so a
synchronizer's first stage never drives a scan output or a lockup latch.
A scan shift simulation passes a pattern through every chain.

March C- makes 10 operations on each of the 512 words. Port A of all twelve
macros takes 5,120 cycles and port B of the ten two-port macros another
5,120, which makes 10,240 cycles in all. The command bus, the collar
registers, the read and the compare add 9 edges of pipeline, and
``mbist_done`` then waits about 6 ``ring_clk`` periods until the ring holds
the results. The mbist run counts 10,277 cycles against the limit of 20,000,
on the RTL (signoff fmu_part of 2026-12-28 22:35) and on the final netlists
of release 1.4's first run (netlist-mbist in own-checks of 2026-12-29
01:48). Because ``mbist_done`` rises only after the ring
has captured the results, a session needs ``ring_clk`` running and
``ring_rst_n`` released.

Changes against the architecture plan
-------------------------------------

This specification departs from the *FMU architecture plan* in eight places.
D1, D3, D4 and D5 answer the five cases of a second review of the plan, which
are kept with the first review in *Design review of the fail-bitmap sort-merge
unit*. The units also differ from the plan where trial runs showed a need:
two spill sorters, one queue for each lane with a cut-through path, and a
refill register that brings the refill latency to the limit of 9 edges.

D1, no spill-path merge and no run chains
   A run is one full bucket in a single slot. A bucket spills at most three
   runs in a window, and a bucket that cannot spill closes the window early,
   with the partial marking above. This replaces the merge of the *FMU
   architecture review*, finding R1. That merge rewrote runs and cut the
   output to about 0.67 entries per clock with one hot bucket in every
   partition, and a merge that ran out of slots halfway could hang the
   partition. With one run per slot the allocator keeps no chains. When the R1
   case is worked through again, a dead word line of 1,024 fails leaves as 32
   windows of 32 records at a depth of 8. At the default threshold its lists
   all carry must-repair, which is final, and every list of the pass is marked
   partial, the last one included. The drain needs no slot. A partition out of
   slots therefore closes its window and waits for its drain, which frees
   slots.

D2, slot tokens granted ahead
   The top grants slots ahead of need, at most 2 unspent for each partition,
   and ``sp_rsp_noslot`` is a level. A partition does not spill without a
   token. A partition decides, when a record arrives for a full bucket,
   whether it waits for the spill or closes the window. A request and grant
   across the registered boundary would take several edges while the ingest
   waits. The limit of two keeps at
   most eight slots idle across the block, and the level lets a partition tell
   "no token yet" from "none will come".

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
   Because both sides register their ports, a plain valid and ready across the
   boundary would need a skid buffer on each side or a path through both. With
   credit ready the sender acts on its registered copy of ready. The receiver
   computes ready from its room after each edge. At most three beats can then
   still arrive once ready has fallen, and a room of 4 beats covers them. A
   room of 8 was first planned, and its queues took about 11,400 of the top's
   cells at trial synthesis. The fail ports keep plain valid and ready.

D7, spill words split over both banks
   With one slot for each run, alternating banks by slot no longer spreads a
   run. Splitting every run word by word keeps the two banks evenly loaded
   whatever slots are in use, and lets a burst run at one word per edge while
   another engine uses the other bank.

D8, drain start overlapped with the last window's merge
   The plan, and the fix of finding R4 of the *FMU architecture review*, let
   the next window enter the drain sorter and the heads only after the last
   window's final record has left the merge. With a hot bucket in every
   partition, the drain of each window, with the wait for the first words of
   its three runs, then lies in series with the fill of the next, and the
   output falls to 1.6746 entries per clock with one repeat in four among
   the last 8 records (the hotbank run on the RTL of tag v1.2). Here a window
   enters the sorter and the heads while the last one is still merging, held
   back by the rules in `Drain`_ and `Merge and refill`_, so its refills
   overlap the last window's merge. Its records still leave on ``ms_*`` only
   after the last window's final beat, and the order of entries and the rules
   of every port are those of the interface guide.
