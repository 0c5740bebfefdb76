First whole sign-off of the partition
=====================================

``signoff run signoff/rre_host.toml`` ran in full on the routed partition of run host-13 (78 minutes on four jobs, beside other runs). Its RTL was one commit older than the RTL it was judged against, since the lane's beat select and fatal rule changed while it ran.

::

    SIGNOFF FAIL rre_host (not signed off): 25 passed; failed: rtl, structure, record
    fail registers: 100 of 11605 registers' next states differ from the RTL
    fail constant_output: 24 constant outputs not listed under [[allow]]
    fail unread_input: 4 unread inputs not listed under [[allow]]

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +51.0 ps
   * - hold slack
     - +6.2 ps
   * - static IR drop (limit 2.0%)
     - 0.66% (4.6 mV)
   * - power on the workload
     - 99.5 mW
   * - utilization with taps and buffers
     - 55.8%
   * - clock latency and skew at the registers
     - 198.7 ps and 24.6 ps
   * - RTL lines and branches covered
     - 97.3% and 97.0%
   * - router violations, DRC, LVS
     - 0, passed, passed

The rtl failure comes from the layout being older than the RTL; the structure failure from the line offset bits of the lane addresses, which are 0 by definition, and the unused ``last`` flag of the lane completions, both now listed under ``[[allow]]`` with their reasons. ``record`` fails because no ``runs/signoff.csv`` has been written, which needs a whole run on the final database with ``--record``. The partition was rebuilt on the final RTL as run host-14, and that database has not been through sign-off.

The top's drop estimate took 55 mW for each partition, about half the 99.5 mW measured here, so that estimate is low by about that factor.
