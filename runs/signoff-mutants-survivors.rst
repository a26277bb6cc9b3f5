Mutant survivors after the testbench work
=========================================

After the first mutant run the testbench gained its own SRAM models with
faults, a faulted MBIST run in place of the second passes run, and cases
for the earlier survivors: a burst of full buckets, resets during run
sends, snapshots under drops, a test-mode session and mirrored passes. The
hotbank run also sends passes with three runs in each of 16 buckets of
every partition. Both levels now pass the bar.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - All modules (bar 26)
     - Control logic (bar 14)
     - Result
   * - first mutants, top, RTL of about 21:57
     - 23 of 30
     - 16 of 20
     - fail
   * - mutants on the RTL of 22:25, top
     - 24 of 30
     - about 18 of 20
     - fail
   * - mutants at c440c96, top
     - 27 of 30
     - 19 of 20
     - pass
   * - mutants on the RTL of 23:40, partition
     - 26 of 30
     - 19 of 20
     - pass
   * - mutants at d0ecf7b, top
     - 26 of 30
     - 19 of 20
     - pass
   * - mutants at d0ecf7b, partition
     - 27 of 30
     - 19 of 20
     - pass

The second passes run caught no mutant of its own, so its place went to
the faulted MBIST run. Once the SRAM models could also fault one port's
read data, the partition caught the collar's port-B compare
(``u_collar0.check_b``) as well and went from 25 to 26 of 30.

Survivors of the top
--------------------

These are the survivors of the run at c440c96. The run at d0ecf7b drew its
own set and was not broken down here.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - No.
     - Mutant
     - Why no port test sees it
   * - 10
     - ``fmu_part_head.sv:116``, upper stuck at 0 in the hold path of head 1
       of ``u_part2``
     - After a pause between two pops the lower record of the word is
       offered again and the merge drops it as a duplicate. The lists are
       unchanged, and only that partition's drain rate falls, for which the
       specification gives no figure. The same fault on the pop path is
       caught by every run.
   * - 29
     - ``fmu_ring_snapshot.sv:85``, ``!core_ack`` stuck at 0
     - The core copy keeps loading until the request falls, so it holds
       the counts of a later edge, still between the write and STATUS
       valid. The snapshot checks catch a torn copy but cannot see this.
   * - 30
     - ``fmu_reset_sync.sv:19``, ``test_mode`` stuck at 0 in the top's
       synchronizer
     - In test mode the top leaves reset 2 edges after the partitions, and
       no record reaches the top that early. The same fault in the
       partitions' or the ring's synchronizer is caught.
   * - 99
     - ``fmu_ll_builder.sv:192``, ``stage_count != 0`` inverted in busy
     - It only keeps the line-list clock running, which costs power.

Survivors of the partition
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - No.
     - Mutant
     - Why no port test sees it
   * - 9
     - ``fmu_part_ingest.sv:72``, ``port_valid`` stuck at 1 in the room count
     - The ingest asks for one more free place and may stall one edge
       earlier. The lists are unchanged and no stated rate is lost.
   * - 13
     - ``fmu_part_link.sv:47``, ``sp_req_valid`` never reset
     - The clock runs during the reset, so the register takes its D value
       at the first edge inside it and no port sees the missing reset.
   * - 20
     - ``fmu_part_bucketer.sv:202``, ``head_valid`` stuck at 0 in
       ``tables_awake``
     - The other terms keep the table clock on, so only power changes.
   * - 30
     - ``fmu_part_bucketer.sv:226``, ``drain_slots[371]`` inverted
     - Not explained. The same change made by hand in the RTL (bucket 17,
       run 3, bit 0) fails the three-run passes at once, but the mutant
       binary changes nothing in that run. The netlist bit behind the
       mutant has not been identified.
   * - 93
     - ``fmu_sram_2p.sv:68``, ``a_capture`` stuck at 1
     - The macro output holds between reads in both the kit model and the
       testbench model, so capturing at every edge gives the same data.

