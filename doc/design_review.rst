Design review of the fail-bitmap sort-merge unit
================================================

Before any design work, the *FMU architecture plan* was reviewed against the
*Ventnor-FMU requirements* by working concrete cases through it. The findings,
R1 to R11, are set out in the *FMU architecture review*. A second review of
the plan found five more cases. Each fix is now part of *Fail-bitmap
sort-merge unit specification*, where D1 to D8 name the changes against the
plan. The covers are runs of the testbench (named as in the specification),
assertions in the RTL and sign-off checks, and the test of the line-list
lanes alone. All testbench runs pass on the
current RTL, also from random start states, and the RTL assertions hold in
those runs. Runs are named as in *Run records of the fail-bitmap sort-merge
unit*.

The covers name the run that gave each figure. Most come from the seventh
layout pass, one ``make signoff`` in a clean clone of 9826a8a (signoff
fmu_part of 01:02, signoff fmu_top of 03:10, own-checks of 02:50), and the
same checks passed again in the runs of releases 1.1 and 1.2 (records
*Release 1.1* and *Release 1.2*). Where a cover below names an earlier pass, its figure is from that pass.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 36 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - A dead word line (1,024 fails in one bucket) fills the bucket and its
       three runs after 64 records, so the pass becomes 16 windows whose
       lines are split and whose last window is not marked partial.
     - high
     - The review's merge on the spill path was replaced by D1. A bucket that
       cannot spill closes the window early, and every list of a pass with an
       early close is marked partial, the last window included. Lines still
       split in such a pass, and the engine counts the distinct records of
       a line over its lists. At a bucket depth of 8 the dead word line
       leaves as 32 windows of 32 records.
     - hotbank run (passes)
   * - R2
     - Pass end arrives one cycle after a slot grant, the table drains at once,
       and a head reads the slot before its write beats, so the refill
       returns stale data.
     - high
     - A slot is readable only after its last write beat, and a table drains
       only after every spill of its window has left the partition.
     - spill_end run, and an assertion that no refill reads an unwritten slot
   * - R3
     - ``mbist_mode`` rises while a table is written every cycle. BIST_EN
       changes with MEN high, records are still taken, and after MBIST the
       drain gives zeros.
     - high
     - The modes change only in core reset, the fail ports are not ready in
       MBIST, the functional state after MBIST is the reset state and the
       results are held in the ring domain.
     - mbist run
   * - R4
     - The drain sorter takes bucket 0 of the next window while bucket 31 of
       the last is still leaving, so lines are cut.
     - high
     - A window's records leave on ``ms_*`` only after the final beat of the
       last window. The next window may enter the drain sorter and the heads
       while the last one is still merging (D8), but the sorter holds its
       first bucket and the heads hold its words until the merge has ended
       the last window, and until then every source shows the merge only the
       last window's records.
     - passes run, the hotbank run's hot-bucket measurements with their
       lists checked against the model, and the assertions in the bucketer
       (at most three windows between swap and last beat) and in the heads
       (no run outstanding at a drain start)
   * - R5
     - With every fail reported twice, a lane that keeps one partition's list
       whole cannot fill the gaps, and the output falls to about 1.0 entry per
       clock.
     - high
     - Entries of a lane's two partitions may interleave. Each line-list
       buffer holds one queue that belongs to one partition at a time, and the
       other partition's entries pass the macro on a cut-through path. A lane
       can therefore take two entries an edge and build a reserve. The passing
       entries go first until the queue is three quarters full, and the two
       partitions then take turns. The rate holds up to half duplicates.
     - workload run, 2.0000 on ``FIGURE ll_entries_per_cycle`` against a goal
       of 2.0 (bench run at 09bd46b with the lane queue)
   * - R6
     - 100 back-to-back foreign records give 4.8 drops per ring cycle, and a
       ring-clock counter fed by a synchronized pulse reads about 10.
     - medium
     - Each partition counts on ``core_clk``, and the ring reads the counts
       through a snapshot.
     - foreign run
   * - R7
     - With a hot bank in every partition the spill banks carry about 1.5
       words per clock, and in-order service delays the third refill of a
       bucket by about 100 cycles.
     - medium
     - Ordering per run only, with one refill outstanding for each head. Each
       partition's link serves its refills one at a time, taking heads 1 to 3
       in turn. Every run is split word by word over both banks (D7), and a
       refill therefore alternates banks word by word. The head FIFOs hold
       spare words beyond one run, which lets a head ask for its next run
       before it runs dry. The output rate holds while the spilled share is at
       most 0.95 times one minus the duplicate share, measured at a spilled
       share of 0.75, where it holds up to a duplicate share of 0.21 (the
       specification, section *Spill bank load*).
     - hotbank run (passes, with three hot bucket measurements at the
       bound), and the testbench's timing of uncontended
       refills against 9 cycles at the end of every run except the one with
       faulty macros
   * - R8
     - The SRAM data pins need 1.04 to 1.09 ns of hold at the slow corner,
       and a register alone leaves about -0.5 to -0.8 ns. A clock offset
       would use 43% of the skew limit.
     - medium
     - No clock offset, bit masks tied high, and one delay cell on each of
       the 2,064 macro inputs. The delay cells come with the clock tree.
       Before them the placed partition showed -0.745 ns of hold at the
       table input registers with ideal clocks (run part-place of 00:36).
     - sign-off hold at every macro pin, slow and fast corners: every
       hold check passes, the worst at +0.050 ns in the partition (signoff
       fmu_part of 01:02) and +0.030 ns in the top (signoff fmu_top of
       03:10)
   * - R9
     - The macro fixes the partition width and so the die width, and at 1.6:1
       a short partition area lands in the top as 24 to 33% utilization at a
       bucket depth of 8.
     - medium
     - Both outlines are derived together, with each height set by its
       placed area at 53% and the ratio as the result. Trial synthesis set
       BUCKET_DEPTH to 8. The floorplan reserves 72 um for the east channel,
       and the partition is widened to 910 um so that the trial outline
       of 3,766 x 2,310 um comes to 1.63:1. The outline is fixed at RTL
       freeze, with a partition of 960.00 x 1,833.30 um and a die of 3,927
       x 2,434 um (1.61:1).
     - target check on both levels: 53.0% in the partition (run part-place
       of 00:36) and 53.7% in the top (run top-place of 00:39), on the
       trial outline, and 53.2% and 52.6% on the final databases of the
       frozen outline (own-checks of 02:50)
   * - R10
     - A partition flop and a top flop share only the trunk, so 5% OCV on the
       2.0 ns below it costs 0.1 to 0.2 ns of hold on about 900 boundary bits.
     - medium
     - Each partition's clock pin and the top registers that face it hang on
       one buffer, and every boundary bit gets a delay cell on its receiving
       side.
     - flat timing across both levels, slow and fast corners, all three
       modes: hold +0.042 ns at fast and +0.068 ns at slow in every mode
       (own-checks of 02:50)
   * - R11
     - With the outside capture clock taken as having no latency, the
       insertion delay would be capped at about 3.2 ns.
     - not a fault
     - Because port budgets count from the mean clock arrival at the
       registers, latency costs a port only its 5% derate. The specification
       states this.
     - sign-off timing of the port budgets after the clock tree (signoff
       fmu_part of 01:02), and both sides of each budget read flat, every
       group and side holding at slow and fast (own-checks of 02:50)
   * - E1
     - Release 1.2 gate-level patch. Bit 3 of each threshold copy resets to
       1, and the final netlist of release 1.1 keeps it inverted in a flop
       that resets to 0 (``u_ring.thresh_row[3]$_DFFE_PN1P_`` and
       ``u_ring.thresh_col[3]$_DFFE_PN1P_``, sg13g2_sdfrbpq_1, whose Q
       passes an inverter before the lanes). The AND of the eight Q outputs
       is therefore 1 at 0xF7 and 0 at 0xFF. With THRESH_ROW at 0xFF and a
       row-major list of 300 entries in a lane, the patched RTL gives
       ``ll_repair`` = 0 and the netlist patched as written 1. At 0xF7 with
       250 entries it is the reverse.
     - high
     - Fixed in the gate-level patch of the release 1.2 ECO (record
       *Release 1.2*). Each off term took bit 3 from that flop's Q with its
       polarity, and the ECO script read each bit's polarity by query. The
       rule is now part of the RTL, so synthesis maps it and no gate-level
       patch is made.
     - equivalence check of the ECO'd netlist against the patched RTL
       (signoff fmu_top_eco of 2026-12-28 00:24), and the lane test
       (``make lane-test``), which feeds a lane lists of 255, 256 and 300
       entries
   * - E2
     - A gate patch without the load term drops a held ``ll_repair`` of 1
       when the threshold of its key order is written to 0xFF during a stall
       longer than 6 core edges. One with the mux inputs swapped clears a
       column-major list of 3 entries at THRESH_ROW = 0xFF and THRESH_COL =
       0x02. Both show at the ports, but no run of the testbench writes 0xFF,
       so every run passes on either netlist.
     - medium
     - Fixed in the testbench (the specification, section *Testbench
       runs*). It holds 12 runs, the sign-off's maximum, so the cases go
       inside the run of back-to-back passes: 0xFF in each key order alone
       against a low threshold of the other, a write of 0xFF and back in
       mid-pass with the window in which a write takes effect, and a
       threshold written to 0xFF
       during a stall, which must leave the held flag. The two faulty
       patches were never planted in a netlist, so the cases were not seen
       to fail on them.
     - passes and reset_ring runs, on the RTL and in gate simulation of the
       netlists (signoff fmu_top_eco of 2026-12-28 00:24)
   * - E3
     - The ECO stage fills the gaps beside the new cells, but the
       cells_added target counts only logic cells and buffers. A
       sg13g2_nand4_1 (6 sites) placed on a sg13g2_fill_8 leaves 2 sites for
       a new sg13g2_fill_2. A resized driver can also move its input pins
       (sg13g2_buf_4 to sg13g2_buf_8 on the port buffer of ``ll_ready``
       moves pin A), which reroutes a net outside the 35, and that buffer
       needs 5 free sites beside it to keep cells_moved at 0.
     - medium
     - Fixed in the targets of the release 1.2 ECO (record *Release
       1.2*). Sign-off counts no filler cell in any figure or freeze item,
       and the stage printed the fillers that it added or removed. The
       resize of the ``ll_ready`` port buffer counted both of its nets
       among the touched nets.
     - frozen figures of the ECO's sign-off against its targets (signoff
       fmu_top_eco of 2026-12-28 00:24)
   * - E4
     - The interface guide says that a threshold left at 0xFF keeps
       must-repair off for every later list of that key order. With
       THRESH_ROW at 0xFF and a ring reset alone in mid-pass, a row-major
       list of 9 entries loaded more than 6 core edges after the assertion
       of the reset is flagged in both releases, because the lanes take
       0x08 again.
     - low
     - Fixed in the interface guide, section *Line-list output*. The
       sentence now ends with "until the threshold is written again or a
       ring reset returns it to 0x08". The run with a ring reset alone
       starts with THRESH_ROW at 0xFF and checks this case.
     - reset_ring run, started with THRESH_ROW at 0xFF

