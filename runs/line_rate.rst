Line rate over reads, writes, mixes and starting lanes
======================================================

The line rate that the documents listed came from one arrangement of the workload: every host
reading consecutive lines from line 0. These runs measure the same workload with writes, with
random mixes and with the hosts starting on other lanes, at 48 and at 64 reorder entries, and
set the figures that the Interface specification gave (section Latency and throughput) and that
``tests/line_rate.sh`` checked until the line rate bound and the sweeps of settled traffic in
`line_rate_bound <line_rate_bound.rst>`__ replaced them. All runs are of the RTL at 271d95e (the RTL of the closing run,
e4e2f9f) with the testbench of that commit, in the simulator, one thread a run and 7 or 14 runs
side by side on the 15 cores of this machine, each about 20 s.

Method
------

Each run is the testbench's workload with ``+workload_op``, ``+workload_start``, ``+seed`` and
``+workload_window=5000``: all eight hosts enabled at weight 1, ``cpl_ready`` at 1, each host
sending requests for consecutive lines back to back; each memory partner takes a beat every
cycle, returns each credit in the next cycle and starts each completion a fixed round trip after
the cycle in which it took the request's last beat. Each host is measured over 5,000 lines from
its 1,024th completion, with 512 lines more sent after them, and its cycles per line are fitted by
least squares. A case's figure is its worst host's; it keeps the rate when the figure is 8.000 to
three decimals.

The fit replaced the interval between the window's first and last line after the first sweeps.
At 64 entries, reads with the odd hosts starting at line 2 gave 8.0032 at every round trip from 200
to 480 cycles, 8.0016 over a 10,000-line window and the same with the window starting at the
256th, 1,024th or 2,048th line. The completions of each host were traced every 250 lines: their
offset from 8 cycles a line stayed between -16 and +16 cycles over the whole window, so the host
kept the rate and the excess came from the phase at the window's ends; the fit gave 8.0000 for
every host. With the window starting at the 256th line, writes with the odd hosts starting at line
1 gave 8.0048 at 344 cycles and 8.000 from the 1,024th, so the window now starts there. Where a host
loses the rate, the fit and the interval agree to two decimals (writes from random first lines,
seed 10, at 384 cycles: 8.5937 fitted, 8.5944 between the ends).

The first sweep with mixes failed on the testbench's arbitration check: ``channel 2: host 3 took 2
packets in a row at weight 1 while host 7 waited`` at cycle 4,819 (mix from line 0, seed 1, 336
cycles). The trace showed channel 2 idle from cycle 4,807 to 4,818, and host 7's read, taken at
the host port at cycle 4,779, still waiting for a reorder entry, because all 48 of host 7's entries
were in use. The check now counts a request taken without room as waiting only from the cycle in
which its host has room for it (271d95e); the mixes then pass, and the top's bench, coverage and
mutants checks passed on that testbench (``signoff run --only lock,design,bench,coverage,mutants``,
27 of 30 and 20 of 20 mutants, as before).

Runs
----

The tables in `line_rate_tables <line_rate_tables.rst>`__ are generated from the CSV files in
runs/line_rate by ``scripts/line_rate.py table``. The files and what made them:

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Cases and round trips
   * - grid48.csv, grid64.csv
     - ``scripts/line_rate.py sweep --seeds 1 .. 16`` (72 cases)
     - 48 entries at 328, 336, 340, 344, 352, 360, 368, 376 and 384; 64 entries at 456, 464, 472, 480, 488, 496, 504 and 512
   * - bisect1.csv to bisect3.csv
     - the same sweep
     - 348 and 476, 350 and 478, 349 and 477
   * - seeds17to48.csv
     - ``sweep --seeds 17 .. 48`` (the 9 fixed cases again and 128 random ones)
     - 349 and 384; 477 and 512
   * - low.csv
     - ``sweep --seeds 1 2 3 4`` (24 cases)
     - 16, 64, 128, 192, 256 and 300; 16, 128, 256, 384 and 448
   * - gap1.csv, gap2.csv, gap3.csv
     - a one-off driver over the script's run function, with the job lists below
     - round trips between the sweeps' for the seeds that had not run there

