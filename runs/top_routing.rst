Routing of the top
==================

The top is routed on M2 to M7 from the clock tree database. The global route is followed by a
repair of setup and hold on its wires, a second global route of the whole die, the detailed route,
a hold repair on extracted wires with an incremental route, fillers, and a last detailed route.
The GDS takes the routed partition's own GDS for the eight ``rre_host`` instances.

Cause
-----

The global route of the first tree database (adjustment 0.25 on every layer, as in the stage
before the tree) ended with 272 tracks of overflow, on M6, M2 and M4 at the spine's middle and on
M7 where the host wires cross the south row's pin edge:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             2810450        835966           29.74%             2 /  0 / 84
    M4             2705088       1007043           37.23%             1 /  0 / 68
    M6             2332149        734681           31.50%             1 /  0 / 91
    M7             6246114        956377           15.31%             0 /  1 / 15
    Total         20419335       4553122           22.30%             4 /  2 / 274

With the reserve lowered to 0.15 on M2 and M3, 0.10 on M4 and M5 and none on M6 and M7, and 100
rounds against overflow, 22 tracks were left, 20 of them on edges with no track to spare. These lay
at the south row's pin edge (y = 118 um), in the columns where an M7 strap of the spine began
right at the edge, beside the partitions' own straps. A trial route of that database with the
overflow let through reached the detailed router's end with 84 violations, all on the APB pins of
M4, which were drawn 0.032 um wide where the layer's width table allows only 0.024 um:

::

    violation type: Width Table
            srcs: net:apb_paddr[9]
            bbox = (690.1330, 201.6960) - (690.1790, 201.7200) on Layer M4

Fix
---

The spine's straps now stop 1.6 um short of the partitions (the partition grid's halo), which
still reaches the spine's first rail, and every pin is as wide as its layer's wires. The edge
overflow went, and about 50 single-track overflows remain in the spine's middle (x = 435 to
480 um, rows 120 to 170 um), each beside edges with room, where the crossbar buses cross the via
stacks of the M7 straps every 10.8 um. Lower reserves (0.10 on M2 and M3, 0.05 on M4 and M5, which
the stage keeps) and 300 rounds changed nothing.
The stage therefore accepts up to 100 overflowing edges with a free track beside them and stops
on more, or on any edge without a track. The detailed router finished them with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow (tracks)
     - Router violations
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - top-9a, reserve 0.25
     - 274
     - not routed
     - not timed
     - not timed
   * - top-9b, reserve 0.15 to 0, 100 rounds
     - 22 (20 without a track)
     - 84 (APB pins)
     - -35.2 / -137.7
     - +1.5
   * - top-9, spine straps kept off the pin edge, pins at layer width
     - 67 (none without a track)
     - 0
     - -92.3 / -430.4
     - -7.5 (FF)
   * - top-10, hold repaired again on extracted wires
     - 67 (none without a track)
     - 0
     - -92.3 / -430.4
     - +13.7 (FF), +19.5 (SS)
   * - top-11, 12 ps of hold and slew repair on extracted wires
     - 67 (none without a track)
     - 0
     - -92.3 / -430.4
     - +17.9 (FF), +34.5 (SS)

In top-9 the hold repair had run on the global routes only, and the extracted wires left the
channel completion inputs short of hold at FF:

::

    Startpoint: ch2_cpl_data[83] (input port clocked by clk)
    Endpoint: gen_channel[2].u_cpl_tree.in_cpl[83]$_DFF_P_
             -5.2   slack (VIOLATED)

A hold repair on the extracted wires of the first detailed route, with an incremental route of
the changed nets, gave top-10. Extraction inside the session did not reach the timer until the
parasitics were written and read back, so the stage does that.

Setup
-----

Every setup miss of top-10 lies on a host port path of a partition. The completion ready inputs
miss by 18 to 92 ps, worst in the north row, and two completion data outputs of ``u_host5`` by up
to 29 ps:

::

    Startpoint: host5_cpl_ready (input port clocked by clk)
                          695.5  695.5   clock network delay (propagated)
                          400.0 1095.5 ^ input external delay
                    20.6    2.1 1230.4 ^ u_host5/host_cpl_ready (rre_host)
                          375.1 1375.1   clock network delay (propagated)
                         -207.0 1138.0   library setup time
                                 -92.3   slack (VIOLATED)

The input delay counts from the mean arrival at the top's registers, 640 ps at SS behind a tree of
up to 13 stages, with the late derate. The partition's view asks for 206 to 215 ps of setup at
``host_cpl_ready`` and gives 532 ps from its clock pin to ``host_cpl_data``, against the 600 ps
that a host port leaves for the top's wire and the partition together. The top's own paths and the
channel ports meet timing.

Sign-off
--------

``signoff run signoff/rre_top.toml --only slack,electrical`` on top-10 (18 minutes, four jobs)
read the setup miss within 9 ps of the flow, and found a hold miss under 1 ps and two slews just
over the limit, which the flow had not seen:

::

    fail setup/func/SS: -0.08391 ns (at least 0), host5_cpl_ready to u_host5/host_cpl_ready; 7 of 30552 endpoints miss, by 0.2605 ns in all
    fail hold/func/FF: -0.000855 ns (at least 0), ch2_cpl_data[37] to gen_channel[2].u_cpl_tree.in_cpl[37]$_DFF_P_/D; 1 of 30547 endpoints miss, by 0.000855 ns in all
    fail slew/func/SS: 2 pins over; worst rebuffer3922/A 0.3255 ns (at most 0.32), rebuffer3954/A 0.3234 ns (at most 0.32)

Sign-off times the input ports against the clock pin of one register at the mean arrival, and its
hold at that port was 7 ps worse than the flow's, which had kept 6 ps. The repair on extracted
wires now keeps 12 ps of hold and mends slew and capacitance first (top-11, with 164,284 um2 of
cells). Sign-off has not read top-11.

Not checked
-----------

The wires are extracted with the kit's rules file, and the partitions are timed on their SS and FF
views, whose memories rest on typical-only models, so the figures are estimates. The repair at the global route inserted 6,262 hold buffers for 95
endpoints, which was not examined. The routed top was not checked for DRC beyond the router's own
checker, nor for LVS.
