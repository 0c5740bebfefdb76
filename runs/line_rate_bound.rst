Line rate bound and settled sweeps
==================================

The worst figures that the documents listed for the line rate at 8 cycles per reorder entry (8.59
at 48 entries and 384 cycles, 8.45 at 64 and 512) were the largest of a sample of starts, and
writes with the hosts starting on lanes 0, 0, 1, 2, 2, 0, 2, 0 gave 8.603 and 8.460. These runs
trace the requests' cycles at the ports, derive a bound on a host's cycles per line that holds for
any start of the hosts (Implementation plan, section Throughput), sweep many more starts, including
starts up to 200 cycles late, with the traffic measured after it settles, and set the figures that
the Interface specification gives (section Latency and throughput) and that ``tests/line_rate.sh``
checks. All runs are of the RTL of the closing run (e4e2f9f) with the testbench of 88b864e, in the
simulator, one thread a run and 14 runs side by side on the 15 cores of this machine (8 for the
test), each about 12 s at 48 entries. The sweeps ran ``scripts/line_rate.py`` as at 0b6758a, the
first three (settled_worst.csv, settled_hold48.csv, settled_hold64.csv) before it had the later
window; the test ran it as at 8411d6d.

Traces
------

The testbench's ``+workload_trace`` prints, for every completed request, the cycles of its last
beat at the host port, its first beat at the channel port, its first completion beat at the channel
port and its last completion beat at the host port. Sixty runs were traced at 384 cycles and 48
entries: reads, writes and mixes from ten lane sets (four given, six drawn), each with all hosts
starting together and with starts up to 200 cycles late. These traces were written to files by the
option's first form (88b864e), which the sign-off's design check refused, since the bench may not
write files (CI at 6febdcf: ``fail bench/writes: 1 places where the bench writes a file``); the
option now prints the same lines. What they showed:

- A write's last beat at the channel comes at least 12 cycles after its last beat at the host port
  and at least 13 after the last completion beat of the request that held its reorder entry before;
  a read's 9 and 6 cycles. Whenever a write waited for its entry alone, the host port took its last
  beat exactly 1 cycle after that completion beat.
- A request's wait beyond those paths reached 36 cycles on settled traffic, more than one packet of
  each other host (28): the arbiter had granted the host early in its round, and the next round
  started behind it. At start-up a request waited up to 160 cycles behind its host's own requests on
  the same channel.
- The last completion beat leaves the host port at most 7 cycles after the first completion beat
  reaches the channel, 10 for a read, or at most 1 (4) cycles after the line before, 1 cycle more
  when the two lines come from different lanes.
- Writes' round trips were exactly 384 cycles. Of the reads' lines from the 2,048th on, 36% had
  longer round trips, up to 389 cycles, and mixes up to 402, because the partner sends a completion
  only when its channel's completion link is free, and reads granted less than four cycles apart
  meet there; at start-up mixes reached 577 cycles at 64 entries.

These set the constants of the bound's four inequalities. On all sixty traces every request met
them, with least margins of 0 cycles for the intake, 16 for the request (25 in the cases of the
line rate test) and 0 for the completion. Taken at their constants, the bound is max((RT + 81) / E,
10) cycles a line: 10.0 at both sizes, where the reorder entries alone give 9.69 and 9.27.

Sweeps at 8 cycles per entry
----------------------------

``scripts/line_rate.py sweep`` at 384 cycles (48 entries) and 512 (64) over 912 cases: the nine
fixed cases, reads, writes and mixes from random first lines for seeds 1 to 150 and mixes from line
0 for seeds 2 to 150, writes from the lane sets 00122020, 11232201, 23002312 and 32020101, and
reads, writes and mixes from random first lines with starts up to 200 cycles late for seeds 1 to
100. Each host was fitted over 5,000 lines from its 2,048th (runs/line_rate/settled_worst.csv).

