Interface of the fail-bitmap sort-merge unit
=============================================

This guide describes what you see at the ports and ring registers of both
levels, ``fmu_top`` and its four ``fmu_part`` instances. Each figure that a
test needs is given here once. Times count in rising edges of the clock that
the port belongs to. A *transfer* is a rising edge at which ``valid`` and
``ready`` are both 1, unless a port says otherwise.

Records, keys and lines
-----------------------

A fail record is 32 bits.

========  =======================================
Bits      Field
========  =======================================
31:28     site (site[3:2] selects the partition)
27:24     bank
23:10     row
9:3       column
2:0       DQ
========  =======================================

The key of a row-major pass is the record itself. The key of a column-major
pass is {site, bank, column, DQ, row}. Records and keys compare as unsigned
numbers. A line is key[31:10] (site, bank, row) in a row-major pass and
key[31:14] (site, bank, column, DQ) in a column-major pass. The bucket of a
record is key[29:25], which makes bucket order the same as key order within
one partition.

Two records are duplicates when all 32 bits are equal. Duplicates in one
window leave as one entry. Duplicates in two windows of one pass leave once
in each, and those lists are marked partial (see `Windows and passes`_).

Ports of ``fmu_top``
--------------------

Fail inputs
~~~~~~~~~~~

There are four fail ports, ``fail0_*`` to ``fail3_*``. Port p feeds partition
p and carries sites 4p to 4p+3.

==================  ====  =====  ===============================================
Port                Dir   Width  Meaning
==================  ====  =====  ===============================================
failP_valid         in    1      A record is offered.
failP_ready         out   1      The partition takes the record at this edge.
failP_data          in    32     The record.
failP_last          in    1      The record is the last of its pass.
failP_colmajor      in    1      The key order of the record's pass (1 = column-major).
==================  ====  =====  ===============================================

Once ``failP_valid`` is 1, hold it and the record until the partition takes
them. ``failP_ready`` comes from a register. It is 0 while ``core_rst_n`` is
low, during the first 4 edges after its release, while ``mbist_mode`` is 1,
and while the partition stalls. With ``mbist_mode`` = 0 and nothing held in
the partition it is 1 from the 5th edge after the release, or from the 6th
when the release comes so close to an edge that the partition's reset
synchronizer resolves one edge late. A record whose site[3:2] is not p is
dropped and counted, and its ``failP_last`` still ends the pass. Each accepted
beat with ``failP_last`` = 1 produces a single pass-end mark at the output.

``failP_colmajor`` must be constant within a pass. A window's key order is
that of its first kept record. A window that holds no kept record takes the
key order of its pass when an earlier window of the pass has closed early,
and otherwise that of the beat that closes it. A record whose key order
differs from the window's ends the previous pass as if its last record had
carried ``failP_last`` and starts a new pass, but only when the window holds a
kept record or an earlier window of the pass has closed early (see `Windows
and passes`_). Dropped records alone do not give an empty entry on such a
change.

Line-list output
~~~~~~~~~~~~~~~~

The output has two lanes. Lane 0 carries the lists of partitions 0 and 1 and
lane 1 those of partitions 2 and 3. Bits of lane l are the l-th slice of each
vector (``ll_data[32l+31:32l]``, ``ll_count[16l+15:16l]``, bit l of the
flags).

==============  ====  =====  ===================================================
Port            Dir   Width  Meaning
==============  ====  =====  ===================================================
ll_valid        out   1      At least one lane holds an entry.
ll_ready        in    1      The engine takes the beat at this edge.
ll_keep         out   2      Lane l holds an entry.
ll_data         out   64     The entry's fail record, in record field order.
ll_end          out   2      The entry is the last of its list.
ll_count        out   32     The number of entries of the list on the last entry, otherwise 0.
ll_repair       out   2      Must-repair on the last entry, otherwise 0.
ll_partial      out   2      The list is partial (on the last entry, otherwise 0).
ll_pass_end     out   2      The entry is the last of its partition's pass.
ll_colmajor     out   2      The key order of the entry's pass, on every entry.
==============  ====  =====  ===================================================

