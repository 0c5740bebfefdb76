Global route overflow in the spine
==================================

Until top-14 the top's route stage accepted up to 100 overflowing gcell edges, and 50 to 70
remained after the repair's reroute, each one or two tracks over. The detailed router finished
them without violations, but a route that starts from overflow is not judged at global route.

Cause
-----

The congestion report of top-14 put every overflowing edge in a few gcell columns of the spine,
at x = 445, 478, 629 and 640 um, over the whole spine height. Each column is one M7 strap with a
via stack down to every rail of its net:

::

    violation type: Horizontal congestion
        comment: capacity:24 usage:26 congestion:2
        bbox = (477.6600, 123.1200) - (478.2300, 123.6900) on Layer -

Every horizontal wire across the spine passes each of these columns, and the stacks' landing pads
on M3 to M6 left about three quarters of the horizontal tracks in a column's gcells (24 to 26
against about 34 beside them). The crossing cut of the spine is densest between x = 440 and
480 um (2,890 wires on M2, M4 and M6 against 4,362 tracks at x = 480 um in top-14), so those
columns ran short first. With the adjustments lowered alone (a twentieth of M2 and nothing of M4
kept for pin access), the global route of top-14's tree still ended 7 to 10 edges over, in the
same columns.

Fix
---

The spine's M7 straps stand 10.8 um apart for each net, as over the partitions, and each column
keeps the stacks of every other rail of its net, alternating with its neighbours, so that every
rail is still fed every 21.6 um (``thin_spine_stacks`` in flow/top/pdn.tcl removes 63,185 of
126,370 vias, and ``check_power_grid`` finds every shape connected). With seven-cut stacks the
horizontal overflow was gone, but vertical wires down to the south row's pins found 2 to 5
tracks in a strap column and ended 9 edges over (top-16). The stacks are now three cuts wide, so
those wires pass beside them. The route stage stops on any overflow in the route after repair,
which the detailed route starts from.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine straps and stacks
     - Adjustments M2 / M3 / M4 / M5
     - Overflow, first route (edges)
     - Overflow, after repair (edges)
   * - top-14
     - 21.6 um, every rail, 7 cuts
     - 0.10 / 0.10 / 0.05 / 0.05
     - 67
     - 70 tracks, accepted
   * - top-15
     - 21.6 um, every rail, 7 cuts
     - 0.05 / 0.10 / 0 / 0.05
     - 0
     - 18, in strap columns; stopped
   * - top-16
     - 10.8 um, every other rail, 7 cuts
     - 0.05 / 0.10 / 0 / 0.05
     - 6
     - 9, all vertical, in strap columns; stopped
   * - top-17
     - 10.8 um, every other rail, 3 cuts
     - 0.05 / 0.10 / 0 / 0.05
     - 0
     - 0

   * - top-18, chains by clock gate
     - 10.8 um, every other rail, 3 cuts
     - 0.05 / 0.10 / 0 / 0.05
     - 0
     - 2, horizontal, in the strap column at x = 445 um; stopped
   * - top-19
     - 10.8 um, every other rail, 2 cuts
     - 0.05 / 0.10 / 0 / 0.05
     - 1
     - 1, horizontal, at x = 446 um; stopped
   * - top-20
     - 10.8 um, every other rail, every fourth from x = 425 to 495 um, 2 cuts
     - 0.05 / 0.10 / 0 / 0.05
     - 0
     - 0
   * - top-21
     - 10.8 um, every other rail, 2 cuts
     - 0.05 / 0.10 / 0 / 0.05
     - 1
     - 1, horizontal, in the VDD strap column at x = 446 um; stopped

A trial on top-16's tree with the grid rebuilt and the same adjustments routed without overflow
with two-cut and with three-cut stacks. top-17 then routed in detail with no router violation. With
the chains ordered by clock gate (top-18) the placement changed, and the column at x = 445 um, in
the middle of the crossbar's densest span, ended one or two tracks over again, with three-cut and
with two-cut stacks; congestion rounds up to 300, or no track kept on M2, left the same edges. In
that span (x = 425 to 495 um) each column now keeps every fourth rail's stack, and top-20 routed
without overflow and with no router violation.

The span's fewer stacks cost too much drop: sign-off read 4.32% on VSS at the top's cells there
on top-20 (runs/top_signoff.rst), and the span keeps every other rail's stack again. Two trials on
top-21's database after repair then left the edge in place: spacing the 13 cells within two gcells
of it a site apart on either side, three times, and removing the five stacks beside it, after which
the edge moved to the gcell below, which holds no stack and still offers only 23 horizontal tracks
of its column. What takes that column's tracks beside the stacks was not found. Removing the M7 strap above
the edge, or keeping no track in reserve on any layer, left the same edge (capacity 30, usage 29,
one layer over), so it does not follow from the reserve or the strap, and the one register that
stands in its gcell (``gen_channel[0].u_req_tree.column_beat[505]``) was not moved on its own. The edge is
the remaining miss of this target, with the drop above on the other side of the trade.

Long nets kept to M4-M7 (top-21 database)
------------------------------------------

The route stage was run again on top-21's database after the clock tree (the committed grid, with
every other rail's stack in the whole spine) up to the second global route, three ways, four
threads each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets kept to M4-M7
     - Overflow edges, first / after repair
     - Setup WNS at global route (ps)
     - Hold WNS (ps)
     - Hold buffers, all repairs
     - Wire length (um)
   * - as committed
     - none
     - 1 / 1
     - -4.9
     - -2.7
     - 2,285 (limit reached once)
     - 2,738,078
   * - pins spanning over 100 um
     - 7,867
     - 0 / 0
     - +13.4
     - -1.4
     - 1,692
     - 2,747,104
   * - pins spanning over 50 um
     - 19,708
     - 0 / 0
     - -54.0
     - -5.5
     - 2,536 (limit reached once)
     - 2,809,627