.. list-table::
   :header-rows: 1

   * - Cases
     - 48 entries, 384 cycles
     - 64 entries, 512 cycles
   * - reads (154), late starts (100)
     - 8.333 to 8.471; 8.333 to 8.417
     - 8.250 to 8.359; 8.250 to 8.343
   * - writes (158), late starts (100)
     - 8.417 to 8.632; 8.417 to 8.545
     - 8.312 to 8.479; 8.312 to 8.420
   * - mixes (300), late starts (100)
     - 8.426 to 8.441; 8.430 to 8.448
     - 8.323 to 8.334; 8.326 to 8.343
   * - worst
     - 8.6315, writes from random first lines, seed 61 (lanes 0, 1, 0, 0, 0, 2, 3, 2)
     - 8.4795, the same case
   * - beyond the figures listed before (8.59, 8.45)
     - 4 of 912: seed 61, lanes 00122020 (8.6030), 11232201 and 23002312 (8.6000)
     - 2 of 912: seed 61, lanes 00122020 (8.4596)
   * - reads with every host from line 0
     - 8.333
     - 8.250

Every case is within the bound of 10.0; the worst is 1.37 cycles a line below it at 48 entries.

Largest round trip that keeps the rate
--------------------------------------

The same script over 132 cases (the fixed ones, seeds 1 to 24, the four lane sets and late starts
for seeds 1 to 8), measured from the 2,048th line. A case that missed 8.000 was run again and
measured over 10,000 lines from its 4,096th (``confirm`` in the script), and that figure decides.

.. list-table::
   :header-rows: 1

   * -
     - 48 entries
     - 64 entries
   * - largest round trip at which every case keeps 8.000, at every round trip run up to it
     - 349
     - 480
   * - round trips run
     - 342 to 352 but 349 and 351 (settled_hold48.csv); 344, 347, 349, 350 and 351 again with the later window (settled_hold48b.csv)
     - 466 to 470, 472, 474 and 476 (settled_hold64.csv); 468, 471, 473 and 474 (settled_hold64b.csv), 475 to 478 and 480 (settled_hold64c.csv) and 481 to 488 (settled_hold64d.csv) with the later window
   * - first miss above it
     - 350: writes with host h from line h, 8.0031 from the 2,048th line, 8.0009 over 10,000 lines from the 4,096th
     - 481: writes from random first lines with late starts, seed 7, 8.0104 on both windows
   * - cases that miss, by round trip (of 132)
     - 1 at 350, 1 at 351 (writes from random first lines, seed 18, 8.0060), 1 at 352 (writes with host h from line h, 8.0210)
     - 1 at 481, 2 at 482, 4 at 483, 3 at 484, 5 at 485, 7 at 486, 16 at 487 and 16 at 488, all of them writes, up to 8.1061
   * - misses from the 2,048th line that the later window did not confirm
     - writes from lanes 3, 2, 0, 2, 0, 1, 0, 1 at 344 and 347; writes from random first lines, seed 17, at 351
     - 16, from 468 to 480, and 1 at 488 (writes from random first lines, seed 5)

Seed 61, the worst case at 8 cycles per entry, was not among the 132 cases; its four cases keep
8.000 at 349 cycles and at 480 at 64 entries (settled_seed61.csv, with the fixed cases again). Only
writes miss the rate near these round trips, as before.

The misses near the largest round trip are slow start-up transients more often than not: writes
from lanes 3, 2, 0, 2, 0, 1, 0, 1 gave 8.0016 at 344 cycles and 8.0033 at 347 from the 2,048th
line and 8.0000 from the 4,096th, and at 64 entries writes from random first lines (seed 14) gave
8.0030 at 474 cycles and 8.0000 later. A miss that was still there on the later window was counted
as one.

The test
--------