All outputs come from registers and hold their value while ``ll_valid`` is 1
and ``ll_ready`` is 0. Fields of a lane whose ``ll_keep`` bit is 0 are 0.

In a lane, entries of its two partitions may interleave. The entries of one
partition leave in the order of its merged stream, and the lists of one
partition do not interleave with each other. The partition of an entry is
``ll_data`` site[3:2]. Within a list the entries rise in key order, and every
entry of a list has the same line.

Must-repair is set when the count exceeds the spare threshold of the list's
key order (ring register ``THRESH_ROW`` for row-major lists and
``THRESH_COL`` for column-major lists). A threshold of 0xFF is the exception.
It means that must-repair is never set for lists of that key order, and
``ll_repair`` is then 0 on every list of that order whatever its count. Each
threshold acts alone, so 0xFF in ``THRESH_ROW`` leaves column-major lists to
the rule of ``THRESH_COL``, and the reverse. Every value from 0x00 to 0xFE
keeps the rule that must-repair is set when the count exceeds it.

The threshold applies as it stands when the last entry leaves, that is, at
the core clock edge at which the last entry is loaded into the output
registers and first appears on ``ll_*``. Its value while the earlier entries
of the list leave does not matter. A threshold write reaches the lanes within
9 core clock edges after the ``ring_clk`` edge that takes the data byte (see
`Ring registers`_). A list whose last entry is loaded after the 9th such core
clock edge is judged by the new value, and one whose last entry is loaded
earlier by either the old or the new value. This holds for every write,
including a write of 0xFF, a write from 0xFF back to another value, and a
write in mid-pass or in mid-list. Leaving a threshold at 0xFF keeps
must-repair off for every later list of that key order, until the threshold
is written again or a ring reset returns it to 0x08. While ``ll_valid`` is
1 and ``ll_ready`` is 0 the held beat keeps its ``ll_repair``, even when the
threshold changes during the stall.

A set must-repair flag is final. A clear one on a partial list is not, since
the line can have more entries in another list of the same pass. At a
threshold of 0xFF a clear flag says nothing about the line.

Release 1.2 has the rule for 0xFF. Release 1.1 and earlier set must-repair
whenever the count exceeds the threshold, 0xFF included, so they would flag
a list of more than 255 entries at 0xFF. The two releases differ only there.
A line lies in one bucket, and a window holds at most 32 records of one
bucket (the specification, section *Windows*), so a list has at most 32
entries. No list at these ports therefore reaches 256 entries, and every
threshold from 0x20 to 0xFF gives ``ll_repair`` = 0 in both releases. A
list of more than 255 entries, never flagged at 0xFF and flagged at 0xFE,
can be made only in a test of the line-list lanes alone (``fmu_ll_lane`` and
``fmu_ll_output``), which can feed a lane any number of entries.

