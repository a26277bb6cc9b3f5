First and second layout passes
==============================

The first layout pass took both levels from the frozen RTL through detailed
routing to GDS on the trial outline of the specification, section
*Outline*. A north band of 10 um and 4 rows above the partitions, which
holds the fail inputs' hold buffers and diodes, was added to that outline
and made the die 3,766 x 2,335 um (1.61:1, run top-final of 04:27). The
partition was routed first, and its timing views were written from its
final database, one corner a session, with the parasitics of that corner.
The top was then built on those views, and its GDS holds the partition's
layout in each of the four instances.

Both levels were then repaired on their routes. The partition took two
rounds on its own extractions. The top took one round on the scaled
extraction of its routes and one ECO round on its final database. The
records *Partition layout, first pass*, *Top layout, first pass*, *Repair
rounds on the routes* and *Own checks, scan and netlist runs of the first
pass* give the rounds, the causes and the figures. The final cell areas of
this pass set the frozen outline of the specification, section *RTL freeze
and the derived outline*.

The second pass built both levels on that frozen outline (partition
960.00 x 1,833.30 um, die 3,927 x 2,434 um). Its stages are given in the
record *Second layout pass, on the frozen outline*.

First pass
----------

The partition passed the sign-off command in full (run signoff fmu_part of
09:39). The top passed it except for two items, which kept its run open
(run signoff fmu_top of 11:39, on the top ECO of 10:15), and the own
idle-power check failed on a third. Each item stood in the pending list
with its figure.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Item
     - Figure
     - Run
   * - Top setup, slow corner
     - -0.140 ns on 43 endpoints, all in the spill allocator's free-slot
       search over 256 slots
     - signoff fmu_top of 11:39
   * - Load of a link-3 response register (``sp_rsp_data[25]``)
     - 328.5 fF against 300 fF at the slow corner, on its 1.1 mm net to
       partition 3
     - signoff fmu_top of 11:39
   * - Idle standard-cell power
     - 23.3% of full load on the final netlists with their parasitics,
       30.6% on the synthesized ones, against 15%
     - idle-power of 11:18; record *Own checks, scan and netlist runs of
       the first pass*

On the worst allocator path a ``sg13g2_a221oi_1``, the only size of that
cell, drives 93 fF in 1.73 ns (excerpt ``excerpts/top-signoff-1139.txt``):

::

     1   92.9150    1.8513    1.7344    8.9401 ^ _33673_/Y (sg13g2_a221oi_1)

Repair on the scaled extraction of the routes reached no further. The
search had to find the next free slot a cycle ahead, from a registered copy
of the free mask. That is an RTL change, and this report was its reason.

Each ECO round routed the nets at the partition pins again, and the link-3
response nets moved around the load limit with them. The next pass was to
place the link-3 response registers near partition 3 or buffer every net of
that bus.

Idle power was the clock power of the 5,611 registers that stayed clocked
in idle and of the tree branches that fed them. The table wrappers'
registers, the ingest queue, the heads, the merged stream and the links had
to move behind gates whose enables come from registers, as the
specification's clock gating requires. That too is an RTL change with this
report as its reason.

Second pass
-----------

The second pass built both levels from a clean checkout with ``make
results`` (runs make-results of 8589f42 and of 4b8e1f3), with the
allocator's registered candidates and the interface registers under the
partitions' pins.

The partition met timing in every mode and corner at sign-off (run signoff
fmu_part of 15:10). It failed on one table data pin's slew limit, which the
repair rounds now buffer, and on its record of figures. The make run
stopped in the top's ECO session, so the top has no final database from
it. Its repaired database was streamed by hand and read by the sign-off
command (run signoff fmu_top of 17:57):

::

   PASS  slack        60 of 60 items passed, 214 s
   FAIL  antenna      0 of 1 items passed, 107 s
   SIGNOFF FAIL fmu_top (not signed off): 27 passed; failed: antenna, electrical, levels, record; not applicable: frozen, rebuilt, faults

That reading meets every slack item in every mode and corner, with setup
+0.054 ns and hold +0.027 ns, and its worst func-mode path is in link 1
rather than in the allocator. It fails on one antenna ratio, on four face
clock buffers that each drive 16 loads, on one load of 300.1 fF, and on the
levels and record checks. The size check passed on both levels (runs
signoff fmu_part of 15:10 and signoff fmu_top of 17:57).

The own checks on the same files read 3.691 ns of insertion delay and
0.703 ns of skew at the slow corner across both levels, 3 ps over the
limit. Flat timing missed shift-mode hold at the slow corner on the nine
ring inputs (flat-timing of 18:45):

::

   FAIL flat_hold_shift_slow: WNS -0.057 ns, TNS -0.311 ns, 9 of 59536 endpoints negative

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - First pass
     - Second pass
   * - Top setup, slow corner
     - -0.140 ns, allocator search (signoff fmu_top of 11:39)
     - +0.054 ns, link 1 (signoff fmu_top of 17:57)
   * - Worst spill-link load
     - 328.5 fF, link 3 (signoff fmu_top of 11:39)
     - 0.216 pF, link 3 (own-link-loads on the files of signoff fmu_top
       of 17:57)
   * - Skew across both levels, slow corner
     - 0.647 ns (own-clock-tree of 11:00)
     - 0.703 ns, 3 ps over 0.7 ns (own-clock-tree on the files of
       signoff fmu_top of 17:57)
   * - Idle standard-cell power
     - 23.3% (idle-power of 11:18)
     - not measured, the gates came after this pass

These changes came after the pass and are not in its make run:

- The interface registers are placed before the top's global placement,
  because moving them after it left long nets behind small gates on the
  links.
- The balance session splits tree buffers that drive more than 8 loads,
  which are the four face buffers above.
- The ECO repairs setup with ``scan_en`` held low and goes on past a stop
  of the incremental router.
- The top's stitch stage pads the ring inputs with a delay cell each.
- The idle clock gates are in the RTL. With them, idle power was 10.3% of
  full load on the third pass's final netlists (idle-power of 01:30,
  record *Third layout pass, with the idle clock gates*).

The top was not signed off from a database that make had built in either
pass, and the changed ECO, run by hand on the second pass's repaired
database, was not given to sign-off.
