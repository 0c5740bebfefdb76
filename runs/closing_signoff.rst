Closing sign-off from a clean checkout
======================================

Closing run on the repaired RTL (e4e2f9f)
-----------------------------------------

After the repairs of the arbiter, the lane and the write-data buffer (runs/arbitration_restage.rst)
the closing run was made again, one ``make signoff`` from a fresh clone with an empty build folder
at commit e4e2f9f:

::

    SIGNOFF_JOBS=9 SIGNOFF_JOBS_TOP=13 SIGNOFF_RECORD=1 make signoff

The whole command took 5,351 s (89 minutes); nothing else ran beside it. Its layouts equal host-25
and top-40 at their final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition to GDS and views (host-26)
     - passed
     - 128 s
   * - top to GDS through its ECO stage (top-41)
     - passed; the ECO stage inserted 41 hold buffers at the ports and left no router marker
     - 451 s
   * - sign-off of ``rre_host``
     - SIGNOFF PASS, 27 checks passed
     - 1,770 s
   * - sign-off of ``rre_top``
     - SIGNOFF OPEN, 27 checks passed; the goal on the line interval open on its pending row
     - 3,270 s
   * - ``make check-targets``, ``make check-floorplan-top``, ``tests/reset_xcheck.sh``
     - passed
     - 11, 7 and 0 s
   * - ``make flat-timing``
     - passed, setup +38.4 ps, hold +27.5 ps at SS and +6.5 ps at FF, both modes
     - 153 s
   * - ``tests/scan_shift.sh``
     - passed, all 6 chains of the partition and 56 of the top
     - 10 s
   * - ``tests/line_rate.sh``
     - open on its pending row: 8.33 cycles a line at a round trip of 384 cycles
     - 2 s

::

    SIGNOFF PASS rre_host: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rre_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail bench_line_interval_cycles: 8.33 (at most 8)

.. list-table::
   :header-rows: 1

   * - Figure
     - host-23 and top-37 (3f44902)
     - host-26 and top-41 (e4e2f9f)
   * - partition setup / hold in sign-off
     - +32.3 / +8.4 ps
     - +40.6 / +5.8 ps (hold at FF, a lane 2 completion input)
   * - partition power on the workload, static drop
     - 99.70 mW, 0.67% (VDD)
     - 99.95 mW, 0.67% on VDD (4.68 mV) and 0.78% on VSS (5.49 mV)
   * - top setup / hold in sign-off
     - +24.9 / +1.6 ps
     - +42.0 / +4.8 ps (hold at FF, a scan link in channel 1's request tree)
   * - top power, static drop
     - 825.4 mW, 1.59% VDD and 1.19% VSS
     - 827.4 mW, 1.60% on VDD (11.2 mV at ``u_host7``) and 1.28% on VSS (8.97 mV at a repair buffer in the spine)
   * - mutants, all and control
     - partition 28 and 16, top 25 and 19 (open)
     - partition 28 and 16, top 27 and 20
   * - coverage, lines and branches
     - not compared
     - partition 97.4% and 97.1%, top 98.1% and 97.3%
   * - bench figures: completion, request, line interval
     - 7, 9, 8.00 at 320 cycles
     - 7, 9, 8.33 at 384 cycles
   * - synthesized cells, partition and top
     - 32,646 and 28,070
     - 32,579 and 27,951
   * - flat timing, setup / hold SS / hold FF
     - +13.0 / +23.6 / +6.5 ps
     - +38.4 / +27.5 / +6.5 ps

The gate-level check passed 24 of 24 items on each level, so the new checks hold on the synthesized
and final netlists too, and the DRC deck left no violation outside the classes that stock blocks
break. The top's survivors are 1, 8 and 15 (the configuration block's state in the acknowledge, an
APB master that changes ``apb_pwrite`` within a transfer, and host 4's payload parity flag), and
the partition's are 12, 21, 91, 92, 93 and 107. The command wrote the figures above to
runs/signoff.csv, which is committed from this run.

Closing run (3f44902)
---------------------

The closing run was made again after the testbench gained its reset timing checks of
``apb_pready`` and ``STATUS.CORE_RESET`` (commit 757efbe), one ``make signoff`` from a fresh clone
with an empty build folder at commit 3f44902:

::

    SIGNOFF_JOBS=9 SIGNOFF_JOBS_TOP=13 SIGNOFF_RECORD=1 make signoff

The RTL, constraints and flows are those of de8d0c5. The whole command took 6,237 s (104 minutes)
and passed all 9 of its steps; nothing else ran beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition to GDS and views (host-23)
     - passed
     - 213 s
   * - top to GDS through its ECO stage (top-37)
     - passed; the picture drawn from it (``make picture-top``) equals the committed one of top-32
       pixel for pixel
     - 629 s
   * - sign-off of ``rre_host``
     - SIGNOFF PASS, 27 checks passed
     - 1,686 s
   * - sign-off of ``rre_top``
     - SIGNOFF OPEN, 27 checks passed; mutants open on their pending row
     - 4,089 s
   * - ``make check-targets``, ``make check-floorplan-top``, ``tests/reset_xcheck.sh``
     - passed
     - 15, 10 and 0 s
   * - ``make flat-timing``
     - passed, setup +13.0 ps, hold +23.6 ps at SS and +6.5 ps at FF, both modes
     - 212 s
   * - ``tests/scan_shift.sh``
     - passed, all 6 chains of the partition and 56 of the top
     - 12 s

::

    SIGNOFF PASS rre_host: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rre_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]

