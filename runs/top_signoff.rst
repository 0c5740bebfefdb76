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
partitions, and the command takes only macros of the layout. Both checks stand in
signoff/pending with a reason that starts 'tool:', and the flow's own analysis stands in
(doc/plan.rst, section Power).

Not checked
-----------

No whole run of the top has ended without a failure, so the top has no SIGNOFF PASS. The timing
of the partitions rests on their views, and their memories on typical-only models, so the figures
are estimates; flat timing (runs/flat_timing.rst) reads the partitions' netlists instead.
