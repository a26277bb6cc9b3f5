Top layout, first pass
======================

The top was built by ``make top-final`` on 4 threads from the frozen RTL and
the views of the routed partition (round 3 of *Partition layout, first
pass*), in the trial outline of 3,766 x 2,335 um. The run started at 04:27
and rebuilt the top from synthesis, because the views had changed.

Clock tree
----------

The plan hangs each partition's clock pin and the top registers that face
it on one buffer, with the top's registers balanced to the latency that the
partition's views give. The first trees missed that in two ways. The tree
builder silently cloned a clock gate whose registers lay far apart and left
the clone's 991 registers without a tree, and a second tree in one session
fails (CTS-0065), so the flow now splits such gates itself before the tree.
The trunk's long wires then read 0.38 ns faster on global-route parasitics
than on the placement estimate, and the partition pins spread from 1.12 to
1.56 ns. A second hub beside the first now carries the spine tap, the gates
and the ring clock mux, and the chains of buffers stand along the line from
driver to load. The partition pins then arrived within 0.03 ns of each
other (0.919 to 0.948 ns on global-route parasitics).

Buffers of the tree had been named like their output nets, so the
parasitics reader took an internal node such as ``clock_root:1`` for a pin
of the instance ``clock_root`` and left those nets partly annotated. The
tree's nets now have names of their own.

Figures of the stages
---------------------

Slack at the slow and fast corners with 5% OCV and the specification's
uncertainty. Latency and skew are the flow's own, over the top's registers
and the partitions' registers (through the views) from the ``core_clk``
pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Setup slow
     - Hold slow / fast
     - Insertion slow / fast
     - Skew slow / fast
     - Cells, utilization
   * - Clock tree (04:39)
     - -0.417 (TNS -40.8)
     - +0.064 / +0.050
     - 3.386 / 1.755
     - 0.576 / 0.427
     - 40,001, 58.5%
   * - Global route (04:46)
     - -0.217 (TNS -6.27)
     - +0.043 / +0.007
     - 3.231 / 1.597
     - 0.593 / 0.373
     - 40,001, 58.5%
   * - Global route, repaired
     - +0.007
     - +0.093 / +0.051
     - 3.231 / 1.597
     - 0.593 / 0.373
     - 40,058, 58.5%
   * - Detailed route (06:32)
     - -1.183 (TNS -120.0)
     - -0.071 / -0.017
     - 3.383 / 1.630
     - 0.596 / 0.327
     - 40,058, 58.5%

Global routing had no overflow. The first detailed route left 0 router
markers; antenna repair then added diodes and jumpers, and each round
reran the router's incremental passes.

The detailed route took 105 minutes on 4 threads: pin access 6 minutes, the
first route about 40, and two rounds of antenna repair with their
incremental routes the rest. It ended with 0 router markers and one antenna
net. Setup then read -1.183 ns at the slow corner on the extracted routes,
against +0.007 ns at global route. The worst path runs through the spill
allocator's free-slot search (excerpt ``excerpts/top-route-0632.txt``),
where size-1 gates drive long wires and one a221oi_1 alone takes 1.59 ns:

::

     1    0.084    1.679    1.593    9.528 ^ _33673_/Y (sg13g2_a221oi_1)
   ...
                                    -1.183   slack (VIOLATED)

Its launch clock also arrives 0.34 ns after its capture clock. The search
over 256 slots is the deepest logic of the top. Global-route parasitics
read the allocator's long nets short, so repair at that stage did not see
the miss.

The make run was stopped after the route stage, because the final stage
listed the partition's GDS as a prerequisite and make began to route the
partition again; the partition's GDS is now digested without being a
prerequisite. The final stage was then started by hand with the recipe's
command on 8 threads. Its repair of 204 cells brought the estimated setup
slack to -0.045 ns before rerouting, and its incremental routes were
still converging (88 router markers in the antenna round) when this pass
closed, so the top has no final database, GDS or sign-off run yet.

The hand-run final stage ended at 07:21 after all: 0 router markers, 0
antenna nets, 40,120 cells (58.6%), and on the flow's nominal parasitics
setup -0.034 ns, hold +0.051 / +0.044 ns, insertion 3.39 / 1.63 ns and skew
0.603 / 0.323 ns at slow and fast. The GDS holds the four partitions. A
sign-off run of the layout and timing checks on it (07:25) read setup
-0.590 ns at the slow corner on its scaled parasitics, in the same
allocator search, and failed electrical on the BIST enables of
``u_llbuf1`` and some link registers; the pending list holds each item.
