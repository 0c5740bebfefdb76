Top power grid
==============

The top's grid is M1 and M2 rails in its own rows, M7 straps over the whole die, and M8 and M9
meshes fed from a modelled bump array. The partitions' M6 supply pins take vias from the M7 straps
that cross them. The first runs used a temporary abstract of the partition while its own was not
yet written, and every drop here rests on an estimated partition power, so all figures are
estimates.

Cause
-----

The first grid had M5 straps in the spine between the rails and M7, as the partition has. The
grid generator stopped on the channels between partition columns, where the partitions block M5
and the straps cannot reach the rails:

::

    [WARNING PDN-0178] Remaining channel (464.5300, 5.1210) - (615.8500, 264.0690) on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The same stop came with the kit's M5 pitch of 2.16 um. M6 straps in the spine would also take
horizontal tracks from the crossbar buses that cross it.

Fix
---

The top has no M5 or M6 straps. The rails reach the M7 straps through via stacks (V2 to V6, cut
pitch 0.078 um on V6), which leaves M2, M4 and M6 in the spine to signals. The grid then closed
with every shape of VDD and VSS connected.

Static drop
-----------

The drop was then estimated with OpenROAD's bump model at TT (0.7 V), with 55 mW for each
partition (the specification's 21 mW of memories and an estimate of its logic) and the top's own
cells unplaced, on the 807 x 269 um outline of the architecture's partition estimate. The solver
reports one node for each partition, at its centre, and the drop there includes the spread of its
current into the top's straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Bumps
     - Worst drop in the spine
     - Worst drop at a partition
   * - M7 21.6 um pitch, M8 and M9 1.6 um at 10.8 um
     - 40 um, 20 um pads
     - 8.8 mV (1.26%)
     - 40.9 mV (5.85%)
   * - M7 at 10.8 um
     - 40 um, 20 um pads
     - 9.7 mV (1.38%)
     - 29.2 mV (4.17%)
   * - M7 at 10.8 um, M8 and M9 1.8 um at 7.2 um
     - 30 um, 15 um pads
     - 3.9 mV (0.55%)
     - 18.4 mV (2.63%)

The last grid was kept. The bump pitch of 30 um and the straps under each pad are written as the
sign-off feed points by the pdn stage (``make power-sources-top``). On the partition's own abstract
(outline 920.97 x 306.99 um, M7 straps at 21.6 um in the spine and 10.8 um over the partitions, see
the record of the spine straps) the same grid gives:

.. list-table::
   :header-rows: 1

   * - Solver and stage
     - VDD, top's cells
     - VSS, top's cells
     - VDD, partitions
     - VSS, partitions
   * - OpenROAD, grid alone
     - no cells placed
     - not run
     - 2.89 mV (0.41%)
     - not run
   * - place and route tool (``make ir-top``), placed top
     - 2.30 mV (0.33%)
     - 2.88 mV (0.41%)
     - 2.07 mV (0.30%)
     - 1.48 mV (0.21%)

The top's cells draw their power at the timer's default activity in the second row.

Rail ends in the slot (top-23)
------------------------------

The second closing attempt (top-23, 0bcf990) was checked with ``signoff run --only power,ir`` on
its routed top (four jobs, 40 minutes) before its whole run. That check found no sign-off report
of the rebuilt partition, so it counted the partitions at what their Liberty views state (27.2 mW
for the whole block against 825 mW with the partitions' own figure) and measures the top's own
cells and grid alone. VDD passed at 1.37% (9.6 mV, x = 264 um at the spine's south edge); VSS
failed at 2.007% (14.0 mV) at ``clkbuf_leaf_55_clk`` (551.3, 209.8), the west end of a row of the
slot beside the notch. The drop falls eastward along that row: the slot's rows start at
x = 550.75 um, the first VSS strap column is at 559.4 um and keeps the stacks of every other rail
only, so that rail's first stack is at 570.2 um, 19.5 um from its end, and a clock buffer sits at
the end. Every rail now keeps its stacks in the first and last column of its row (88d9d22), which
brings each rail end within one strap pitch (10.8 um) of a stack. The drop with the partitions'
own power is measured by the closing run.

Where the partitions' drop lay (top-29, top-30)
-----------------------------------------------

The first closing run's top (top-29) missed VSS at the partitions by 0.018% (2.018%, 14.1 mV at
``u_host0``), after three attempts on the top's mesh (see the closing run's record). Its current
file (``build/signoff/top/ir/VSS.current.csv``, every resistor of the solved network with its
current) was read over each partition's outline, and it shows where the current enters:

- The voltage file gives one value for each partition, at its centre, and the network has M6 nodes
  only at three places along each of the partition's 21 VSS pins: at x = 0.016 um, 84.969 um and
  169.922 um from its west edge. These are the middles of the three shapes of each pin in the
  partition's abstract (a 0.032 um stub at each edge and the pin's full length). The partition's
  142.9 mA enter at those 63 nodes and leave through the 336 M6-to-M7 vias of the top's straps.
