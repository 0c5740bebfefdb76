Rebuild of the partition on the final RTL
=========================================

The partition was rebuilt from a fresh checkout into an empty build folder (``make gds-host views-host``), on the RTL that changed the lane's beat select and its fatal rule after run host-13. The first attempt stopped at global route with one overflowing gcell edge on M4, at (118.6, 55.9) um, the top-left corner of the east write-data column, where its pins face the channel:

::

    violation type: Horizontal congestion
        comment: capacity:19 usage:19 congestion:1
        bbox = (118.5600, 55.8600) - (119.1300, 56.4300)

The placer had filled the channel beside the pin edge up to the column's top corner, below the soft strip that keeps cells off the column's top. The strip now reaches 2 um past the keep-out on each side, and the second attempt routed with no overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow
     - Routed WNS (ps)
     - Hold (ps)
     - Router markers
   * - host-13 (earlier RTL)
     - 0
     - +40.0
     - +7.9
     - 0
   * - host-14a (final RTL)
     - 1 edge
     - not reached
     - not reached
     - not reached
   * - host-14 (wider strips)
     - 0
     - +45.2
     - +10.7
     - 1

One router marker is left, a V5 cut spacing on net ``net3238`` at (121.6, 39.4) um, over the same write-data column, where the M5 straps over the memories stand 1.8 um apart. Routing that net again from its guides put the cut 48 nm west with the same fault, so the cause is the strap vias beside it and not the net's own path. It is open, and the sign-off command has not been run on this database. The rebuild took 3 minutes 37 seconds from the floorplan to the views on 8 threads.
