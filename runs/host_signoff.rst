Whole sign-off of the partition
===============================

``signoff run --record signoff/rre_host.toml`` ran in full on host-16, the partition with its final
port budgets, on the frozen RTL (77 minutes on four jobs, beside the top's flow). It wrote
runs/signoff.csv.

::

    SIGNOFF FAIL rre_host (not signed off): 25 passed; failed: rtl, routing, record
    fail registers: 100 of 11605 registers' next states differ from the RTL: u_rob.beat_status[0], ...
    fail pending/*: nothing fails under the pending row rre_host:routing: remove the row
    fail pending/*: nothing fails under the pending row rre_host:record: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +32.3 ps
   * - hold slack, worst mode and corner
     - +8.4 ps (FF)
   * - clock latency and skew at the registers
     - 189.7 ps and 28.4 ps
   * - static IR drop (limit 2.0%)
     - 0.67% on VDD (4.7 mV), 0.64% on VSS
   * - power on the workload
     - 99.7 mW
   * - RTL lines and branches covered
     - 97.3% and 97.0%
   * - mutants caught, all modules and control logic
     - 28 of 30 and 16 of 20
   * - DRC, LVS, gate-level simulation, equivalence
     - passed

Failures
--------

The rtl check compares every register's next state with the RTL. Synthesis stores the reorder
buffer's per-bank memory error bits and the two status registers behind its read in another
encoding, so 100 registers found no partner, while the equivalence check against the synthesized
netlist passed and the project's own proof (``make equiv-host``, 45 s) found the placed netlist equal
to the RTL with registers free. The three register groups are now listed under ``[[retimed]]``
with that reason, and the rtl check alone then passed in 158 s:

::

    PASS  rtl          6 of 6 items passed, 158 s

The routing and record checks failed only because signoff/pending still listed the router marker of
host-14 and the missing record, which no longer fail; both rows are removed. The first whole-run
failure of host-13, which read its rtl failure as a layout older than the RTL, had the same cause.

Second whole run
----------------

``signoff run -j 4 --record signoff/rre_host.toml`` ran again on host-16, from a checkout at commit
acbc237 with the listed registers, the cleared pending rows and the new locked limits (1.0% of
drop in a partition, the outline's area as a goal), and ended in SIGNOFF PASS after 104 minutes
beside the top's flow runs:

::

    SIGNOFF PASS rre_host: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - host-16, second whole run
   * - setup, hold (worst corner and mode)
     - +32.3 ps, +8.4 ps
   * - static IR drop (VDD)
     - 0.67% (4.7 mV), limit 1.0%
   * - power on the workload
     - 99.7 mW
   * - die area
     - 19,271 um2, goal at most 19,272 um2
   * - mutants, all and control
     - 90% and 80% (27 and 16 caught)
   * - DRC windows
     - 41 of 204

The run wrote the same 18 figures to runs/signoff.csv as the first whole run. Its report stands
under build/signoff-host17 for the top's levels check, which reads it with the same GDS and RTL.

Not checked
-----------

The run used the testbench of commit acbc237; the testbench has gained an exact-cycle check of the
completion path since, and the partition's bench and mutants with it are checked again in the
closing run. Paths through the memories, power and IR drop rest on their
typical-only views and the specification's per-macro power, so those figures are estimates. The
deck ran on 41 of the die's 204 windows, as the sign-off command draws them.
