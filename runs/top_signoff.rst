Whole sign-off of the top
=========================

``signoff run --record signoff/rre_top.toml`` ran in full on top-14, the top after its ECO stage,
with the eight partitions as the LEF, GDS and per-corner Liberty views of host-16 (six jobs).
Two partial runs came first: the timing checks on top-13, and the crossing check once its two
entries were listed.

Timing on top-13
----------------

``--only slack,clocks,electrical,sdc,constrained,exceptions`` on top-13 passed slack at every
corner and mode (setup +28.4 ps at SS, hold +16.6 ps at FF), which cleared the pending row of the
top's setup miss, and failed electrical on the scan enable tree:

::

    fail slew/func/SS: 51 pins over; worst rebuffer3977/A 0.3802 ns (at most 0.32), rebuffer3976/A 0.3801 ns (at most 0.32)

Case analysis holds ``scan_en`` in both modes, so no repair of the flow had seen that tree. The
ECO stage (``flow/top/eco.tcl``) lifts the case on the routed database, repairs the limits on
extracted wires, routes the changed nets again and writes the final views. On top-14 it inserted
5 buffers and resized 6 cells, and left no router marker; the worst slew on that tree fell to
204 ps at SS in the flow's extraction.

Crossings
---------

The first whole run on top-14 stopped at the crossing check, which found 192 paths from the
partitions' line offset bits (``lane<l>_req_addr[5:0]``, tied to 0 inside the partition, so its
timing view gives them no clock) and the port ``scan_out[54]``, which the last APB register of
chain 54 drives. Both are listed in signoff/rre_top.toml with their reasons, and the check then
passed alone in 179 s. The run was stopped and started again.

Result
------

::

    SIGNOFF FAIL rre_top (not signed off): 24 passed; failed: gatesim, power, ir, levels; open: mutants
    PASS  drc          3 of 3 items passed, 12036 s
            note: the deck ran on 577 of the die's 2883 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail rre_host: .../signoff-host16/report.json says FAIL, but changed since: rtl/rre_host_rob_queue.sv

The run took 201 minutes on six jobs, 200 of them for DRC on 577 windows of 10 um, and wrote the
top's figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +28.4 ps
   * - hold slack, worst mode and corner
     - +16.6 ps (FF)
   * - slew, capacitance and fanout
     - passed, after the ECO stage
   * - LVS, equivalence and rtl on the top's netlist
     - passed
   * - DRC
     - passed on 577 of 2,883 windows
   * - coverage, testbench
     - passed
   * - mutants, all modules and control logic
     - 24 of 30 (bar 26, open) and 18 of 20

The levels check failed because the partition's last whole run says FAIL (runs/host_signoff.rst),
and the partition's RTL changed after it (commit f000964).

Gate-level simulation failed every run at the first clock edge:

::

    %Error: rre_host_rob_queue.sv:182: Assertion failed in rre_tb.dut.u_u_host4.u_rob.g_lane[3].u_queue.queue_overflow

The top's gate-level runs take the partitions as their RTL and start from random and all-ones
states, and the lane queue's overflow assertion judged those states before the reset had reached
the partition. Commit f000964 lets the assertion wait until the partition's reset has been seen;
it lies outside synthesis, and the synthesized partition is byte for byte the one before. The
gate-level check alone then passed all 24 runs in 425 s.

Power and IR drop stopped with an error:

::

    error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The locked limits give the two memories' power at the top, where they sit inside the hardened
partitions, and the command takes only macros of the layout. Both checks stood in
signoff/pending with a reason that started 'tool:', and the flow's own analysis stood in
(Implementation plan, section Power), until the limits counted each partition at the power of
its own whole run: the power check passed on top-20 (below), and the drop row was removed after
top-30 (runs/top_power_grid.rst).

Not checked
-----------

No whole run of the top up to this one ended without a failure. The closing runs top-31 to top-33
end in SIGNOFF OPEN on the mutants row alone (runs/closing_signoff.rst), and the top has no
SIGNOFF PASS. The timing
of the partitions rests on their views, and their memories on typical-only models, so the figures
are estimates; flat timing (runs/flat_timing.rst) reads the partitions' netlists instead.

Whole run on top-20
-------------------

``signoff run -j 6 --record signoff/rre_top.toml`` ran on top-20 from a checkout at 5ddb427, with
host-16's views and GDS and the partition's second whole report (build/signoff-host17) for the
levels check. A first start was stopped after its lock check, because the ECO stage had then
buffered a partition output's path 69 ps over setup (fixed in 5ddb427 before the run).

