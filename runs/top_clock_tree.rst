Clock tree of the top
=====================

The top's tree drives 12,040 registers on ``clk``, behind 32 clock gates, and the clock pins of the
eight partitions. The partitions' SS timing view gives the insertion delay of their own tree (its
shortest and longest clock tree path, 176 to 224 ps at the pin's slew), and the tree builder
balances each partition pin against it. The tree has 512 leaf buffers of ``BUFx12`` and is 5 to
13 stages deep. ``apb_clk`` gets a tree of its own for its 80 registers. Hold is repaired at SS and
FF with 6 ps beyond the constraints' 8 ps, once in the functional mode and once in the shift mode,
where the scan links are timed.

Result
------

At SS the top's registers are clocked on average 523.8 ps after the clock port, and the partition
pins 320.9 to 337.1 ps after it, so the partitions' registers, a further 176 to 224 ps on, are
clocked with the top's. Setup was repaired against the built tree. It misses on the completion
ready inputs of every partition and on one request data bit:

::

    u_host3/host_cpl_ready (rre_host)    1051.0 1130.0  -79.0 (VIOLATED)
    u_host5/host_cpl_ready (rre_host)    1054.9 1128.6  -73.7 (VIOLATED)
    u_host1/host_cpl_ready (rre_host)    1055.0 1128.1  -73.1 (VIOLATED)
    u_host6/host_cpl_ready (rre_host)    1045.7 1089.1  -43.4 (VIOLATED)
    u_host0/host_cpl_ready (rre_host)    1059.6 1079.8  -20.2 (VIOLATED)
    u_host2/host_req_data[75] (rre_host) 1082.1 1088.9   -6.8 (VIOLATED)

Cause
-----

The input delay of 400 ps counts from the mean arrival at the top's registers, 556 ps with the late
derate, and the partition pin captures at 293 ps with the early derate. The partition's timing view
asks for 212 ps of setup at ``host_cpl_ready`` against its pin, so the top keeps 124 ps (south row)
to 172 ps (north row) for the wire from the south edge to the partition pin, which runs 118 um over
the south row or 188 um over the south row and the spine, where no buffer can stand. The paths out
of the partitions to the host outputs have 4.8 ps in hand, so a later clock at the partition pins
would move the miss to them.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ps)
     - Hold WNS at SS / FF (ps)
     - Hold buffers
     - Area (um2)
   * - top-7 placed, ideal clocks
     - -3.3 / -9.5
     - +58.9 / not timed
     - 0
     - 162,521
   * - top-8, tree built, before repair
     - -85.8 / -2,635.0
     - -39.0 (worst corner)
     - 0
     - not recorded
   * - top-8, after repair
     - -79.4 / -354.9
     - +27.9 / +7.3
     - 879
     - 163,074

Not checked
-----------

The miss lies in the partition's input budget for ``host_cpl_ready``, which the partition's owner
holds. The slack is on placement parasitics. The shift mode's hold repair found nothing below the
margin after the functional one (worst +7.3 ps).