E1 to E4 come from reading the release 1.2 change, a spare threshold of
0xFF that turns must-repair off, before its patch landed. Cases were worked
through the documents, the RTL, and the final netlist and cell views of
release 1.1. A list holds at most 32 entries, because the builder ends every
list at a window end and a window holds at most 32 records of one bucket, so
the rule for 0xFF is never seen at the ports in functional operation.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Answer
     - Cover
   * - 1
     - Merging the spilled runs of a hot bucket rewrites them and cuts the
       output to about 0.67 entries per clock with one hot bucket in every
       partition.
     - high
     - Fixed by D1. Runs are not merged on the spill path.
     - hotbank run on all four partitions, with its output rate check
       (passes)
   * - 2
     - A spill merge that runs out of slots halfway hangs the partition.
     - high
     - Fixed by D1. With no merge, a bucket that cannot spill closes the
       window and stays in its table, and the drain needs no slot.
     - spill_end run, slot-exhaustion phase (passes)
   * - 3
     - The output carries neither key order nor pass end, so a row-major and
       a column-major list of the same fail look alike, and the end of a pass
       is not seen.
     - high
     - Fixed by D3 (``ll_pass_end``, ``ll_colmajor`` and the empty entry).
     - passes run, the same fail in both orders with both thresholds at 0
       (passes)
   * - 4
     - The pass end is lost when the last record of a pass is dropped as
       foreign.
     - high
     - Fixed by D4. An accepted ``in_last`` always ends the pass.
     - foreign run, including an empty window (passes)
   * - 5
     - A receiving port register on a gated clock loses the first transfer
       after idle.
     - high
     - Fixed by D5. Receiving registers run on the ungated clock, and gate
       enables come from registers, which reset to 1.
     - idle run, a record after a long idle gap (passes)