Every figure that the command writes to runs/signoff.csv is unchanged (``git diff`` of the clone's
file is empty): the partition's setup +32.3 ps and hold +8.4 ps, 99.697 mW, the top's setup
+24.9 ps and hold +1.6 ps, 825.36 mW, and the bench figures 9, 7, 7 and 8 cycles. The top's static
drop reads 1.591% on VDD (11.1 mV at ``u_host7``) and 1.191% on VSS, as on top-33. The top's
mutants give the same 25 of 30 and the same survivors (1, 8, 10, 14, 17 and control 108), and the
partition's pass. The gate-level check passed 24 of 24 items on each level, so the new reset
checks hold on the synthesized and final netlists too.

In the same clone after the run, ``make handoff RUN=top-37 HOST_RUN=host-23`` wrote 22 files and
the manifest (commit ``v1.3-14-g3f44902``) in 55 s, and ``make check-top-views RUN=top-37
HOST_RUN=host-23`` failed as on top-33, at 10 ports by up to 4.0 ps over its 10 ps tolerance
(largest gap ``ch0_cpl_data[20]``, -14.0 ps of setup and +11.0 ps of hold at SS), in 31 s.

Not compared here: the layouts with those of de8d0c5 file by file, since no build of that run was
kept; the equal figures, reports and picture are what was compared. The release runs and
``make cell-report`` were not run again.

Closing run (de8d0c5)
---------------------

The closing run was made again on the present testbench, whose ``errors`` run fails host 1's
reads on every beat position (commit 6092f73), one ``make signoff`` from a fresh clone with an
empty build folder at commit de8d0c5:

::

    SIGNOFF_JOBS=9 SIGNOFF_JOBS_TOP=13 SIGNOFF_RECORD=1 make signoff

The RTL, constraints and flows are those of 66a9954 and e46909b. The whole command took 6,772 s
(113 minutes) and passed all 9 of its steps; the three clock trunk trials of
runs/top_hold_buffers.rst (top-34 to top-36) and the hand-off below ran beside it for part of the
time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition to GDS and views (host-22)
     - passed; its final DEF and netlist and its three Liberty views and LEF are byte for byte
       those of host-21
     - 184 s
   * - top to GDS through its ECO stage (top-33)
     - passed; its final DEF, netlist and parasitics are byte for byte those of top-32, and the
       picture drawn from it (``make picture-top``) equals top-32's pixel for pixel, so it is not
       committed again
     - 628 s
   * - sign-off of ``rre_host``
     - SIGNOFF PASS, 27 checks passed
     - 1,914 s
   * - sign-off of ``rre_top``
     - SIGNOFF OPEN, 27 checks passed; mutants open on their pending row
     - 4,465 s
   * - ``make check-targets``, ``make check-floorplan-top``, ``tests/reset_xcheck.sh``
     - passed, each log equal to the run at 66a9954
     - 11, 10 and 1 s
   * - ``make flat-timing``
     - passed, its summary equal to the run at 66a9954 (setup +13.0 ps, hold +23.6 ps at SS and
       +6.5 ps at FF, both modes)
     - 176 s
   * - ``tests/scan_shift.sh``
     - passed, all 6 chains of the partition and 56 of the top
     - 11 s

::

    SIGNOFF PASS rre_host: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rre_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]

Each check of both reports (report.json) was compared with the run at 66a9954, leaving out times
and the build folder's path. They differ only in these:

