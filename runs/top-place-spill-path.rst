Top placement and the spill-path fixes
======================================

The first top runs placed the top's own logic around the four partitions,
which were read as abstract views of the placed partition. Three paths of
the spill buffer missed the period in turn. Each was fixed in the RTL and
the top placed again.

The allocator's search for the lowest free slot was a loop over the 128 free
bits, and synthesis mapped it as a ripple of about 120 levels (run top-place
of 21:45):

::

   u_spill_alloc's lowest-free-slot search (the for loop over 128 'free' bits into first_free)
   maps to a ripple of about 120 NAND levels: free[127] -> free[101] arrives at 12.0 ns against
   7.7 ns at the slow corner (-4.30 ns after global placement)

It was rewritten as a tree of pairwise choices, seven levels deep. The worst
path then ran from partition 0's link end through the bank arbiter into the
wrapper input register of ``u_spill0`` (run top-place of 22:08):

::

   after the allocator fix the worst top path is gen_link[0].u_link (write queue, rotate)
   -> spill bank request mux -> u_spill0.din (the wrapper's input register): about 40 logic
   levels plus the run from partition 0's link (x~400 um) to u_spill0 (x~780-1560 um);
   -2.4 ns after global placement, -1.25 ns after repair.

A write offer register now stands between the link's write queue and the
arbiter, and a refill register does the same for refills. The refill
register adds one edge, so an uncontended refill reaches the head's FIFO at
edge 9, the specification's limit. The next worst path was the sum of the
four partitions' shared-pool counts on the grant loop (run top-place of
22:31):

::

   top: worst setup slack -0.663 ns, missed against -0.42 ns
   top: 33458 cells of its own (5702 flops, 6277 buffers, inverters and delay cells) against an estimate of 11500

The shared-pool count became a register that follows each grant and free.
A top run on the working tree with all three fixes (top-place of 22:39)
left the spill paths with room after repair:

::

   worst slack +0.32 ns after global placement, +0.252 ns after repair (ll_ready path);
   spill paths after repair: wrapper inputs +1.50, links +1.51, allocator +1.90, banks +1.78.

The current run (top-place of 22:48) meets setup:

::

   top: worst setup slack 0.242 ns, met against -0.42 ns
   top: 33102 cells of its own (5709 flops, 5856 buffers, inverters and delay cells) against an estimate of 11500
   top: trial outline 3647 x 2315 um (1.58:1), spine 285.4 um for 450049 um2 of cells at 53%

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Before
     - Fix
     - After
   * - Lowest free slot in the allocator
     - -4.30 ns (21:45, global placement)
     - tree search, 7 levels
     - +1.90 ns at the allocator (22:39)
   * - Link write queue into the bank
     - -1.25 ns (22:08, repair)
     - write offer and refill registers
     - +1.50 ns at the wrapper inputs (22:39)
   * - Shared-pool sum on the grant loop
     - -0.663 ns (22:31)
     - registered count
     - +0.242 ns worst (22:48)

In run top-place of 22:48 the target check passed all 6 of its checks
(utilization 53.1%, keep-out, 321 pins on their sides, macros, 5,709 scan
flops not stitched, layers). Its report lines are not kept in the build
folder, so they are not quoted here.

The top holds 33,102 cells of its own against an estimate of 11,500. The
credit queues took about 11,400 cells at a credit room of 8, which is why
the room is 4. The rest of the difference comes from mapping for delay,
scan flops, ties and repair, as in the partition.

Not run: clock tree, hold analysis, routing and flat timing across both
levels. The partition views are abstracts of a placed partition without a
clock tree, and the top's hold slack has not been reported.