D1 changed the architecture in place of the fix of R1. The changed part was
therefore worked through the R1 case and cases 1 and 2 again. The dead word
line leaves as 32 windows of 32 records at a depth of 8. Every list of its
pass is partial and carries must-repair at the default threshold, and no run
is rewritten. A partition out of slots closes its window and waits for its
drain, which frees slots. Each spilled record costs half a word written and
half a word read, and in case 1 the spill banks therefore carry 1.5 words per
clock of their 2.0.

Review of the changes
---------------------

The changes made while the design was built (D1 to D7, the two spill sorters,
the lane queue with its cut-through path, the refill register and the
registered shared-pool count) were reviewed in the same way, from the
requirements, the plan, the specification and the interface guide alone. The
reviewer worked cases through the documents and ran nothing. The figures in
the failing cases are therefore estimates from the numbers in the documents.
The results quoted in the answers and covers were measured in the runs named
with them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Answer
     - Cover
   * - C1
     - Windows drain one after another, and each pays the refill latency
       again. A dead word line with a quarter duplicates in all four
       partitions gives about 0.62 records per clock per partition, about
       1.85 entries per clock at the output (1.23 with every fail sent
       twice), so depth 8 moves the rate.
     - high
     - Wrong for this load. The hotbank run puts a dead word line with about a
       quarter duplicates in all four partitions and measures 2.0 entries per
       clock over 6,000 cycles (FIGURE hotbank_entries_per_cycle, bench run of
       01:00 on RTL d0ecf7b), with the fail ports taking about 0.5 records per
       clock each. Most of its repeats fall in other windows, where they are
       not dropped. With repeats in the same window the case holds: on the
       RTL of tag v1.2 a hot bucket with one repeat in four among the last 8
       records gave 1.6746 entries per clock. D8 overlaps a window's drain
       start with the last window's merge, and the same load gives 2.0000
       (bench runs of 2026-12-28 at dbdd20d). The case with every fail sent
       twice was not measured.
     - hotbank run, with its hot-bucket measurements held to 2.0 (passes)
   * - C2
     - After a core reset alone the builders could lose the thresholds that
       the ring holds.
     - high
     - Already handled. The core copies of the thresholds are brought into the
       core domain inside the ring node and cleared only by the ring reset.
       They therefore survive a core reset.
     - reset_core run (ring registers survive)
   * - C3
     - MBIST results can be lost when the core reset that ends the session
       comes less than about 120 ns after ``mbist_done`` rises, and a second
       session shows the first one's results until it ends.
     - high
     - Fixed. ``mbist_done`` now rises only once the ring holds the
       results, and the ring clears them while a session runs.
     - mbist run and mbist run with faults. The mbist run asserts the core
       reset before the first edge after ``mbist_done``, checks the results
       held through it, and checks that a second session shows them cleared
       while it runs. ``make mbist-cut`` cuts sessions with a faulty macro at
       each core edge from 44 before ``mbist_done`` to 4 after it, and each
       must leave cleared results or the session's.
   * - C4
     - Early closes for want of a spill slot depend on timing, so the same
       input can give different windows.
     - medium
     - Already handled by the partial flag. Every list of such a pass is
       marked partial, and the engine counts the distinct records of a line
       over the lists of the pass up to its pass-end mark.
     - hotbank and workload runs (property checks)
   * - C5
     - A core reset during a drop-count snapshot can give a torn value.
     - medium
     - Fixed. The core side holds its copy for three core edges before it
       acknowledges it. A core reset that arrives in that time shows on the
       synchronized reset, and the copy is then dropped and taken again
       after the reset ends.
     - reset_core run, snapshots around a core reset (26 offsets, short and
       long resets). The RTL before the fix fails it.
   * - C6
     - A grant and a free for one partition in one edge could leak a slot
       from the shared-pool count.
     - medium
     - Already handled. An RTL assertion holds the registered count to the
       recomputed sum at every edge.
     - every run (assertion)
   * - C7
     - The interface guide disagrees with itself on a foreign record
       followed by a record of the other key order.
     - low
     - Fixed in the interface guide. A window takes the key order of its first
       kept record, and a foreign record before it does not count. A window
       with no kept record takes the order of the beat that closes it, or
       that of its pass after an early close.
     - foreign run
   * - C8
     - At a depth of 8 a run fills 4 of its slot's 8 words, so half of the
       spill buffer is never used and windows run out of slots sooner.
     - low
     - Fixed. The spill buffer holds 1024 / RUN_WORDS slots of one run each
       (256 slots of 4 words at a depth of 8) with 8-bit slot numbers on the
       spill link, and the guarantees scale with it (32 for each partition,
       a shared pool of 128). In the workload run the early closes for want
       of a slot fell from 115 to 0, and those at three runs rose from 10
       to 79 (probe in a private build of the workload run).
     - workload run (passes), hotbank passes with three runs in each of 16
       buckets of every partition, and the spill_end run's slot-exhaustion
       phase (pass)