- The partition's mutants catch 28 of 30 (27 at 66a9954): mutant 23 is caught in ``errors``, as
  the function checks after release 1.2 had found; control stays 16 of 20. The remaining
  survivors are 12, 21 (payload parity only), 90, 92, 93 and 107, answered in the Top-level testbench,
  section Mutants.
- The top's mutants: the same 25 of 30 and 19 of 20 with the same survivors (1, 8, 10, 14, 17
  and 108); the 'tool:' row was tried again by this run and stays as it was.
- The RTL simulation's time in the bench check (information only).

Every figure that the command writes to runs/signoff.csv is unchanged, so the file is as
committed. The bench figures of the RTL and the gate-level check's items read as at 66a9954 (7, 9
and 8.00 on every design, 24 of 24 gate-level items at each level).

Views and hand-off (de8d0c5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a second clone at 4b90366 (records only after de8d0c5) whose copy variables point at the
closing run's build folder, so that no layout stage ran again:

- ``make handoff RUN=top-33 HOST_RUN=host-22``: 22 files and the manifest (commit
  ``v1.2-3-g4b90366``) in 108 s. The partition's views are host-21's byte for byte; the top's
  views were written again from top-33, whose netlist and parasitics equal top-32's.
- ``make check-top-views RUN=top-33 HOST_RUN=host-22``: fails as on top-32, at the same 10
  inputs by the same amounts.
- ``make integration-tables``: doc/integration_layout.rst from top-33 and host-22; only the run
  names changed.
- ``make cell-report`` in the closing run's clone: its report equals the run at 66a9954 byte for
  byte (top 70,358 instances without decap and fill).

Release runs (de8d0c5)
~~~~~~~~~~~~~~~~~~~~~~

In the closing run's clone after the closing run, one after the other, with nothing else on the
machine: ``signoff run -j 14 --release signoff/rre_top.toml`` on top-33 ended in SIGNOFF FAIL with
28 checks passed, the levels check against host-22's report and the record against the
runs/signoff.csv that the closing run wrote among them, and the mutants failed on the pending
row that a release run does not admit (3,909 s):

::

    SIGNOFF FAIL rre_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]

``signoff run -j 14 --release signoff/rre_host.toml`` on host-22 then ended in SIGNOFF PASS with 28
checks passed, the record among them (1,528 s):

::

    SIGNOFF PASS rre_host: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Closing run (66a9954)
---------------------

The closing run was made again after the testbench became independent of the order in which the
simulator runs the processes of one clock edge (runs/bench_stimulus_order.rst), one ``make
signoff`` from a fresh clone with an empty build folder at commit 66a9954:

::

    SIGNOFF_JOBS=9 SIGNOFF_JOBS_TOP=13 SIGNOFF_RECORD=1 make signoff

The RTL, constraints and flows are those of e46909b; only the testbench differs. The whole command
took 6,205 s (103 minutes) and passed all 9 of its steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition to GDS and views (host-21)
     - passed; its final DEF, netlist, parasitics, LEF and the three Liberty views are byte for byte
       those of host-20
     - 144 s
   * - top to GDS through its ECO stage (top-32)
     - passed; its final DEF, netlist, parasitics and SDC are byte for byte those of top-31, and
       the picture drawn from it equals top-31's pixel for pixel
     - 460 s
   * - sign-off of ``rre_host``
     - SIGNOFF PASS, 27 checks passed
     - 1,735 s
   * - sign-off of ``rre_top``
     - SIGNOFF OPEN, 27 checks passed; mutants open on their pending row
     - 4,086 s
   * - ``make check-targets``, ``make check-floorplan-top``, ``tests/reset_xcheck.sh``
     - passed, each log equal to the run at e46909b
     - 22, 11 and 0 s
   * - ``make flat-timing``
     - passed, the same slacks as at e46909b (setup +13.0 ps, hold +23.6 ps at SS and +6.5 ps at
       FF, both modes)
     - 193 s
   * - ``tests/scan_shift.sh``
     - passed, all 6 chains of the partition and 56 of the top
     - 14 s

The steps ran faster than at e46909b (7,610 s), with nothing else on the machine.

::

    SIGNOFF PASS rre_host: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rre_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]

Every item of both reports reads as at e46909b, word for word, except these:

- The bench's largest queued completion figure, for information, is 12 cycles on every design
  (8 before); the handed-over figures stay 7, 9 and 8.00, and the gate-level check passed all 24
  runs of each level.
- Power moves in its fourth digit with the workload's new junk data on idle ports: the top 825.362
  mW (825.361 before), the partition 99.697 mW. The static drop reads as before (VDD 1.591% at
  ``u_host7``, VSS 1.191%, the partition 0.67%).
