Supply at the partition's edges
===============================

A static drop analysis of the placed partition of run host-3 (``analyze_power_grid`` fed at every M6
strap, 3 mW per 256 x 64 and 1.5 mW per 64 x 64, the other cells at the timer's default
activity, SS at 0.63 V) found two faults in the grid that the connectivity check had passed.

Cause
-----

VSS dropped 214 mV (34%) in the top row. The rows ran up to the pin edge, so the last rail lay on
the die boundary, under 1,704 pins on M3 and M5. The M5 straps stop short of the pins and the via
stacks cannot stand under them, so that rail was fed only at its two ends:

::

    g_lane\[1\].u_lane.req_data\[75\]$_DFFE_PP_,VSS,M1,120.4470,95.0400,0.213831

The drop analysis also found that each of the 12 register files had one VSS rail (one of its 19)
with no via to the M5 straps. The vias from M4 to M5 in the DEF showed the missing rails at
y = 27.744 and 28.096 um, the two beside the edge between the stacked macros of a column. The
memory grid takes the keep-out of the floorplan (1 um in y) as its halo when none is given, and
the neighbour's keep-out then removes the vias within 1 um of that edge (0.5 um with the halo of
0.5 um tried first).

Fix
---

The core now stops four rows (1.08 um) short of the pin edge, and the width is derived over that
core, so utilization stays at 52%. The memory grid gets an explicit halo of 0.02 um.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Unjoined memory rails
   * - host-3
     - 1.07%
     - 33.9%
     - 12 (VSS)
   * - host-4, core off the pin edge
     - 0.98%
     - 0.96%
     - 12 (VSS), 24 with the halo set to 0
   * - host-4, halo of 0.02 um
     - 0.98%
     - 0.96%
     - 0

With every rail joined, the worst drop at a register file is 1.2 mV with the M5 straps at 1.8 um
over the memory columns, against 3.3 mV at the core pitch of 5.4 um. The worst drop in the
partition, 6.2 mV, lies in the standard cells.

Not checked
-----------

The drops rest on the timer's default activity at SS, not on the testbench's workload at the
typical corner that sign-off uses, and the memories' power is the specification's estimate. The
grid has not been routed around, and the top's M7 connection to the M6 pins is not modelled.
