Hot bucket bound
================

What was run
------------

The ``hot_bucket`` test of the testbench, one measurement per run
(``+measurements=1``), at each number of repeats in 1,000 records
(``+repeat_permille``) with a range of seeds. Each run resets the core and
sends every partition a row-major pass of 20,000 to 40,000 records in one
bucket (site and bank[3:1] fixed, the other 25 bits at random), with
``ll_ready`` held at 1 and every fail port offering a record on every
clock. A repeat copies one of the 8 records sent just before it, so it falls
in the same window, and every window closes early at 32 records with three
runs spilled (s = 0.75). The run counts the output entries and the records
taken over 8,000 cycles after 4,000, prints the rate and the duplicate share
d as one less the entries over the records, and fails below 2.0 entries per
clock.

The runs were made on 2026-12-28 between 19:29 and 19:30 by
``scripts/hot_bucket_sweep.sh``, 8 at a time, on a Verilator build of the
testbench and RTL that were committed unchanged as 52b93ea (the same flags
as the sign-off's bench build, without probes)::

  scripts/hot_bucket_sweep.sh BENCH OUT "230 240 250" 1 24 8
  scripts/hot_bucket_sweep.sh BENCH OUT "260 270 280 290 300" 1 8 8
  scripts/hot_bucket_sweep.sh BENCH OUT "240" 25 48 8

Result
------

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

The lowest share that fell short was d = 0.217 (250 repeats, 1.9985), and
every run up to d = 0.216 gave 2.0. The specification, section *Spill bank
load*, therefore states the bound as d at most 0.21 at s = 0.75, that is
s at most 0.95 (1 - d), where the banks carry 1.90 words per clock. The
factor was measured at s = 0.75 only. The hotbank run holds three
measurements at 230 repeats in 1,000 to 2.0.

The bound that the specification stated before (s at most about
0.98 (1 - d), about d = 0.24 at s = 0.75) came from a probe build of the
testbench on fewer seeds; 280 repeats in 1,000 (d = 0.242 to 0.246) gives
2.0 on only 2 of 8 seeds.