- The partition's mutants: 27 of 30 and 16 of 20 as before, but mutant 18 is now proved equal by
  the command (it stayed undecided at e46909b), mutant 31 is drawn in its place and caught in
  ``core_reset``, and mutant 23 (``u_rob.done_error[1]`` stuck at 0, the error flag of a bank 1
  write for the status words), caught in ``errors`` at e46909b, survives: the new traffic's six
  failing reads all fail on beats other than beat 1. The top's mutants catch the same 25 of 30 and
  19 of 20, with the same survivors, some caught by other runs than before.

runs/signoff.csv from this run differs from the last one only in the top's power (825.362 mW).

Views and hand-off (66a9954)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a second clone at 66a9954 whose copy variables point at the closing run's build folder, so
that no layout stage ran again:

- ``make handoff RUN=top-32 HOST_RUN=host-21``: 22 files and the manifest (commit
  ``v1.1-2-g66a9954``) in 256 s, beside the release run. Twenty of the files have the checksums of
  the hand-off of top-31 and host-20; the two GDS files differ in their time stamps only, and
  KLayout's layout comparison finds their cells and shapes equal.
- ``make check-top-views RUN=top-32 HOST_RUN=host-21``: fails as on top-31, at the same 10 inputs
  by the same amounts (its summary equal to top-31's but for the run's name).
- ``make integration-tables``: doc/integration_layout.rst from top-32 and host-21; only the run
  names changed.
- ``make cell-report``: the same counts as on top-31 and host-20.

Release runs (66a9954)
~~~~~~~~~~~~~~~~~~~~~~

In the closing run's clone after the closing run, one after the other: ``signoff run -j 14
--release signoff/rre_top.toml`` on top-32 ended in SIGNOFF FAIL with 28 checks passed, the levels
check against host-21's report and the record against the runs/signoff.csv that the closing run
wrote among them, and the mutants failed on the pending row that a release run does not admit
(4,170 s; the partition's and top's function checks of the next testbench and the hand-off above
ran beside it for part of the time):

::

    SIGNOFF FAIL rre_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]

``signoff run -j 14 --release signoff/rre_host.toml`` on host-21 then ended in SIGNOFF PASS with 28
checks passed, the record among them (1,805 s, beside the gate-level checks below):

::

    SIGNOFF PASS rre_host: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

After the release: the failing reads of ``errors``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing run's partition check let mutant 23 survive (Top-level testbench, section Mutants),
since none of the six failing reads of the new traffic failed on beat 1. The ``errors`` run now
sets the failing beat of host 1's reads by channel, so that they fail on beats 0 to 3 and host 6's
on beats 0 and 1. Only that run's traffic changes; the power workload and the layouts do not. On
the closing run's RTL and netlists, with this testbench:

- ``signoff run --only lock,design,bench,coverage,mutants`` of both levels side by side (partition
  ``-j 3``, 635 s; top ``-j 4``, 1,372 s): bench and coverage pass as before; the partition's
  mutants catch 28 of 30 (mutant 23 in ``errors``; the command also proved mutant 14 equivalent and
  drew another in its place) and 16 of 20; the top's catch 25 of 30 and 19 of 20, each mutant with
  the verdict of top-32.