The committed trial repeated the edge of top-21 exactly. M2 was the layer over at that edge: with
the long nets left free, the router lays parts of the crossbar's buses on M2, the layer that the
spine's cells need for their own short wires beside the strap columns' stacks. Kept to M4-M7, the
M2 demand falls little over the die (807,631 to 811,696 tracks, since repair buffers now sit
elsewhere) but moves out of the strap columns, and both routes end without overflow. The 100 um
bound is kept: at 50 um the bound also takes the nets of the local trees, M4 and M6 fill to 33%,
and setup repair then inserts 3,591 buffers (35 in the other two trials) and still misses by 54 ps. The route stage then kept the
nets whose pins span more than 100 um to M4-M7 from its first global route on, until the first
closing attempt (below). This was run on
top-21's database only; the closing run routes a new placement with it.

The restriction taken back (placement of the first closing attempt)
--------------------------------------------------------------------

The first closing attempt (top-22, commit af77258, clean checkout, eight threads) placed the top anew with
the committed grid and the partition rebuilt (its abstract and views equal to host-16's). Its route
stage kept 8,009 nets to M4-M7, and both global routes ended without overflow; but the detailed
route stayed at 1,084 violations from its third round to its eleventh, 1,082 of them M7 shorts:
four pairs of top port nets (``host1_req_data[84]`` and ``[82]``, ``host4_req_data[95]`` and
``[90]``, ``host5_cpl_valid`` and ``scan_in[31]``, ``scan_in[37]`` and ``host6_cpl_data[122]``), each
pair on one M7 track over a south partition from y = 5 to 120 um, where M7 is the only layer. The
attempt was stopped there. Two trials on a copy of that attempt's clock-tree database, seven
threads each:

- the restriction without the port nets (4,522 nets): both global routes without overflow, the
  detailed route again stuck at 908 to 912 M7 shorts, all between port nets (``scan_in[37]`` and
  ``host6_cpl_data[122]`` at x = 627.9 um, beside the VDD strap at 628.3 um, among them); stopped;
- no restriction, the route stage as at 310d75c: both global routes without overflow, the detailed
  route clean (0 router violations), setup +9.9 ps and hold +6.1 ps on extracted wires, in 13
  minutes.

In top-20 the same ``scan_in[37]`` ran on the next track east (x = 628.112 um); what took that
track under the restriction was not found. Since the placement of this attempt routes without
overflow and without a router violation as the stage stood, the restriction is taken back, and
the one-edge overflow of top-21 stays a result of that placement: the edge comes and goes with
small changes of the placement (above), and the stage still stops on any overflow.

Strap columns kept clear of cells (top-24 to top-26)
----------------------------------------------------

The second closing attempt (top-23, 0bcf990) routed with no overflow and no router violation, and
was stopped when a check of its drop read 2.01% on VSS at a rail end in the slot beside the notch
(runs/top_power_grid.rst). With the end columns' stacks kept for that (88d9d22), the third
attempt (top-24) placed slightly differently, and its second global route ended two edges over,
again beside the VDD strap at x = 445 um (x = 445.17 to 446.31 um, y = 129.4 and 134.5 um; capacity
28 and 29, one M2 track over each). The cell density there is 26.4% in a 6 um column of the spine,
no higher than elsewhere (the densest, x = 492 to 498 um, is 29.8%), so the edge follows from the
routing demand of the die's middle cut and the M2 tracks that the stacks take, not from crowding.

Three trials on top-24's clock-tree database, up to the second global route, five threads each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow edges, first / after repair
   * - as top-24
     - 0 / 2
   * - no M2 reserve in the span x = 420 to 500 um
     - 81 / 80
   * - M2 capacity halved around each edge left over, routed again, three rounds
     - 0 / 2, then 18, 57, 118
   * - strap columns kept clear of cells (below)
     - 0 / 0

The first two were dropped. The pdn stage now puts a soft placement blockage over each M7 strap of
the spine and a gcell (0.6 um) on either side, where the crossbar is densest (x = 420 to 500 and
610 to 650 um, 34 strap pieces). Hard blockages stopped the placement, since the fixed tap cells
stand under them. From top-24's scan netlist, with its partition:

.. list-table::
   :header-rows: 1

   * - Run
     - Cleared
     - Overflow, first / after repair
     - Setup at CTS / global route / routed (ps)
     - Hold routed (ps)
     - Router violations
   * - top-24
     - none
     - 0 / 2, stopped
     - +24.2 / -11.8 / not routed
     - not routed
     - not routed
   * - top-25
     - the two spans
     - 0 / 0
     - +41.7 / +6.6 / +25.5
     - +6.3
     - 0
   * - top-26
     - the whole spine (246 pieces)
     - 0 / 0
     - +43.8 / +11.1 / +16.1
     - +6.3
     - 0

top-25's spans are committed (584a09a), since they cover every place where an edge was ever left
over (x = 435 to 480 and 620 to 640 um) and cost less setup than the whole spine. Like every edge
before it, this result is one placement's; the stage still stops on any overflow.

Not checked
-----------

The effect of the thinner stacks on the drop at the top's own cells is measured by sign-off's IR
check on the top's later runs (runs/top_signoff.rst), not by the flow. DRC of the new stacks comes
from the top's sign-off run.
