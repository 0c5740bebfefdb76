Port budgets between the levels
===============================

The routed top of run top-10 missed setup by 84 ps in sign-off on the partitions' completion ready
inputs, while the partition kept 125 ps of its own slack on the same path. The partition had taken
the top's 400 ps at its host ports, which left the top no time for its wire from the die edge to
the partition pin. The budgets were moved in two steps, each closed in the partition first and then
in the top on the new timing views.

Cause
-----

A host port runs straight from the die edge to a partition pin, over the south row or over the
south row and the spine, where no repeater can stand. In top-12 that wire took 135 to 200 ps at
SS. The budget counts from the mean arrival at the top's registers, which the late derate puts
about 60 ps after the partitions' registers, so the top needs about 200 ps on each port path
beyond the 400 ps outside it.

The partition's ``host_cpl_ready`` path decides the next state of its output buffer, six gates
from the pin. At 600 ps the partition met it with 37 ps in hand, and its timing view still asked
for 127 ps of setup at the pin:

::

    Startpoint: host3_cpl_ready (input port clocked by clk)
                          696.6  696.6   clock network delay (propagated)
                          400.0 1096.6 ^ input external delay
                    35.4    1.6 1294.6 ^ u_host3/host_cpl_ready (rre_host)
                          379.1 1379.1   clock network delay (propagated)
                         -126.7 1222.5   library setup time
                                 -72.1   slack (VIOLATED)

The completion broadcast from a channel's tree to the partition at the far end of the die runs
about 700 um behind some 18 repeaters, 480 ps at the global route, and the partition's lane entry
inputs feed the enable of a clock gate, which sees the clock earlier than the registers. With 55%
of the period at the top that path missed by 48 ps at the global route and 18 ps after routing.

Fix
---

The partition's host ports take 600 ps, ``host_cpl_ready`` 680 ps, and its lane, configuration,
reset and scan ports leave the top 60% of the period (constraints/rre_host.sdc, Implementation plan,
section Port budgets). The partition's repair then shortened its side of each path.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition budgets (host, cpl_ready, spine)
     - Partition routed WNS / hold (ps)
     - Top routed WNS / TNS / hold (ps)
   * - host-14, top-11
     - 400, 400, 55%
     - +45.2 / +10.7
     - -92.3 / -430.4 / +17.9
   * - host-15, top-12
     - 600, 600, 55%
     - +33.9 / +7.6
     - -60.7 / -134.7 / +15.0
   * - host-16, top-13
     - 600, 680, 60%
     - +28.4 / +11.0
     - +28.9 / 0 / +17.6

Both levels of host-16 and top-13 came out of one make call from the platform set-up to the top's
GDS in 15 minutes. Neither routed database has a router marker, and the V5 cut spacing marker of
host-14 did not return.

Not checked
-----------

The figures are the flow's, on extracted wires and the partition's timing views, whose memories
have typical-only models, so they are estimates until sign-off reads them. The global router
accepted 70 single-track overflows at the top (on edges with free tracks beside them), which
detailed routing resolved.