- ``signoff run --only gatesim`` of both levels on host-21's and top-32's synthesized and final
  netlists (``-j 3`` each, beside the partition's release run; partition 1,554 s, top 472 s): 24 of
  24 items pass at each level, and every start of each netlist prints the RTL's figures and sample
  counts (``errors``: 5 request, 122 idle-path and 305 completion samples in 5,464 cycles).

A whole sign-off of this commit was not run. Of its other checks only power reads the testbench, through the workload run, whose output is the same as in the closing run.

Closing run (e46909b)
---------------------

The closing run is one ``make signoff`` from a fresh clone of the repository, with an empty build
folder, at commit e46909b:

::

    SIGNOFF_JOBS=9 SIGNOFF_JOBS_TOP=13 SIGNOFF_RECORD=1 make signoff

It rebuilt the partition (host-20) to GDS and views, ran the sign-off command on it with nine jobs
while the top (top-31) was built through its ECO stage, ran the command on the top with thirteen
jobs, and then the project's own checks on the final layouts. Both levels were built with the
flow's pinned thread count of 8. The whole command took 7,610 s (127 minutes) and passed all 9 of
its steps. It follows the first closing run (5505acd, below) with two changes to the top's flow: a
VSS strap over each of the three points where the sign-off's solver lets a partition's current in
(runs/top_power_grid.rst), and the ECO stage's limit check on extracted wires read back as a SPEF
(runs/top_signoff.rst). The partition's flow and every RTL file are as in the first closing run.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition to GDS and views (host-20)
     - passed; its DEF, netlist, parasitics and timing views equal host-19's, and its GDS holds the
       same cells and shapes (KLayout's layout comparison), only its time stamps differ
     - 265 s
   * - top to GDS through its ECO stage (top-31)
     - passed: no global-route overflow after repair, no router marker; the ECO stage found 32
       limit violations on the ``scan_en`` tree, put in 3 buffers and resized 4 cells, and its
       extraction read setup +13.6 ps and hold +6.3 ps
     - 955 s
   * - sign-off of ``rre_host``
     - SIGNOFF PASS, 27 checks passed
     - 3,127 s
   * - sign-off of ``rre_top``
     - SIGNOFF OPEN, 27 checks passed; mutants open on their pending row
     - 4,026 s
   * - ``make check-targets``
     - passed
     - 12 s
   * - ``make check-floorplan-top``
     - passed
     - 9 s
   * - ``make flat-timing``
     - passed, setup +13.0 ps, hold +23.6 ps (SS) and +6.5 ps (FF), both modes (runs/flat_timing.rst)
     - 160 s
   * - ``tests/scan_shift.sh``
     - passed, all 6 chains of the partition and 56 of the top shift through the routed netlists
     - 11 s
   * - ``tests/reset_xcheck.sh``
     - passed
     - 0 s

The partition's sign-off ran longer than in the first closing run (2,272 s) because the hand-off
views of this run were built beside it.

Partition
^^^^^^^^^

::

    SIGNOFF PASS rre_host: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals host-19's: setup +32.3 ps and hold +8.4 ps (FF) over every mode and corner,
power 99.697 mW on the sustained workload, static drop 0.67% (VDD, 4.66 mV), die area 19,271 um2,
32,646 cells from synthesis, mutants 27 of 30 and 16 of 20 in the control logic.

Top
^^^

::

    SIGNOFF OPEN rre_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]

.. list-table::
   :header-rows: 1

   * - Check
     - top-31
     - top-29 (first closing run)
   * - slack, every corner and mode
     - setup +24.9 ps (func, SS, the input ``ch3_cpl_data[105]`` to
       ``gen_channel[3].u_cpl_tree.in_cpl[105]``), hold +1.6 ps (func, FF, the scan link from
       ``gen_channel[2].u_req_tree.west_beat[52]`` to ``out_beat[52]``)
     - setup +66.6 ps, hold +0.71 ps
   * - clocks
     - passed; port skew at SS 30.9 ps on ``clk`` (limit 50 ps), mean arrival at the port registers
       569.8 ps at SS
     - 18.3 ps, 609.2 ps
   * - electrical
     - passed; worst slew 0.3102 ns at SS (limit 0.32 ns), on a repair buffer; the ``scan_en``
       tree within its limit
     - passed, 0.3183 ns on the ``scan_en`` tree
   * - power
     - passed, 825.4 mW on the workload, each partition at the 99.7 mW of its own run
     - 824.4 mW
   * - ir
     - passed: VDD 1.591% (11.1 mV at ``u_host7``), VSS 1.191% (8.3 mV at the top cell
       ``clkbuf_leaf_104_clk``); the partitions' pins read 0.70 to 0.95% on VSS and 1.22 to 1.59% on
       VDD, the top's own cells at most 1.25% (VDD) and 1.19% (VSS)
     - failed on VSS at 2.018% (``u_host0``)
   * - mutants
     - open on its 'tool:' row: 25 of 30 (bar 26), control 19 of 20; survivors 1, 8, 10, 14 and 17,
       and 108 in the control logic, as before
     - the same
   * - drc
     - passed on the 577 windows that the command draws
     - passed
   * - lvs, equiv, rtl, crossings, gatesim, coverage, bench, grid, routing, sdc, constrained,
       exceptions, parasitics, corners, macros, placement, structure, design, size
     - passed
     - passed
   * - levels
     - passed: the partition's report of this run says PASS
     - passed
   * - goals
     - passed: die area 282,729 um2; the bench's latencies 7 and 9 cycles and line interval 8
     - passed
   * - record
     - 19 figures written to runs/signoff.csv
     -

Static drop at the partitions' pins by partition (the sign-off's per-instance voltages):

