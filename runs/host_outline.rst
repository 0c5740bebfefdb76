Partition outline for the top's rows
====================================

The partition's height is a row of the top, so it is derived from the top's floorplan rather than
from the partition alone. The top is a 3:1 die with five partitions and four 12 um channels in its
south row, and two partition rows, a 70 um spine and 5 um edges in its height. With W = 3 H,
W = 5 w + 48 + 10, H = 2 h + 70 + 10 and w h = A, the outline of host-6 (A = 19,578 um2 at 52%
utilization) gives h = 113.5 um and w = 172.6 um, and a spine of 0.6 H - h - 5 = 65 um under
the notch. The height is the nearest multiple of the 0.27 um row, 420 rows or 113.40 um, and the
width still follows from the utilization.

Result
------

The outline check passed on the placed design of host-7: every signal pin is on the north edge
and on M3 or M5, the memory columns stand on the south edge with their pin edges facing logic
rows, and the derived width fills 52.0% of the core. The 1,704 pins fit with room to spare:

::

    1704 pins on the north edge, 0.096 um apart
    M3: 852 pins, at least 0.180 um apart (5 tracks), all on track
    M5: 852 pins, at least 0.192 um apart (4 tracks), all on track

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Channels between memories (um)
     - Placed WNS (ps)
     - Placed hold WNS (ps)
   * - host-6, 352 rows
     - 206.010 x 95.04
     - 34.8
     - +56.9
     - -6.5
   * - host-7, 420 rows
     - 171.774 x 113.40
     - 26.2
     - +60.0
     - -6.4

The narrower die shortens the pin edge from 198 to 164 um, which the pins and the lane pin groups
above the memories still fit. Placed slack did not change beyond the spread between runs.

Not checked
-----------

The reorder buffer was then cut to 48 entries, and the same derivation on the new area
(A = 19,142 um2, 168.804 x 113.40 um) gives 112.0 um, or 415 rows. The height stays at 420 rows
until the top's floorplan is revised.
