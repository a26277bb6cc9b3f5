Workload rate from 1.68 to 2.0
==============================

The workload run loads all four partitions, holds ``ll_ready`` at 1 and
prints the output rate over 10,000 cycles against the goal of 2.0 entries
per clock. With BUCKET_DEPTH 8 and a credit room of 4 (bench at 5f4c240)
every run passed, but the rate fell short:

::

   FIGURE ll_entries_per_cycle 1.6773 at BUCKET_DEPTH 8 (1.77 at 16), mbist_cycles 10249.

Two causes were found. The line-list buffer wrote exactly one entry per
edge against one read, so an edge without a write was lost and the queues
never built a reserve:

::

   lane 0 writes 8174 reads 8173 in 10000 edges, mean queue reserve 0.8 entries, min 0;
   lane 1 writes 8603 reads 8602, reserve 0.9

With the top taken out of the way (``ms_ready`` held at 1 and an unbounded
builder stage) the partitions alone gave about 1.92. The ingest waited behind
one spill at a time. A spill kept the one sorter busy for about 18 edges (8
reads, the pipeline, the sort and 4 beats), so a fail port took only about
0.53 records per clock:

::

   ingest head waiting on a full bucket 4092 edges (3574 of them behind a busy spill, 213 without a token)
   FIGURE ll_entries_per_cycle 1.9200 even so.

The partition now has two spill sorters, so the next bucket is read while
the last run is sent. Each lane has one 512-entry queue held by one partition
at a time, and the other partition's entries pass the macro through three
registers beside the macro read. Passing entries go first until the queue is
three quarters full, and the partitions then take turns. Passing first
always starved the queue owner on fast partitions, and taking turns from half
full cost throughput on slow ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Design
     - Bench
     - Entries per clock
   * - One sorter, one queue per partition
     - 5f4c240
     - 1.6773
   * - Two sorters, one queue per partition
     - 09bd46b
     - 1.9838
   * - Two sorters, lane queue with cut-through
     - 09bd46b with the lane queue
     - 2.0000

With both changes lanes 0 and 1 each carried 10,000 entries in 10,000
cycles, and four further seeds also gave 2.0000. The builder stage grew to 8
entries with the lane queue, and its ready rule now counts the beat in the
port register. An earlier rule overflowed the stage in the reset_min run
with seeds 1 and 2.

Not checked: the workload run sends 10% duplicates, so the
half-duplicate case of the specification, section *Throughput*, is argued
and not measured. The activity of this run has not yet been used for the
idle-power figure.