::

    VSS  u_host0 0.949%  u_host1 0.897%  u_host2 0.805%  u_host3 0.757%
         u_host4 0.762%  u_host5 0.703%  u_host6 0.709%  u_host7 0.706%
    VDD  u_host0 1.224%  u_host1 1.255%  u_host2 1.298%  u_host3 1.343%
         u_host4 1.350%  u_host5 1.373%  u_host6 1.402%  u_host7 1.591%

The VSS drop at the partitions fell by 1.04 to 1.15 points (runs/top_power_grid.rst), and VDD's worst
is unchanged (1.591% at ``u_host7``). The two partitions at the die's west end still read the most on
VSS (0.95 and 0.90% against 0.70 to 0.81%); the reading of top-29's current file puts that remaining
excess in the top's mesh, and it was not examined further.
The row ``rre_top:ir:drop/VSS`` was removed from signoff/pending before this run. The
setup slack fell from +66.6 to +24.9 ps at a channel input and the hold at FF rose from +0.71 to
+1.6 ps; the top's registers are clocked 35 ps earlier on average (565.5 ps at SS, read flat, against
600.0 ps), and the layout has 5,757 more instances without decap and fill (70,358 against 64,601),
most of them port buffers that the repair kept (3,727 against 1,950) and slew repair (7,569 against
3,743). These follow from a different placement and were not examined further. Read flat at SS
without derate, in a short timing session on both levels' final netlists and parasitics that is not
a committed script, the partitions' registers are clocked on average from 20 ps before to 44 ps after
the top's own (``u_host0`` 551.8 ps, ``u_host7`` 616.1 ps, the top's registers 572.0 ps), against
6 ps before to 31 ps after in top-29 (613.3, 638.2 and 607.1 ps).

The top is not signed off: its verdict is SIGNOFF OPEN, with the mutants row as the only item that
does not pass.

Views and hand-off
~~~~~~~~~~~~~~~~~~

From the clone's final layouts, in a second clone at the same commit with the copy variables of
``make handoff``, so that no stage ran again (output outside the sign-off clone's build folder):

- ``make handoff RUN=top-31 HOST_RUN=host-20``: 22 files and the manifest, at commit e46909b
  (``v1.0-2-ge46909b``), in 108 s.
- ``make check-top-views RUN=top-31 HOST_RUN=host-20``: fails at 10 inputs, by up to 4.0 ps over the
  check's 10 ps tolerance. Nine are setup gaps where the views read worse than flat
  (``ch0_cpl_data[20]`` 14.0 ps, ``ch0_cpl_data[6]`` and ``[34]``, ``host6_req_data[14]``,
  ``[16]``, ``[29]``, ``[35]`` and ``[68]``, ``host7_req_data[2]``, 10.0 to 10.4 ps), and one a hold
  gap where they read better (``ch0_cpl_data[20]``, 11.0 ps at SS, 6.1 ps at FF). In flat timing
  ``ch0_cpl_data[20]`` drives 34.2 fF of wire straight to its input buffer (40.3 ps of wire delay at
  SS), which a view gives as one lumped capacitance; in top-29 an inverter pair stood 14.8 fF from
  that pin and its gap was 0.4 ps. The check on top-29 failed at ``apb_pwdata[1]`` alone, by 1.0 ps.
- ``make integration-tables``: doc/integration_layout.rst from top-31 and host-20.
- ``make cell-report``: the layout classes of the README.

Release runs
~~~~~~~~~~~~

``signoff run -j 14 --release signoff/rre_host.toml`` ran on host-20 in the closing run's clone
after the closing run, and ended in SIGNOFF PASS with 28 checks passed, the record compared with the
runs/signoff.csv that the closing run wrote among them (1,436 s):

::

    SIGNOFF PASS rre_host: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run -j 14 --release signoff/rre_top.toml`` then ran on top-31 in the same clone, and ended
in SIGNOFF FAIL with 28 checks passed, the levels check against host-20's report and the record
among them (3,364 s). The one failure is the mutants item, whose pending row a release run does not
admit:

::

    SIGNOFF FAIL rre_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]


First closing run (5505acd)
---------------------------

The first closing run was one ``make signoff`` from a fresh clone of the repository, with an empty build
folder, at commit 5505acd:

::

    SIGNOFF_JOBS=9 SIGNOFF_JOBS_TOP=13 SIGNOFF_RECORD=1 make signoff