- The VSS straps stand every 10.8 um from 2.0 um, so the nearest vias lay 2.0, 3.4 and 5.9 um
  from the three nodes, along the 0.288 um M6 pin (0.38 ohm a square at sign-off, 2.6 ohm over the
  first 2.0 um). The pin at y = 54.24 um carried 3.72 mA over those 2.0 um, 9.7 mV of the 14.1 mV;
  the top's via at its end stood at about 4.4 mV. The stretches between vias carried next to
  nothing.
- VDD's straps stand 5.4 um further east, 7.4, 2.0 and 0.5 um from the same nodes, and VDD read
  1.59%. The excess at the die's west end (1.77 to 2.02% over the eight) lies in the remaining
  4 to 5 mV of the top's mesh, which the three attempts had worked on.

The fix puts one more VSS strap over each partition at each of the three places: at 0.3 um (over
the west stub), 84.969 um and 168.4 um (1.0 um west of the VDD strap at 169.4 um) from its west
edge, with the same vias down to the pins and up to the M8 mesh (``host_vss_extra`` in
flow/top/settings.tcl). The M9 mesh and the feed points did not change. The top was rebuilt from
its floorplan with it on the partition of host-19 (top-30, 11 minutes, THREADS = 8), and
``signoff run -j 8 signoff/rre_top.toml --only power,ir`` (37 minutes) gave:

.. list-table::
   :header-rows: 1

   * - VSS drop
     - top-29 (first closing run)
     - top-30 (three VSS straps added)
   * - ``u_host0``
     - 2.018%
     - 0.949%
   * - ``u_host1``
     - 1.933%
     - 0.897%
   * - ``u_host2`` to ``u_host7``
     - 1.774 to 1.858%
     - 0.703 to 0.805%
   * - worst on VSS
     - 2.018% at ``u_host0``
     - 1.191% (8.3 mV) at ``clkbuf_leaf_104_clk`` (258.3, 154.7), a top cell
   * - worst on VDD
     - 1.591% at ``u_host7``
     - 1.591% (11.1 mV) at ``u_host7``
   * - power
     - 824.4 mW
     - 825.4 mW

The check passed on VSS and the command asked for the pending row to go, which was removed. Its
global route had no overflow and its detailed route no marker. VDD was left as it was: it passes,
and a VDD strap over the partition's centre would stand among the densest of its pins' M7 access
columns. The closing run (top-31, e46909b, runs/closing_signoff.rst) measured the same on the
committed flow: VSS 1.191% at ``clkbuf_leaf_104_clk``, VDD 1.591% at ``u_host7``, and the same
per-partition figures.

Not checked
-----------

The partitions' power is an estimate until the partition has a power figure of its own, and no
run used the testbench's activity. On the temporary abstract the two solvers disagreed by ten
times at the partition node (11.5 mV against 1.2 mV on the same grid); on the partition's own
abstract they agree within 1 mV, but the figure that sign-off's ir check reads is not known until
it runs on a routed top. The vias have not been through the DRC deck.
