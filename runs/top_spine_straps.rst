Spine straps and the crossbar cut
=================================

The spine carries the request and completion buses of the four channels between the partition
rows, on M2, M4 and M6. The global route of the top measures how many wires cross each vertical
cut of the spine (``reports/spine_cuts.txt``, cuts every 5 um, from the router's guides).

Cause
-----

The first grid had M7 straps every 10.8 um for each net over the whole die, so that each
partition's M6 supply pins take a via every 10.8 um. In the spine every M7 strap brings a column
of via stacks down to the rails, one in each row, and each stack's landing pads on M3 to M6 narrow
the horizontal layers there. On the outline of 920.97 x 306.99 um, with a spine of 69.9 um, the
global route of the first trial (with a temporary abstract of the partition) overflowed its
adjusted capacity on 17,525 gcell edges, most of them on M6 and M4 in the middle of the spine, and
its tightest gcell needed 115% of what detailed routing can fill:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             2937692       1054301           35.89%             3 /  0 / 4501
    M4             2678324       1080928           40.36%             3 /  0 / 6372
    M6             1745958        689835           39.51%             2 /  0 / 8357
    Total         17360947       4892900           28.18%             8 /  3 / 19371

Fix
---

The M7 straps of the top's own grid stand 21.6 um apart, and a grid of the partitions adds M7
straps at 10.8 um over the partitions alone, with vias to their M6 pins and to the M8 mesh. The
spine keeps half the via columns, and the partitions keep their supply pitch.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - M7 pitch in the spine
     - Overflow (tracks)
     - Die above 100%
     - Worst cut (wires / tracks)
     - Routed WNS (ps)
   * - top-1
     - temporary abstract
     - 10.8 um
     - 19,371
     - 0.5%
     - 3,313 / 4,362 (76.0%)
     - not comparable
   * - top-2
     - temporary abstract
     - 21.6 um
     - 1,648
     - 0.0%
     - 3,011 / 4,362 (69.0%)
     - not comparable
   * - top-3
     - partition abstract
     - 10.8 um
     - 3,071
     - 0.0%
     - 2,814 / 4,362 (64.5%)
     - +0.1
   * - top-4
     - partition abstract
     - 21.6 um
     - 1,601
     - 0.0%
     - 2,791 / 4,362 (64.0%)
     - +18.7

Overflow is counted against the capacity less the quarter kept for the detailed router, and in
every run all of it still had free tracks. With the partition's abstract the overflow lies on M6
(789 tracks), M4 (433) and M2 (316), along the pin edges of the south row. The worst cut lies near
the middle of the spine (x = 447.5 um), where 2,791 wires cross, against the plan's estimate of
about 1,560 crossbar wires; the count includes the tree registers' own local wiring.

Not checked
-----------

Neither run was routed in detail, so the overflow is the global router's only. The temporary
abstract had its pins spread evenly along its edge, unlike the partition's grouped pins, which is
why its overflow is larger. The drop of the spine's rails with half the via columns was not
measured with the top's own cells placed.