It rebuilt the partition (host-19) to GDS and views, ran the sign-off command on it with nine jobs
while the top (top-29) was built through its ECO stage, ran the command on the top with thirteen
jobs, and then the project's own checks on the final layouts. Both levels were built with the
flow's pinned thread count of 8. The whole command took 8,207 s (137 minutes) and ended with 8 of
its 9 steps passed. The figures below are those of this run unless a row names
another.

Earlier starts
~~~~~~~~~~~~~~

Two earlier starts of the same command did not finish, and are kept as runs:

- top-27 and host-17, at 584a09a: both levels built as in the closing run (the top's route and
  ECO stage at setup +25.5 ps and hold +6.3 ps, no global-route overflow, no router marker), and
  the partition's sign-off ended in SIGNOFF PASS with 27 checks; the machine restarted during the
  top's sign-off, which ended every run.
- top-28 and host-18, at 341853c (584a09a with records only): the same figures; the partition's
  sign-off again passed, and the top's failed its crossing check and was stopped there.

The crossing check found a path from ``u_reset.u_apb_sync.stage2`` (``apb_clk``) to
``scan_out[54]`` (timed on ``clk``) that no entry listed:

::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset.u_apb_sync.stage2 (apb_clk) to scan_out[54] (clk)
    fail other/u_apb.wdata_q: u_apb.wdata_q, scan_out[54]: matches no crossing that an earlier entry has not taken

Chain 54 holds the top's 80 registers of ``apb_clk`` at its end, and the stitcher orders them by
placement. With the strap columns of the crossbar's densest spans kept clear of cells (584a09a),
the last of them is the second stage of the core reset's synchronizer into the APB side, where
earlier layouts had ``u_apb.wdata_q``. The port carries no function outside shift, as before, so
the entry now names that register (signoff/rre_top.toml), and the crossing check alone passed on
top-28's layout in 136 s before the closing run was started. The layout was not changed for it.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition to GDS and views (host-19)
     - passed
     - 219 s
   * - top to GDS through its ECO stage (top-29)
     - passed: no global-route overflow after repair, no router marker, setup +25.5 ps and hold
       +6.3 ps on the ECO stage's extraction, no limit violation for the ECO stage to repair
     - 666 s
   * - sign-off of ``rre_host``
     - SIGNOFF PASS, 27 checks passed
     - 2,272 s
   * - sign-off of ``rre_top``
     - SIGNOFF FAIL, 26 checks passed; ir failed on VSS, mutants open on its pending row
     - 5,465 s
   * - ``make check-targets``
     - passed
     -
   * - ``make check-floorplan-top``
     - passed
     -
   * - ``make flat-timing``
     - passed, setup +18.1 ps, hold +12.7 ps (SS) and +6.6 ps (FF), both modes (runs/flat_timing.rst)
     -
   * - ``tests/scan_shift.sh``
     - passed, all 56 chains shift through the routed netlists
     -
   * - ``tests/reset_xcheck.sh``
     - passed
     -

Partition
^^^^^^^^^

::

    SIGNOFF PASS rre_host: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +32.3 ps and hold +8.4 ps over every mode and corner, power 99.697 mW on the sustained
workload, die area 19,271 um2 against the goal of 19,272 um2, 32,646 cells from synthesis, and the
static drop within the partition's 1.0%; DRC ran on 41 of the die's 204 windows, as the command
draws them. The mutants check passed with survivors 12, 18 and 21 among all modules and 90, 92,
93 and 107 in the control logic. Every figure equals that of host-16's second whole run at
acbc237: the partition's flow and RTL have not changed since. The lock check is not applicable in a
clone outside the project's folder, since the clone has no lock to compare with; ``signoff lock``
in the project's folder passed on the same limits.

Top
^^^

::

    SIGNOFF FAIL rre_top (not signed off): 26 passed; failed: ir; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail drop/VSS: 2.0177 % (at most 2), 14.1 mV at u_host0 (97.065, 59.643)
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]