Two mutants of earlier draws are not drawn now. The partition sorter's
``after_key[7]`` differs only for a ninth key into a full sorter, which a
bucket of BUCKET_DEPTH records never sends. The link's
``!candidate_written`` term has left the RTL. A debug monitor counted no
refill loaded before its slot was written in any spill_end case, so that
interlock is not reachable with the present latencies.

Not checked: partition survivor 30 is open, and the survivors of the runs
at d0ecf7b have not been listed.

Survivors after the repair rounds
---------------------------------

The sign-off runs of 09:39 (partition) and 11:39 (top), on the testbench
that drives the resets and modes from module processes, drew the same
counts: 27 of 30 and 19 of 20 at each level. The partition's survivors are
9, 13, 20 and 93 above. The top's are 10, 30 and 99 above, and one not met
before:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - No.
     - Mutant
     - Why no port test sees it
   * - 11
     - ``fmu_spill_alloc.sv:142``, the value after ``written[slot] <= 1'b1``
       inverted
     - Not shown by a run. With the flag never cleared, a reused slot reads
       as written before its new last word lands, which matters only to a
       refill that reaches the slot that early. The debug monitor above
       counted no such refill, so the mutant most likely changes no port.
       This is reasoning from that count, not a run on this mutant, and no
       test reaches it yet; it stays open for a better test.

Survivors after the allocator's change
--------------------------------------

The allocator now registers its free-slot candidates a cycle ahead of the
grant, which moved its line numbers and drew one new mutant. A mutants run
of the top on that RTL and the testbench before the refill timing (7
minutes at 8 jobs) killed 27 of 30 and 19 of 20, with survivors 10, 11, 30,
99 and 103. Survivor 11 is now the written flag at ``fmu_spill_alloc.sv:184``.

The mutated netlist shows that survivor 11 is one bit: when slot 63 is not
freed, its next written flag is the inverse of its present one, so the flag
toggles at every edge. A refill from slot 63 can then find the flag low
and start one edge late, which moves the line-list output by one cycle. The
testbench now times uncontended refills at the end of every run and, in the
spill_end run, fills slots 0 to 62 from partition 1 before partition 0
spills into slot 63, at both parities of the edge count. On a copy of the
RTL with the mutation made by hand, spill_end failed with this line:

::

   ERROR refill of run 3 of partition 0 (bucket 6) took 10 cycles, limit 9

A mutants run of the top with the new testbench (743 s at 3 jobs) reported
``11,all,caught,test=spill_end`` and killed 28 of 30 and 18 of 20. Its
survivors are 10, 30, 99 and 103.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - No.
     - Mutant
     - Why no port test sees it
   * - 103
     - ``fmu_spill_alloc.sv:103``, ``high_valid`` of the node over slots 90
       and 91 stuck at 0
     - The node then hides slot 91 from the search for the highest free
       slot while slot 90 is in use. The highest candidate is used only
       when the previous edge granted the lowest one, so the mutant either
       hands out another free slot or, when slot 91 and the slot just
       granted are the only free ones, withholds the grant for one edge,
       after which slot 91 is the lowest candidate. Slot numbers never reach
       the top's ports, since every run is read back from the slot that its
       token names, and ``sp_rsp_noslot`` does not depend on the candidates,
       so no window closes differently. The only trace is a later output
       by one cycle, for which the specification gives no bound. A copy
       with the mutation passed all 12 runs.

Survivors after the idle clock gates
------------------------------------

A mutants run of the partition on the RTL with the idle clock gates (CI's
set at 6 jobs) killed 90% and 95%, with survivors 9, 20, 31 and 93. 9, 20
and 93 are as above. Survivor 31 is new:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - No.
     - Mutant
     - Why no port test sees it
   * - 31
     - ``fmu_part_bucketer.sv:202``, ``closed`` stuck at 1 in
       ``tables_awake``
     - The term only holds the tables' clock gate open. With it stuck at
       1 the gate never closes, so the tables' registers are clocked in
       idle and only power changes, which no port shows.
