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

Not checked
-----------

No second whole run has been made with the listed registers and the pending rows removed, so the
partition has no SIGNOFF PASS yet. Paths through the memories, power and IR drop rest on their
typical-only views and the specification's per-macro power, so those figures are estimates. The
deck ran on 41 of the die's 204 windows, as the sign-off command draws them.