gap1.csv: writes from random first lines with seeds 17 to 48 at 344 to 348 and 472 to 476;
reads, mixes and mixes from line 0 with seeds 17 to 48 at 344 and 472; the four fixed write cases
and writes from random first lines with seeds 1 to 16 at 345 to 347 and 473 to 475. gap2.csv:
every random case and the mix from line 0 with seeds 17 to 48 at 340 and 468; writes from random
first lines with seeds 17 to 48 at 341 to 343 and 469 to 471; the four fixed write cases and
writes with seeds 1 to 16 at the same round trips; and the 72 cases of seeds 1 to 16 at 468.
gap3.csv: the four fixed write cases and writes from random first lines with seeds 1 to 48 at 465
to 467.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - 48 entries
     - 64 entries
   * - largest round trip at which every case run keeps 8.000, at every round trip run up to it
     - 343
     - 467
   * - round trips run at or below it
     - 24 cases at 16, 64, 128, 192, 256 and 300; 72 at 328 and 336; all 137 at 340; the 52 write cases at 341 to 343
     - 24 cases at 16, 128, 256, 384 and 448; 72 at 456 and 464; the 52 write cases at 465 to 467
   * - first miss above it
     - 344: writes from random first lines, seed 46, 8.0038 (1 of 137)
     - 468: writes from random first lines, seed 24, 8.0015 (1 of 137)
   * - cases that miss, by round trip
     - 1 at 344 to 346, 2 at 347, 1 at 348, 349 (of 137), 350 and 352, 6 of 72 at 360, 67 of 72 at 368, all at 376 and 384
     - 1 at 468, none of the 52 write cases at 469 to 471, 1 at 472 and 473, 2 at 474, 3 at 475, 2 at 476, 477 (of 137), 478 and 480, 7 of 72 at 488, 67 of 72 at 496, all at 504 and 512
   * - worst host at 8 cycles per entry (384, 512), over 137 cases
     - 8.594: writes from random first lines, seed 10
     - 8.453: writes from random first lines, seed 10
   * - reads, writes and mixes at 8 cycles per entry, least to largest
     - reads 8.333 to 8.472 (56), writes 8.417 to 8.594 (56), mixes 8.426 to 8.439 (97)
     - reads 8.250 to 8.359 (56), writes 8.312 to 8.453 (56), mixes 8.323 to 8.334 (97)
   * - reads with every host from line 0 (the sustained workload)
     - 8.000 up to 368, 8.333 at 384
     - 8.000 up to 496, 8.250 at 512

Only writes miss the rate at round trips up to 360 cycles (48 entries) and 488 (64); reads and
mixes keep it there in every case run, and the mixes' worst host takes 7.955 and 7.963 cycles a
line at those round trips, since half of their lines load each direction of a channel. Between the two sizes every figure moves by 124
to 128 cycles of round trip, close to the 8 cycles per entry of the requirement.

Not run: every round trip between those listed, every arrangement of the hosts' starting lanes
beyond the 48 random ones (the eight hosts' lanes can be arranged in 65,536 ways), weights other
than 1, ``cpl_ready`` ever low, and partners that stall. The misses near the largest round trip
that keeps the rate are not monotonic in the round trip: writes with host h starting at line h
miss at 345, 347 and 350 cycles and keep the rate at 346, 348 and 349, and at 64 entries writes
from random first lines with seed 24 miss at 468 while every write case keeps it at 469 to 471. A round trip or an
arrangement that was not run can therefore give a lower largest round trip or a higher worst
figure than those listed.

The check
---------

``tests/line_rate.sh`` on the figures listed before these runs (8.00 up to 368 and 8.33 at 384
cycles at 48 entries, 8.00 up to 496 and 8.25 at 512 at 64 entries), run at 271d95e with 14 runs
side by side, exited 2 in 3 min 23 s::

    ROB_ENTRIES 48: 24 cases; at 368 cycles 22 above 8.000; at 369 cycles 24 above 8.000; at 384 cycles the worst host takes 8.4863 cycles a line (write-random-s4)
    FAIL: listed: every host keeps 8.0 up to 368 cycles at ROB_ENTRIES 48, but read-split1-s1 gives 8.0833
    ...
    FAIL: listed: 8.33 cycles a line at 384 cycles and ROB_ENTRIES 48, measured 8.49 (write-random-s4)
    ROB_ENTRIES 64: 24 cases; at 496 cycles 22 above 8.000; at 497 cycles 24 above 8.000; at 512 cycles the worst host takes 8.3673 cycles a line (write-random-s4)
    ...
    FAIL: listed: 8.25 cycles a line at 512 cycles and ROB_ENTRIES 64, measured 8.37 (write-random-s4)
    FAIL: the listed figures or the runs, see above and /var/cache/rre/sweep/check_old

On the figures above (48:343:8.59 and 64:467:8.45, seeds 1, 10, 24 and 46), at the same commit's
RTL and testbench, it exited 1 in 4 min 30 s with 14 runs side by side::

    ROB_ENTRIES 48: 24 cases; at 343 cycles 0 above 8.000; at 344 cycles 1 above 8.000; at 384 cycles the worst host takes 8.5937 cycles a line (write-random-s10)
    ROB_ENTRIES 64: 24 cases; at 467 cycles 0 above 8.000; at 468 cycles 1 above 8.000; at 512 cycles the worst host takes 8.4530 cycles a line (write-random-s10)
    FAIL: the line rate is missed at 8 cycles per reorder entry, with the figures listed