.. list-table::
   :header-rows: 1

   * - Check
     - top-20
   * - slack, every corner and mode
     - setup +30.4 ps (func, SS), hold +0.8 ps (func, FF, ``east_beat[61]`` to ``east_beat[59]``)
   * - electrical, with the outputs' 320 ps limit
     - passed
   * - lvs, equiv, rtl, crossings, gatesim, coverage, bench, grid, routing, clocks, sdc
     - passed
   * - power
     - passed, each partition at the 99.7 mW of its own run
   * - ir
     - failed, 2.84% on VDD and 4.32% on VSS
   * - mutants
     - open, 25 of 30 (bar 26), control passed
   * - drc
     - passed on the 577 windows that the command draws, in 75 minutes
   * - levels
     - the partition's check passed with host-16's second whole report; the check failed only on the
       pending row that still listed the partition's earlier report, since removed
   * - goals
     - passed: die area 282,729 um2 (the bounding box, 920.97 x 306.99 um) against at most 282,729 um2
   * - record
     - 19 figures written to runs/signoff.csv

::

    SIGNOFF FAIL rre_top (not signed off): 26 passed; failed: ir, levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The run took 173 minutes. The drop map's worst places, from the run's per-pin voltages, binned by 20 x 5 um:

::

    VDD  top cells   2.84% at (435, 121), 2.80% at (480, 121), 2.79% at (435, 153), 2.75% at (440, 121)
    VSS  top cells   4.32% at (439, 121), 2.34% at (494, 121), 2.11% at (500, 121), 2.07% at (438, 128)
    VDD  partitions  1.69% to 2.12% (u_host0 to u_host7)
    VSS  partitions  2.10% to 2.38% (u_host5 to u_host0)

The top's cells over 2% lie in the span x = 425 to 495 um, where top-20's grid kept only every
fourth rail's via stack so that the crossbar's densest strap columns routed without overflow, and
near the south row's pin edge, where those rails are longest from a stack. The partitions' pins lie
under the M8 and M9 mesh, which sign-off fed at one point on each strap under a bump's pad.

Rework
------

Two changes followed, measured with ``--only power,ir`` on top-17, whose spine keeps every other
rail's stack throughout (output build/signoff-top17-ir2, 35 minutes): each strap under a pad is now
fed every 2.5 um along the pad's 15 um, since the pad joins it over that length, and the span keeps
every other rail's stack like the rest of the spine.

::

    VDD  top cells   1.24% at (479, 172), 1.13% at (208, 121), 1.12% at (480, 172)
    VSS  top cells   1.29% at (551, 302), 1.07% at (388, 186), 1.01% at (668, 168)
    VDD  partitions  1.30% to 1.68% (u_host0 to u_host7)
    VSS  partitions  1.78% to 2.01% (u_host5 to u_host0)
    fail drop/VSS: 2.0096 % (at most 2), 14.1 mV at u_host0 (97.065, 59.643)

The M8 and M9 straps are then widened from 1.8 to 1.98 um for the last 0.01% at ``u_host0``'s
VSS pins; that grid has not been through sign-off. With every other rail's stack in the densest
span, the top's global route ends one edge over (top-21); runs/top_spine_overflow.rst gives the
attempts on that edge.

Scan enable limits after the first closing layout (top-29, top-30)
------------------------------------------------------------------

The first closing layout (top-29) passed sign-off's slew check by 1.7 ps (0.3183 ns at a ``column_beat``
flop's SE pin), yet its own final report (``build/top/reports/eco_limits.txt``) listed 22 pins
over 320 ps on the ``scan_en`` tree. The ECO stage's first check, straight after
``extract_parasitics``, had written an empty report, so no repair ran. The timer takes the
extraction only once it is read back as a SPEF, as the final report does. On top-30 the same
empty first check let 26 pins through to sign-off (``slew/func/SS``, worst 0.3655 ns at
``u_cfg.tbl_read_hi_q[5]``'s SE). The ECO stage now writes the extraction as a SPEF and reads it
before that check: on the same routed top (rebuilt with six threads to an identical database) it found 32 pins over, resized 4 cells and put 3 buffers
on 3 nets, left no router marker and no limit over in its final report, and sign-off's
``--only slack,electrical,clocks`` then passed electrical (13 of 13) and slack (36 of 36). The
closing run (top-31) repaired the same 32 pins in its ECO stage, and its sign-off read the worst slew
at 0.3102 ns, on a repair buffer.