.. list-table::
   :header-rows: 1

   * - Check
     - top-29
   * - slack, every corner and mode
     - setup +66.6 ps (func, SS, ``gen_channel[1].u_cpl_tree.lane_data[124]`` to
       ``u_host7/lane1_cpl_data[124]``), hold +0.71 ps (func, FF, the scan link from
       ``gen_channel[1].u_cpl_tree.lane_data[74]`` to ``gen_channel[2].u_req_tree.out_beat[70]``)
   * - clocks
     - passed; port skew at SS 18.3 ps on ``clk`` (limit 50 ps), mean arrival at the port registers
       609.2 ps
   * - electrical, crossings, equiv, rtl, lvs, gatesim, coverage, bench, grid, routing, sdc,
       constrained, exceptions, parasitics, corners, macros, placement, structure, design, size
     - passed
   * - power
     - passed, 824.4 mW on the workload, each partition at the 99.7 mW of its own run
   * - ir
     - VDD passed at 1.59% (11.1 mV at ``u_host7``); VSS failed at 2.018% (14.1 mV at ``u_host0``)
       against the top's 2.0%; the top's own cells read at most 1.32% (VDD) and 1.31% (VSS)
   * - mutants
     - open on its 'tool:' row: 25 of 30 (bar 26), control 19 of 20; survivors 1, 8, 10, 14 and 17,
       and 108 in the control logic
   * - drc
     - passed on the 577 windows that the command draws
   * - levels
     - passed: the partition's report of this run says PASS
   * - goals
     - passed: die area 282,729 um2 against at most 282,729 um2; the bench's latencies 7 and 9
       cycles and line interval 8
   * - record
     - 19 figures written to runs/signoff.csv

The run took 91 minutes on thirteen jobs.

Static drop at the partitions' pins, VSS, by partition (the sign-off's per-instance voltages):

::

    u_host0 2.018%   u_host2 1.853%   u_host4 1.839%   u_host6 1.845%   (south row, west to east)
    u_host1 1.933%   u_host3 1.801%   u_host5 1.774%   u_host7 1.858%   (north row, and u_host7 south-east)

The drop is missed by 0.018% at ``u_host0``. Three attempts have missed it, each measured by the
sign-off's own drop check:

1. top-20: every fourth rail's via stack in the crossbar's densest span, so that the span routed
   without overflow: 2.84% (VDD) and 4.32% (VSS) at the top's cells there, 2.1% and 2.4% at the
   partitions' pins (runs/top_signoff.rst).
2. top-17's layout with each bump's M9 strap fed every 2.5 um along its 15 um pad, and every other
   rail's stack in the whole spine: 1.68% and 2.0096% at the partitions' pins, 1.29% at the top's
   cells, the best figure on VSS (runs/top_signoff.rst).
3. top-29, the closing run: the M8 and M9 mesh widened from 1.8 to 1.98 um, every rail's stacks
   kept in its row's end columns, and the strap columns of the densest spans kept clear of cells:
   1.59% and 2.018% at the partitions' pins, 1.32% at the top's cells.

The widening did not lower the drop at ``u_host0``'s pins, and the two partitions at the die's west
end read 0.1 to 0.2% more than the other six; that excess has not been explained. A count of the feed
points in signoff/rre_top.sources.toml over each partition's outline gives 156 on VSS over
``u_host0``, ``u_host1`` and ``u_host7`` against 168 over the other five, and 168 on VDD over
every partition. The difference is one strap of feed points within 3 um of a partition's edge, since the straps'
pattern drifts against the partitions' pitch, and ``u_host7``, with as few, reads 1.86%; the count
does not explain the excess. Nor does the top's grid along the spine: binned by the column of
partitions below it, the top's cells in the spine's southmost 6.5 um read a mean VSS drop of 0.19%
over ``u_host0``, against 0.12 to 0.35% over the other columns, and at most 0.99% there. Where the
excess at ``u_host0`` arises in the command's model was not found. The miss stands
in signoff/pending as ``rre_top:ir:drop/VSS``, and the top is not signed off.

Views and hand-off from the closing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the clone's final layouts, with the copy variables of ``make handoff`` so that no stage ran
again (output outside the clone's build folder):

- ``make check-top-views RUN=top-29 HOST_RUN=host-19``: fails, as on top-20, at one port:
  ``apb_pwdata[1]`` reads its setup 11.0 ps worse on the views than flat, 1.0 ps over the
  check's 10 ps tolerance, at 4.7 ns of slack; every other port lies within 8.5 ps.
- ``make handoff``: 22 files and the manifest, at commit 5505acd, runs host-19 and top-29.
- ``make integration-tables``: doc/integration_layout.rst from top-29 and host-19.
- ``make cell-report``: the layout classes of the README.

Release runs
~~~~~~~~~~~~

``signoff run -j 14 --release signoff/rre_host.toml`` ran on host-19 in the closing run's clone
after the closing run, and ended in SIGNOFF PASS with 28 checks passed, the record compared with
runs/signoff.csv among them (2,310 s to its last check):

::

    SIGNOFF PASS rre_host: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --release`` of the top was not run: its release bars allow nothing failed or open,
and the top has a failed drop item and an open mutants row.