``tests/line_rate.sh`` runs 21 cases (the nine fixed ones, seeds 1 and 61, the lane sets 00122020
and 11232201, and late starts with seed 7) at HOLD, HOLD + 1 and 8 cycles per entry, at both sizes,
8 runs side by side. Its first run, on the figures listed before (343 and 8.59 at 48 entries, 467
and 8.45 at 64) with the bound added, at 0b6758a, also found the intake inequality failing at 64
entries by up to 10 cycles, at start-up in reads and mixes: the header buffer's term named request
k - 32 alone, while header entries come back at grants, which differ in order across lanes. With the
term over requests k - 35 to k - 32 (8411d6d) every traced request at both sizes meets it. Run
again at 8411d6d on the figures from before, it exited 2 in 1 min 51 s::

    ROB_ENTRIES 48: 21 cases; at 343 cycles 0 above 8.000; at 344 cycles 0 above 8.000; at 384 cycles the worst host takes 8.6315 cycles a line (write-random-s61), against the bound of 10.00
    FAIL: listed: 343 cycles is the largest round trip that keeps 8.0 at ROB_ENTRIES 48, but every case keeps it at 344
    FAIL: listed: the worst case run takes 8.59 cycles a line at 384 cycles and ROB_ENTRIES 48, measured 8.63 (write-random-s61)
    ROB_ENTRIES 48: least margins of the bound's inequalities over every request at 384 cycles: intake 0, request 25, completion 0
    ROB_ENTRIES 64: 21 cases; at 467 cycles 0 above 8.000; at 468 cycles 0 above 8.000; at 512 cycles the worst host takes 8.4795 cycles a line (write-random-s61), against the bound of 10.00
    FAIL: listed: 467 cycles is the largest round trip that keeps 8.0 at ROB_ENTRIES 64, but every case keeps it at 468
    FAIL: listed: the worst case run takes 8.45 cycles a line at 512 cycles and ROB_ENTRIES 64, measured 8.48 (write-random-s61)
    ROB_ENTRIES 64: least margins of the bound's inequalities over every request at 512 cycles: intake 0, request 22, completion 0
    FAIL: the listed figures or the runs, see above and /var/cache/rre/lr_old

The writes from lanes 0, 0, 1, 2, 2, 0, 2, 0 in that run gave 8.6030 and 8.4596. On the figures
listed now (48:349:8.63:10.00 and 64:480:8.48:10.00) it exited 1, the listed miss, in 1 min 58 s::

    write-host-s1 at 350 cycles, ROB_ENTRIES 48: 8.0031 from the 2048th line, 8.0009 over 10000 lines from the 4096th
    write-split2-s1 at 480 cycles, ROB_ENTRIES 64: 8.0005 from the 2048th line, 8.0001 over 10000 lines from the 4096th
    write-host-s1 at 480 cycles, ROB_ENTRIES 64: 8.0018 from the 2048th line, 8.0000 over 10000 lines from the 4096th
    write-random-s7-t200 at 481 cycles, ROB_ENTRIES 64: 8.0104 from the 2048th line, 8.0104 over 10000 lines from the 4096th
    ROB_ENTRIES 48: 21 cases; at 349 cycles 0 above 8.000; at 350 cycles 1 above 8.000; at 384 cycles the worst host takes 8.6315 cycles a line (write-random-s61), against the bound of 10.00
    ROB_ENTRIES 48: least margins of the bound's inequalities over every request at 384 cycles: intake 0, request 25, completion 0
    ROB_ENTRIES 64: 21 cases; at 480 cycles 0 above 8.000; at 481 cycles 1 above 8.000; at 512 cycles the worst host takes 8.4795 cycles a line (write-random-s61), against the bound of 10.00
    ROB_ENTRIES 64: least margins of the bound's inequalities over every request at 512 cycles: intake 0, request 22, completion 0
    FAIL: the line rate is missed at 8 cycles per reorder entry, with the figures listed

A scratch copy of the script with the request's waits at 0 cycles for the first grant and 32 for
each further one (bound 8.42 at 384 cycles), run on 14 cases at 48 entries, exited 2: the request
inequality failed by 7 to 36 cycles in all 14, and 6 write cases were above the bound, up to
8.6315 (Top-level testbench, section Checks seen to fail).

Not run: every round trip between those listed, starts other than those listed (the lanes can be
arranged in 65,536 ways and the start cycles in any), weights other than 1, ``cpl_ready`` ever
low, and partners that stall. The bound covers every start of the hosts as far as its derivation
holds; the round trips that keep 8.000 are those of the cases run.