The pass-end mark rides on the last entry of the last list of a pass. A pass
that leaves no entry at all (only dropped records, or ``failP_last`` on a
window with no record) gives one *empty entry*: ``ll_keep`` = 1, ``ll_end`` =
1, ``ll_count`` = 0, ``ll_repair`` = 0, ``ll_partial`` = 0, ``ll_pass_end`` = 1
and ``ll_data`` = {site[3:2] of the partition, 30'b0}.

Ring
~~~~

==================  ====  =====  ===============================================
Port                Dir   Width  Meaning
==================  ====  =====  ===============================================
ring_clk            in    1      Ring clock, 25 MHz, asynchronous to ``core_clk``.
ring_rst_n          in    1      Ring reset, active low.
ring_in_data        in    8      Byte from the previous node.
ring_in_frame       in    1      The byte is the header of a frame.
ring_out_data       out   8      Byte to the next node.
ring_out_frame      out   1      The byte is the header of a frame.
==================  ====  =====  ===============================================

A frame is two bytes on consecutive ``ring_clk`` edges. The header holds
{write, address[6:0]} with ``ring_in_frame`` = 1, and the data byte follows
with ``ring_in_frame`` = 0. The block passes each byte on. A byte that the
block samples at edge n is on ``ring_out_*`` from edge n+1, and the next node
samples it at edge n+2. For a read of one of its addresses it replaces the
data byte with the register's value. A write to one of its addresses takes
effect at the edge that captures the data byte, and the frame passes on
unchanged. Frames to other addresses pass on unchanged. A data byte without a
header before it passes on unchanged and does nothing.

``ring_clk`` may stop in functional mode. The lanes keep the thresholds last
written, and a snapshot or an MBIST session needs it running.

Clock, reset, test and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ===============================================
Port                Dir   Width  Meaning
==================  ====  =====  ===============================================
core_clk            in    1      Core clock, 120 MHz (8.333 ns), or 25 MHz with test_mode 1.
core_rst_n          in    1      Core reset, active low.
test_mode           in    1      Scan test, which puts the ring registers on ``core_clk``.
scan_en             in    1      Scan shift enable.
scan_in             in    20     Scan chain inputs.
scan_out            out   20     Scan chain outputs.
mbist_mode          in    1      Memory BIST session.
mbist_done          out   1      The MBIST session has ended.
mbist_fail          out   1      Some macro failed in this session.
==================  ====  =====  ===============================================

Chains 0 to 15 are those of the partitions (chain 4p+c is chain c of
partition p) and chains 16 to 19 are the top's. ``test_mode`` and
``mbist_mode`` change only while ``core_rst_n`` is 0.

With ``test_mode`` = 1 and ``scan_en`` = 0 every reset synchronizer passes its
reset port straight through. ``failP_ready`` is then 0 during the reset and
the first 2 edges after its release, and 1 from the 3rd edge for an idle
partition. The ring then runs on ``core_clk``. Bytes at the first ``core_clk``
edge after the release of ``ring_rst_n`` may be ignored, and a frame whose
header comes at the 2nd edge is taken. The other ring and snapshot rules hold
with ``core_clk`` edges in place of ``ring_clk`` edges. In this setting, as
in scan shift, ``core_clk`` runs at up to 25 MHz (40 ns), and the ring ports
are timed against ``core_clk`` with 16 ns outside the block.

Ring registers
--------------

Addresses 0x00 to 0x0F belong to the block. Unused bits read 0.

=======  ============  ======  ==========  ========================================
Address  Name          Access  Reset       Contents
=======  ============  ======  ==========  ========================================
0x00     CONTROL       r/w     0x00        Bit 0 is the snapshot request.
0x01     STATUS        r       0x00        Bit 0 snapshot busy, bit 1 snapshot valid, bit 2 MBIST done, bit 3 MBIST fail.
0x02     THRESH_ROW    r/w     0x08        Spare threshold of row-major lists. 0xFF turns their must-repair off.
0x03     THRESH_COL    r/w     0x08        Spare threshold of column-major lists. 0xFF turns their must-repair off.
0x04     MBIST_LO      r       0x00        Fail bits of macros 7 to 0.
0x05     MBIST_HI      r       0x00        Fail bits of macros 11 to 8, in bits 3:0.
0x08     DROP0_LO      r       0x00        Partition 0 drop count, bits 7:0, from the last snapshot.
0x09     DROP0_HI      r       0x00        Partition 0 drop count, bits 15:8.
0x0A-F   DROP1 to 3    r       0x00        Partitions 1 to 3, in the same form.
=======  ============  ======  ==========  ========================================

Macros 2p and 2p+1 are ``u_table0`` and ``u_table1`` of partition p, macros 8
and 9 are ``u_spill0`` and ``u_spill1``, and macros 10 and 11 are ``u_llbuf0``
and ``u_llbuf1``.

Writing 1 to CONTROL bit 0 starts a snapshot. The block copies the four drop
counters at one core clock edge. A dropped record is counted when it leaves
the partition's ingest queue, so a copy can lack up to 4 records taken before
the request while the partition stalls. STATUS bit 0 is 1 from the write until
the copy is held in the ring domain. Bit 1 is then set, and the DROP registers
give the copy. CONTROL bit 0 reads 0. A snapshot requested while
``core_rst_n`` is 0 completes after the core reset ends. A core reset that
meets a snapshot gives either the counts from before the reset or a copy taken
after it ends, and not a mix of the two. A copy that is already held when the
reset starts is the one from before it. Each drop counter saturates at 0xFFFF
and is cleared only by the core reset. The engine therefore works with
differences between snapshots. The copy reaches the ring domain within 12
``ring_clk`` edges of the write. A snapshot requested while one is busy is
merged into it. A new request clears STATUS bit 1, and the DROP registers keep
the last copy until the new one is held.

The time that a threshold write takes to reach the lanes, the value that a
list is judged by and the meaning of 0xFF are given in `Line-list output`_.

MBIST_LO, MBIST_HI and STATUS bits 2 and 3 are captured in the ring domain
when the session ends, and keep their values through a core reset. The ring
takes the fail bits when it sees the session's end and holds them only once
it has seen the end still standing three ``ring_clk`` edges later, so a core
reset in between leaves the results cleared and never torn. If
``mbist_done`` is still 1 after a ring reset alone, the results are captured
again within 7 ``ring_clk`` edges.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in each domain that they clear. ``core_rst_n`` has one in each
partition and one in the top, and ``ring_rst_n`` has one on ``ring_clk`` and
one on ``core_clk`` in the top.

``core_rst_n`` alone clears every core-domain register of the top and the
partitions: windows, tables' counts, spill slots (all free), line-list queues,
lanes, drop counters, MBIST controller and collars. Records inside the block
are lost. The ring registers, including thresholds, MBIST results and the
last snapshot, keep their values, and the ring passes frames on. During the
reset and for 4 edges after its release, ``failP_ready``, ``ll_valid``,
``mbist_done`` and ``mbist_fail`` are 0. The minimum length is 3
``core_clk`` periods.

``ring_rst_n`` alone clears the ring registers to their reset values and drops
any frame in progress. During it ``ring_out_frame`` and ``ring_out_data`` are
0 and input bytes are ignored. The core domain carries on. The line-list
lanes take the default thresholds within 6 core clock edges of the assertion
of ``ring_rst_n``, always at a core clock edge, and a snapshot in progress is
abandoned. A list is judged by the old threshold or by the default until then. The minimum length
is 3 ``ring_clk`` periods. Bytes sampled at the first 2 ``ring_clk`` edges
after the release are ignored and are not passed on, or at the first 3 when
the release comes so close to an edge that the ring's reset synchronizer
resolves one edge late. A frame that starts at the fourth edge or later is
always taken.

Both resets together clear the whole block. There is no order between their
releases.

Where requests meet
-------------------

- When the ingest and a spill meet on one table slot, the spill reads slot k
  of a bucket before the ingest writes slot k again. The ingest waits for that
  read.
- When two buckets are full at once, the spills start one after the other in
  the order in which the buckets filled, and their runs leave in that order.
  Ingest to a full bucket waits. Buckets still waiting for a spill when their
  window closes do not spill, and their records leave with the drain.
- When a refill meets the writes of its run, the top serves the refill only
  after the last word of the run has been written into the spill buffer.
- When four partitions use one spill bank, the bank serves one word per edge,
  taken round-robin among the write and read engines of the partitions.
  Requests of one partition for different runs may be served in any order.
- When two partitions share one lane, the lane takes entries of both, and the
  order between partitions in a lane is free. While fewer than 384 entries
  of one partition wait in the lane's buffer, the other partition's entries
  go first, and above that the two take turns.
- During a core reset, ring reads return the held values, writes to the
  thresholds and CONTROL take effect, and a snapshot completes after the
  reset.
- Ring accesses during a ring reset are ignored, as above.

Ports of ``fmu_part``
---------------------

The ports ``in_*``, ``sp_*``, ``ms_*``, ``bist_*``, ``part_id`` and
``drop_count`` are registered on the partition's side. ``core_rst_n`` goes to
the reset synchronizer, and ``test_mode``, ``scan_en`` and ``mbist_mode`` are
static selects. The ports of the spill link and the merged stream use *credit
ready*. The sender drives ``valid`` for one edge per beat and sends only while
its registered copy of ``ready`` is 1. The receiver keeps ``ready`` at 1 only
while it can take 4 more beats. Every beat that is sent is taken. ``in_*``
uses a plain transfer, like the fail port above.

==================  ====  =====  ===============================================
Port                Dir   Width  Meaning
==================  ====  =====  ===============================================
core_clk            in    1      Core clock.
core_rst_n          in    1      Core reset, active low, unsynchronized.
part_id             in    2      Partition number, tied at the top.
test_mode           in    1      Scan test.
scan_en             in    1      Scan shift enable.
scan_in             in    4      Scan chain inputs.
scan_out            out   4      Scan chain outputs.
mbist_mode          in    1      Memory BIST session, which drives BIST_EN of the tables.
in_valid            in    1      Fail port, as ``failP_valid``.
in_ready            out   1      Fail port, as ``failP_ready``.
in_data             in    32     Fail port, as ``failP_data``.
in_last             in    1      Fail port, as ``failP_last``.
in_colmajor         in    1      Fail port, as ``failP_colmajor``.
sp_req_valid        out   1      A spill link request beat.
sp_req_ready        in    1      Credit ready of the request channel.
sp_req_write        out   1      1 for a write beat, 0 for a refill request.
sp_req_slot         out   8      The run slot.
sp_req_head         out   2      On a refill request, the head (1 to 3) that takes the run.
sp_req_data         out   64     On a write beat, two keys of the run.
sp_rsp_valid        in    1      A refill data beat.
sp_rsp_head         in    2      The head that the beat is for.
sp_rsp_data         in    64     Two keys of the run.
sp_rsp_grant        in    1      A slot token.
sp_rsp_slot         in    8      The slot of the token.
sp_rsp_noslot       in    1      The top has no slot for this partition now.
ms_valid            out   1      A merged stream beat.
ms_ready            in    1      Credit ready of the merged stream.
ms_data             out   32     The key of the entry.
ms_last             out   1      The last beat of the window.
ms_empty            out   1      The beat holds no entry (a pass-end mark alone).
ms_partial          out   1      The window's lists are partial.
ms_pass_end         out   1      The window is the last of its pass.
ms_colmajor         out   1      The window's key order.
bist_valid          in    1      An MBIST operation.
bist_port           in    1      0 for port A, 1 for port B.
bist_write          in    1      1 to write, 0 to read and compare.
bist_addr           in    9      The word.
bist_data           in    1      The data background, repeated over the word.
bist_fail           out   2      Sticky fail of ``u_table0`` (bit 0) and ``u_table1``.
drop_count          out   16     Dropped records, saturating, from a register.
==================  ====  =====  ===============================================

``ms_partial``, ``ms_pass_end`` and ``ms_colmajor`` are constant over the
beats of a window.

Spill link
~~~~~~~~~~

A run is the sorted contents of one full bucket, the keys of
``BUCKET_DEPTH`` records in ``BUCKET_DEPTH``/2 words. Word w holds keys 2w
(bits 31:0) and 2w+1 (bits 63:32) in ascending order. Bits 31:30 of each
key (bits 31:30 and 63:62 of a word) hold the partition number, which the
partition ignores on ``sp_rsp_data``. Each run takes one slot of the spill
buffer, which holds 1024 / ``RUN_WORDS`` slots (256, numbered 0 to 255).

- Tokens. The top grants a partition a slot by a one-edge ``sp_rsp_grant``
  with ``sp_rsp_slot``. A partition holds at most 2 unspent tokens. It spends
  one by sending the run's write beats with that slot. ``sp_rsp_noslot`` is 1
  while the partition holds no token from the top's point of view and the top
  can grant it none, because the partition already holds 128 slots, or holds
  32 or more while the shared pool of 128 is spent.
- Writes. The write beats of a run go in word order. Beats of two runs do not
  interleave, and refill requests may come between them.
- Refills. A refill request names a slot and a head. The top returns the
  slot's words in order as ``sp_rsp`` beats for that head, at most one beat
  per edge, and frees the slot after its last word has been read. A partition
  has at most one refill outstanding per head and takes every response beat.
  Without contention the first beat is written into the head's FIFO at the
  9th edge, counting the edge at which the partition's output register takes
  the request as edge 1.

Windows and passes
------------------

A partition fills one run table while it drains the other. A window is the
set of records in one table and its spilled runs. A window closes in three
cases:

1. After an accepted beat with ``in_last`` = 1. Its record, if kept, is in the
   window, and the window carries ``ms_pass_end`` = 1.
2. Before an accepted record whose key order differs from the window's, if the
   window holds records or an earlier window of the pass has closed. The window
   carries ``ms_pass_end`` = 1.
3. Before an accepted record for a full bucket that cannot spill, because the
   bucket holds 3 runs, or because the partition holds no token and
   ``sp_rsp_noslot`` is 1. This is an early close. A record whose key order
   differs from the window's closes it by case 2 alone.

A window's lists are partial when it closed early, or when an earlier window
of the same pass closed early. A window closed by 1 or 2 with no record gives
one beat with ``ms_empty`` = 1 and ``ms_last`` = 1, which becomes the empty
entry at the output.

The ingest stalls from the close until the tables have swapped. The tables
swap once the spill bursts have read the closed table, the previous window's
buckets have all passed through the drain sorter and its runs have all been
read back, and no other window waits to merge. A closed window drains once all
spills of its window have left the partition. Its drain may start while the
previous window's records still leave on ``ms_*``, so its refill requests
may appear on ``sp_req_*`` in that time. Its own records leave on ``ms_*``
only after the previous window's last beat, so the windows of a partition
leave in the order in which they closed. Because slots are freed as the
previous window's runs are read back, an early close for want of a slot
depends on the refills as well as on the spills. The rules of every port
hold as stated in this guide.

MBIST
-----

With ``mbist_mode`` = 1 at the release of ``core_rst_n``, the controller
starts 5 edges after the release. It runs March C- (10 operations a word) on
port A of all twelve macros at once, and then on port B of the ten two-port
macros. ``mbist_done`` rises once the last compare has been made and the ring
holds the results, about 6 ``ring_clk`` periods later. The core reset that
ends the session may come in the first edge after it. Because of this wait, a
session needs ``ring_clk`` running and ``ring_rst_n`` released before
``mbist_done`` can rise. ``mbist_done`` and ``mbist_fail`` hold until
``core_rst_n`` falls. MBIST_LO, MBIST_HI and STATUS bits 2 and 3 are cleared
while a session runs, and they therefore give the last session that ended.
A session cut short by a core reset leaves them cleared. They can instead
stay unchanged when the cut comes within 3 ``ring_clk`` periods of its start,
and hold its results when the cut comes after its last compare. Once
``mbist_done`` has risen they always hold its results.
``mbist_fail`` is 1 at ``mbist_done`` if any macro failed, and may rise
earlier. A macro with a stuck cell sets only its bit in MBIST_LO or MBIST_HI,
and STATUS then reads 0x0C after the session. Both are kept through the core
reset that ends it. A fault in the read data of one port of a macro sets that
macro's bit just as a stuck cell does. While ``mbist_mode`` is 1 the fail
ports are not ready and the functional logic stays in its reset state. A
snapshot requested during a session completes as usual, with counts of 0.
