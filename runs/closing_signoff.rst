Closing sign-off from a clean checkout
======================================

The closing run is one ``make signoff`` from a fresh clone of the repository, with an empty build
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
--------------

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
-------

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
~~~~~~~~~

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
~~~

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
---------------------------------------

From the clone's final layouts, with the copy variables of ``make handoff`` so that no stage ran
again (output outside the clone's build folder):

- ``make check-top-views RUN=top-29 HOST_RUN=host-19``: fails, as on top-20, at one port:
  ``apb_pwdata[1]`` reads its setup 11.0 ps worse on the views than flat, 1.0 ps over the
  check's 10 ps tolerance, at 4.7 ns of slack; every other port lies within 8.5 ps.
- ``make handoff``: 22 files and the manifest, at commit 5505acd, runs host-19 and top-29.
- ``make integration-tables``: doc/integration_layout.rst from top-29 and host-19.
- ``make cell-report``: the layout classes of the README.

Release runs
------------

``signoff run -j 14 --release signoff/rre_host.toml`` ran on host-19 in the closing run's clone
after the closing run, and ended in SIGNOFF PASS with 28 checks passed, the record compared with
runs/signoff.csv among them (2,310 s to its last check):

::

    SIGNOFF PASS rre_host: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --release`` of the top was not run: its release bars allow nothing failed or open,
and the top has a failed drop item and an open mutants row.
