Runs
====

Each row is one run of the partition flow (``make place-host``) on the RTL of that time. Slack is
setup at SS with the constraints' derates and uncertainty, on placement parasitics and ideal
clocks. Paths into and out of the memories rest on their typical-only views with a 10% derate, so
those figures are estimates. Hold is not repaired before the clock tree. Overflow is the global
placer's final overflow, and area is the cell and memory area of ``report_design_area``. No run
has been routed yet, so no DRC count exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - host-1, first placement
     - placement
     - -186.1
     - -35,508
     - -7.5
     - 0.099
     - not routed
     - not recorded
     - :doc:`host_placed_repair`
   * - host-2, pin groups over the units they serve
     - placement
     - -172.4
     - -71,524
     - -9.4
     - not recorded
     - not routed
     - not recorded
     - :doc:`host_placed_repair`
   * - host-3, setup repair before the tree
     - placement
     - +21.7
     - 0
     - -7.5
     - not recorded
     - not routed
     - not recorded
     - :doc:`host_placed_repair`
   * - host-4, rows kept off the pin edge, memory rails joined
     - placement
     - +22.4
     - 0
     - -7.1
     - not recorded
     - not routed
     - not recorded
     - :doc:`host_supply_edges`
   * - host-5, clean rebuild from the platform set-up on
     - placement
     - +62.7
     - 0
     - -6.2
     - 0.099
     - not routed
     - 10,276
     - none
   * - host-6, the same flow on the next RTL edit (picture)
     - placement
     - +56.9
     - 0
     - -6.5
     - 0.100
     - not routed
     - 10,327
     - none