Changes after the first full pass
---------------------------------

The reports of the first full pass called for the RTL changes below, which the
freeze allows on a report. Each was read against the requirements, the plan
and the specification by a reader who had not written it, before the RTL
landed. The reader worked cases through the RTL and ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 16 30 18

   * - Id
     - Change
     - Report
     - Review
     - Cover
   * - F1
     - The spill allocator registers the lowest and the highest free slot a
       cycle ahead of the grant, and grants the lowest unless the previous
       edge granted it. A grant waits for a known free slot.
     - setup of -0.140 ns on 43 endpoints in the free-slot search, in the
       sign-off of the top (11:39 of the first pass)
     - Accepted with changes. No slot is granted twice, including grants on
       consecutive edges, after the gated clock stops and for a slot freed and
       granted again quickly. A waiting partition loses at most one edge, and
       the pool counts do not move while it waits. No rule depends on the slot
       number, and the refill bound of 9 cycles does not wait on a grant. The
       reader found that the check that a grant has a free slot was vacuous
       after the change. It was replaced by a check that a partition allowed a
       token finds a free slot in the mask, and by a check that a grant
       follows an edge after the candidates run out.
     - RTL assertions in every run (a grant takes a free slot, a free slot
       exists while a token is wanted, a grant follows within an edge), and
       the spill_end run's slot exhaustion and refill
   * - F2
     - Clock gates near the root cut the ingest queue and drop counter, the
       window logic (spill sorter control, drain, heads, sending registers
       of the link and the stream) and each table's port registers and
       collar in the partition, and each spill and line-list wrapper's port
       registers at the top. Enables come from registers that reset to 1,
       and receiving port registers stay on the ungated clock.
     - 23.3% of full load on the final netlists, with 5,611 registers clocked
       in idle (own idle-power check of 11:18 of the first pass)
     - Accepted with changes. No gated register needs to change in an edge
       where its gate is closed. This holds for the first record after a long
       gap, a record every cycle, back-pressure, refills, grants, pass end,
       the swap and drain and early closes. Every enable stays high through
       the trailing edges. The refill latency keeps its 9 edges. The
       reader asked for the hold of the macro pins to be read again, since the
       wrappers' registers and the macros now diverge at a gate, for the
       wrapper comment that spoke of clocking the macros early to be
       rewritten, and for the documents to list the gates. Adding
       ``mbist_mode`` to the top's spill and line-list enables also clocks the
       allocator, links and builders in MBIST, which changes nothing there.
     - idle run and a record after a long idle gap, every bench run from four
       start states, and a bench built without each enable term in turn, which
       failed every time. Idle power on the synthesized netlists is 8.1%
       (9.770 of 120.869 mW), 9.9% on the fifth pass's final netlists
       with parasitics (own-checks of 14:46, idle power at 15:32), 10.0%
       on the sixth pass's (own-checks of 19:05) and 9.9% on the seventh
       pass's (own-checks of 02:50).

