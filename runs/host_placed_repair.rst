Placed setup of rre_host
========================

The first placement of the partition missed setup by 186 ps, with 698 failing endpoints, against
the placement target of -50 ps. Synthesis had estimated 2 ps to spare on the same netlist.

Cause
-----

Three families of paths failed. The lane grant inputs, which carry 550 ps of the top's budget,
reach the 128-bit lane output registers through a grant decode, a buffer tree of about 180 loads
and a select. The reorder head's row and beat registers reach the read and write pins of the
reorder banks. The header buffer's list heads reach the lane state. In each, a small gate drives a
long wire near the end of the path, and no repair acted on it, because repair_design only mends
slew, capacitance and fanout:

::

    43   39.6   61.4   68.5  827.7 v load_slew2127/Y (BUFx10_ASAP7_75t_R)     (117.4,80.5)
     1    6.8   89.9  151.8  979.5 v _45833_/Y (OA332x1_ASAP7_75t_R)        (117.2,44.3)
     1    6.4  110.4   85.4 1064.9 ^ _45834_/Y (INVx1_ASAP7_75t_R)          (100.2,63.2)
     1    0.7   20.3   49.0 1113.9 ^ _45835_/Y (AO21x1_ASAP7_75t_R)         (84.0,81.0)
                            -186.1   slack (VIOLATED)

    4    4.9   57.8  863.9 v _33787_/Y (OR2x2_ASAP7_75t_L)                  (63.4,35.1)
    2   24.5  159.8 1023.7 ^ _34105_/Y (NOR2x1_ASAP7_75t_R)                 (63.7,35.9)
               38.6 1062.3 ^ u_rob.g_bank[0].g_half[0].u_rf.u_macro/ren_in
                     -142.3   slack (VIOLATED)

These are lines of the timing report with each cell's place (um) added. The grant path runs from the pin at x = 80 um down to
the select at y = 44 um, beside the write-data buffer, and back up to the output register near the
pin. The read enable of the westmost reorder bank runs 55 um on a NOR2x1.

Fix
---

Two changes followed, one at a time. The pin groups were put above the units that they serve
(lane completion sides above the reorder banks, lane request sides above the write-data buffer),
and the flow now runs ``repair_timing -setup`` after ``repair_design`` at placement. The RTL was
being edited between the first two runs, so the pin change is not measured alone: it moved the
worst slack from -186 to -172 ps on a netlist with a new path (lane completion entry to
``u_rob.express_data``). Setup repair on that same netlist closed every endpoint.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - SLVT cells
   * - host-1, first placement
     - -186.1
     - -35,508
     - 698
     - 3.7% (synthesis)
   * - host-2, pin groups moved, new RTL
     - -172.4
     - -71,524
     - 1,135
     - 3.8% (synthesis)
   * - host-3, setup repair at placement
     - +21.7
     - 0
     - 0
     - 3.2%

Setup repair resized 15,609 cells (7,888 of them to another threshold), added 980 buffers,
removed 309 and rebuilt 237 cones of logic. Area grew by 0.3%, and SLVT cells stayed at 3.2% of
all cells, against the limit of 25%. The worst path is now the lane grant path, at +62.7 ps on
the latest RTL (host-5), so the 550 ps that the top keeps for a grant leaves the partition little.

Not checked
-----------

Hold is not repaired before the clock tree and stands at -6 to -9 ps. The rebuilt cones have not
been proved equal to the RTL yet. No run has been routed, so the wires are placement estimates.