Review of the overlapped drain start
------------------------------------

The overlapped drain start (D8 in the specification) changes the
architecture after the plan, so it gets a review of its own. The cases below
were worked through the RTL by reading: ``fmu_part`` with its bucketer,
drain, heads, spill unit and stream, and the top's ``fmu_spill_link`` and
``fmu_spill_alloc`` where they take the requests. Every case holds, and no
fault was found. To find which runs reach each case, an instrumented
build of the testbench at 3bebb9c (whose RTL is that of dbdd20d) counted the
cases in each of the twelve runs, on each of the four partitions. The probe
is not part of the repository. It also checked, in every run, that no refill
request left a partition before the four write beats of its slot and that no
clock-gate enable was low while a window waited, and it found neither. The
testbench checks every list against the model, so a run that reaches a case
also checks its outcome at the ports. All twelve runs passed in the probe
build and in the bench runs of 2026-12-28 at dbdd20d, with every RTL
assertion holding. The counts in the covers are the probe's, for each
partition or as a range over the partitions.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Answer
     - Cover
   * - G1
     - Pass end comes while the closed window's third run is still being
       sorted and sent. If the drain started at the swap, head 1 could send
       a refill request for that run's slot before its write beats, and the
       top would read a stale slot.
     - high
     - Holds. The swap marks the spill lanes that are busy, and the drain
       starts only once every marked lane has cleared, one edge after the
       link takes its last beat. The first refill request leaves the
       partition at least 4 edges after that beat on the same port. Runs of
       the next window, which start after the swap, are not marked and do
       not hold the drain back. At the top, the link also offers a refill
       word only once the slot's written bit is set.
     - spill_end run (pass end in every cycle of a spill burst), and the
       allocator's assertion that no refill reads a slot before its last
       write beat, in every run. Drains started after marked runs had
       left occur in all twelve runs (59 to 701 in the hotbank run).
   * - G2
     - A partition holds the slots of three windows: one merging, one
       waiting and one filling. The model's bound of 14 runs a window would
       then no longer keep an exact pass free of early closes for want of a
       slot.
     - medium
     - Holds. The swap that starts a window's fill needs every run of the
       window before the closed one to have been read back, and the top
       frees a slot at the read of its last word. Only the filling window
       and the one swapped before it hold slots, with at most 2 unspent
       tokens inside the 32 guaranteed slots.
     - hotbank run, passes with three runs in each of 16 buckets compared
       exactly, and the exact passes of every run, which an early close
       would mark partial
   * - G3
     - The last beat of one window is held in the stream by ``ms_ready``,
       the next one merges and a third swaps. A fourth swap would overflow
       the count of windows and close the window gate while beats remain.
     - high
     - Holds. A fourth window swaps only once the third has started to
       merge, which needs the merge to end the second window at an edge
       with ``ms_ready`` seen. The first window's last beat leaves at the
       first such edge after its own merge end, and the second window needs
       at least two more edges.
     - the bucketer's assertion (at most three windows between swap and
       last beat), in every run. A third window swaps only in the hotbank
       run (10, 40, 61 and 0 times).
   * - G4
     - The waiting window closed by a pass end or early, behind a merging
       window of another kind. If its marks replaced those of the merging
       window at the swap, the last lists of that window would carry the
       wrong ``ms_pass_end``, ``ms_partial`` or ``ms_colmajor``.
     - high
     - Holds. The marks pass from the close to the drain at the swap and to
       the merge when the window starts merging. No further swap can
       overwrite them first, because a swap needs no window waiting.
     - passes run (waiting windows closed by a pass end, 38 to 43), hotbank
       run (waiting windows closed early, 437 to 714) and workload run
       (11 to 13)
   * - G5
     - The merge ends a window at the edge that loads the marks of the
       waiting one, and the window's last beat leaves on ``ms_*`` one edge
       later, so it could carry the next window's marks.
     - high
     - Holds. The stream registers the marks with the merge output at every
       edge that it takes, and ``ms_*`` takes them from there. The last
       beat carries the marks registered at the window's end, which are its
       own.
     - passes run (window ends with a waiting window of other marks, 36 to
       43), reset_ring, spill_end and idle runs (22 to 36), with
       ``ll_partial``, ``ll_pass_end`` and ``ll_colmajor`` checked on every
       list
   * - G6
     - A core reset, or the core reset that starts an MBIST session, comes
       while a window waits behind the merging one with refills in flight,
       or while a swapped window waits for its runs to leave.
     - high
     - Holds. Every register added for the overlap (the waiting and window
       counts, the held marks in the merge and the stream, the marked
       lanes, the heads' walk flags and word counts) is cleared by the
       partition's functional reset, which MBIST mode also asserts, and the
       core reset also clears the top's links. The flags come out of reset
       free for the first swap.
     - reset_min runs (a window waiting behind the merging one at the reset,
       once with seed 1 and three times with seed 2), and mbist run and
       mbist run with faults, which enter MBIST from traffic (a swapped
       window waiting for its runs at a core reset, on partition 1 in
       each). No reset of the reset_core run falls while a window waits.
   * - G7
     - ``failP_last`` on an empty window behind a merging one. The empty
       window has no bucket and no run, so its drain has loaded everything
       and its heads have fetched everything at once, which could let the
       next window swap and overwrite its marks while it waits.
     - high
     - Holds. The swap also needs no window waiting. When the merge ends the
       last window, the empty one starts merging, every source reports done
       a few edges later, and the stream sends one beat with ``ms_empty``
       and ``ms_last`` and the window's own marks.
     - foreign run (empty windows waiting, 3, 1, 3 and 3), and once in the
       reset_min run with seed 1
   * - G8
     - A window with no spilled run waits behind one with three runs in a
       bucket, or the reverse. The heads of the waiting window walk their
       runs while the merging window's words are still in their FIFOs.
     - medium
     - Holds. A head with no run of the waiting window ends its walk at the
       next edge and shows the merge the merging window's words, then done.
       A head with runs counts the words of the waiting window and hides
       them until the merge ends the last window. Either way the merging
       window is merged from its own words alone.
     - no runs behind three runs in the workload, spill_end, foreign,
       hotbank, passes and reset_min runs, and the reverse in the reset_ring,
       passes, hotbank and reset_min runs
   * - G9
     - The clock gates close while a window waits. The last window ends
       with the closed one still waiting for its last run to leave, so the
       drain, head and merge gates close, or they could close while a window
       waits behind the merging one.
     - high
     - Holds. The drain, head and merge enable follows a drain start, a
       window waiting behind the merging one and a merging window. The
       window gate follows the count of windows between swap and last beat.
       When a drain starts with the gates closed, they open one edge later.
       The sorter first takes a record 4 edges after the start and a head
       its first word 9 or more edges after its request, and the merge
       holds its reset state until then.
     - every run. No cycle in any run had a window waiting with the drain,
       head and merge enable low, or a drain start pending with the window
       enable low. The idle run covers the gates after a long idle gap.
   * - G10
     - A head FIFO holds the last words of the merging window and the first
       of the waiting one. A word of the waiting window arrives at the edge
       that ends the merge, or the merging window's last word leaves in the
       same edge as one arrives.
     - high
     - Holds. The tables swap only once every run of the merging window has
       been read back, so every word that arrives while a window waits is
       the waiting window's. The count of its words clears at the end of the
       merge, which leaves every word in the FIFO to the new merging window,
       and the FIFO order keeps the merging window's words first.
     - hotbank run (1,286 to 2,108 refill requests while a window waited),
       workload run (47 to 55) and passes run (65 to 78)
   * - G11
     - Pass end comes while a spill burst still reads the closed table.
       After the swap port B of that table serves the drain, and the read
       data select follows the filling table.
     - high
     - Holds. The swap waits until the burst has read its last slot and the
       three-stage read pipeline has captured the data.
     - spill_end run (pass end in every cycle of a spill burst)
