Clock tree and hold buffers of the top
======================================

top-14 had 12,711 hold buffers, and its tree was 10 to 14 stages of ``BUFx12`` deep, with the
top's registers clocked 587 ps after the clock port at SS on placement parasitics (569 ps routed).
This record reads where the hold buffers went, names the causes, and gives the tree and the
hold buffers of the runs that followed.

Where the hold buffers went
---------------------------

Each chain of hold buffers in top-14's final netlist was followed to the register pin at its end:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Endpoints
     - Hold buffers
   * - scan input of a completion entry register (``gen_entry[e].stored[b]/SI``)
     - 4,004
     - 4,840
   * - request tree column registers from the partitions (``column_beat/D``)
     - 1,247
     - 4,568
   * - completion tree input registers from the channel ports (``in_cpl/D``)
     - 447
     - 1,083
   * - scan inputs of the other tree registers
     - about 700
     - about 1,000
   * - the rest (ports, logic inputs)
     - about 600
     - about 1,200

The repair logs tell how they came: at global route the hold repair found 93 ends under its
margin and put in 6,805 buffers, and on extracted wires it found 145 and put in 4,161. The repair
pads the ends that already meet the margin narrowly unless told to mend only the ends that miss,
so nearly every link of the scan chains and every short path into the request tree took a buffer.

Causes
------

1. Padding of the ends that met the margin, as above. Hold repair now mends only the ends that
   miss the margin (the tool option in tools/pnr_hooks.tcl).
2. The partitions' registers were clocked before the top's. The tree builder balances a
   partition's clock pin against the longest clock path of its timing view (221 to 266 ps at SS,
   which ends at the memories), while the partition's registers sit at the view's mean insertion
   of 171.9 ps. The partitions' registers were therefore clocked 20 to 45 ps before the top's,
   and every short path from a partition output into the request tree's column registers failed
   hold. After the tree each partition pin now gets one ``BUFx4`` for each 15 ps of difference at
   SS, so that its registers' mean meets the top's (``align_partition_clocks``, 16 buffers in
   top-17). The column registers took no hold buffer in top-17.
3. The completion entries' 32 clock gates hang at different points of the tree, and the tree
   reaches them up to 50 ps apart at FF:

   ::

       12.1  290.8 ^ gen_channel[1].u_cpl_tree.gen_entry[1].u_gate.u_icg/GCLK
       11.4  339.6 ^ gen_channel[1].u_cpl_tree.gen_entry[5].u_gate.u_icg/GCLK
              ...
       -23.2   slack (VIOLATED)   gen_entry[1].stored[61]/QN -> gen_entry[5].stored[61]/SI, FF

   The chains were stitched by location alone, and the eight entries of one bit sit side by
   side, so almost every link went from one gate's registers to another's. The chains now take
   one gate's flops after another within each strip (flow/top/stitch.tcl).

In top-20 the hold buffers fell to 2,038, and 1,526 of them sit on 490 of the completion tree's
input registers behind the channel ports, whose minimum input delay of 0 reaches registers clocked
after the mean arrival that the budget counts from, and which the flow holds to a further 10 ps;
189 more stand behind input port buffers and 121 on the completion entries' own inputs. The scan
links into the entries took 13.

The tree
--------

The insertion delay is set by the partitions at the far ends of the spine. The clock port sits
on the south edge in the channel between the second and third columns, 280 um from the west
partitions' pins and 445 um from ``u_host7``'s, and the top's registers are balanced to the
partitions' registers behind those pins. Trials on the placement of top-16, one tree build each
and timed on placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Top registers' mean arrival (ps)
     - Stages to the registers
     - Ends under the hold margin at FF
   * - ``BUFx12`` throughout, as in the flow
     - 552
     - 6 to 14
     - 1,731
   * - ``BUFx12`` with leaf clusters of up to 64 in 60 um
     - 623
     - 8 to 14
     - 698
   * - ``BUFx16f`` trunk, ``BUFx12f`` leaves
     - 587
     - 8 to 16
     - 1,064
   * - ``BUFx24`` trunk, ``BUFx12f`` leaves, clusters of 64
     - 602
     - 8 to 16
     - 2,717
   * - registers alone, partitions' pins left out
     - 400
     - 8 to 9
     - not comparable
   * - registers alone, with a trunk of ``BUFx24`` every 75 um along the spine for the partitions
     - 398
     - 8 to 9
     - ``u_host7`` clocked 459 ps at its pin, 233 ps late
   * - the same with ``INVx13`` stages every 60 um
     - 400
     - 8 to 9
     - ``u_host7`` 405 ps, ``u_host4`` 200 ps at their pins

Without the partitions the builder clocks the top's registers at about 400 ps in 8 or 9 stages
with 17.5 ps of skew, but no trunk that these trials built reached the far partitions' pins 172
ps before that: along the spine the tree's wires and stages take about 0.5 ps a micron at SS, so
``u_host7``'s pin sits near 400 ps, and its registers near 575 ps. The top's registers are
therefore balanced to the partitions, as before, with the stock ``BUFx12`` tree, which had the
least insertion of the builds that keep the partitions in the tree. The far partitions' distance
from the port sets about 575 to 630 ps of insertion; a clock port at the middle of the partitions'
pins would save about 80 um of that distance, and was not tried, since the pin map is fixed.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers' mean arrival, SS / FF (ps)
     - Partitions' registers against the top's, SS
     - Stages
     - Hold buffers
   * - top-14
     - 587 / 350, routed 569
     - 20 to 45 ps before
     - 10 to 14
     - 12,711
   * - top-17
     - 629 / 381 after the tree, routed 638 / 382
     - within 9 to 39 ps after the alignment at the tree stage
     - 12 to 16
     - 4,249 (2,971 at the tree, 618 at global route, 660 on extracted wires)
   * - top-18, chains by clock gate
     - 582 / not recorded
     - 9 to 19 ps before the alignment, one buffer each
     - 8 to 16
     - 309 at the tree stage; global route ended 2 edges over and stopped
   * - top-20, chains by clock gate, 10 ps of further hold at the ports
     - 607 / 366 after the tree, routed 612 / 365
     - 18 to 35 ps before the alignment; routed, 8 to 47 ps after
     - 8 to 16
     - 2,038 (616 at the tree, 1,422 at global and detailed route)

The top's registers are clocked within 6 ps of one another from the tenth to the ninetieth
percentile in top-14 and top-17 (587.2 to 593.4 ps and 665.9 to 670.3 ps at SS on placement
parasitics).

Hold buffers of the closing layout
----------------------------------

The closing run at de8d0c5 (top-33, byte for byte top-32) has 3,365 hold buffers in the top and
4,196 in each partition (host-22). ``make cell-report`` follows each chain of hold buffers in the
final netlist from its first buffer to the loads at its end, and names what feeds it (on the
closing run's build; it was seen to fail on a copy of the top's netlist in which one hold buffer
drives itself). The top's:

.. list-table::
   :header-rows: 1

   * - Fed by
     - Loads at the end
     - Chains
     - Hold buffers
   * - channel completion ports (``ch*_cpl_*``)
     - the completion trees' input registers (``in_cpl``), directly or through the port's buffer
     - 666
     - 2,442
   * - host request ports (``host*_req_*``)
     - the partitions' request inputs, through the port's buffer
     - 197
     - 443
   * - registers and logic
     - scan inputs of the trees' registers (``column_beat``, ``in_cpl``, ``lane_data`` and
       others) and short paths inside the completion trees
     - 232
     - 449
   * - the ``scan_in`` ports (11 chains) and three other port buffers
     - the partitions' scan inputs and others
     - 14
     - 31

The two port classes, 86% of the top's hold buffers, are set by the port budgets. Flat timing of
the top on the partition's views at FF (the flow's reading, with its further 10 ps at the ports)
shows the worst of each:

- ``ch0_cpl_data[41]`` to ``gen_channel[0].u_cpl_tree.in_cpl[41]``: the input's minimum delay
  counts from the reference register nearest the top's mean arrival, clocked at 311.4 ps on the
  early clock path, and the input register captures at 355.1 ps on the late one. Those 43.7 ps,
  about 30 of them from the 5% early and late derates on some 330 ps of clock path that the two
  do not share, 8 ps of uncertainty and 7.8 ps of hold time need 69.5 ps from the port to the
  register; the port's buffer gives 48.7 ps here and one hold buffer 18.5. Where the port's
  buffer sits near its register it gives 10 to 20 ps, and the chains average 3.7 buffers.
- ``host6_req_data[19]`` to ``u_host6``: the partition's view asks for 65.8 ps of hold at its
  request data pins at FF, counted from its clock pin, which the top clocks at 279.3 ps (late),
  so the data must arrive 51.7 ps after the reference register's 301.4 ps (its clock less the
  flow's 10 ps); the port's buffer gives 49.5 ps.

The hold buffers that remain therefore stand at the ports, where the budget gives 0 of minimum
delay against clock paths that the derates spread by about 10% of the insertion delay, and on the
partitions' request inputs, whose view's hold needs about 55 to 66 ps at FF. A shorter tree would
shrink the first class by that 10% of what it saves.

Trunk on upper metal
--------------------

Three trials, top-34 to top-36, rebuilt the tree and routed the top from top-32's placement, which
the closing run at de8d0c5 (top-33) repeats byte for byte, on the flow of de8d0c5 with one edit of
the tree stage on a scratch copy (not committed): after the tree is built, every clock net that drives only the
tree's own buffers (178 nets, the port's net and the nets behind the 32 clock gates among them)
is held to M6 and M7 by the router's per-net layer range, with or without a non-default rule.
Figures are the flow's own, at SS on the extracted wires of the route stage; top-32's route stage
gives the baseline.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk nets
     - Top registers' mean arrival, tree stage / routed (ps)
     - Partition pins, routed (ps)
     - Setup WNS, routed (ps)
     - Hold buffers, tree / global route / extracted wires
   * - top-32
     - as the router chose
     - 540.2 / 565.5
     - 384.8 to 452.4
     - +13.6
     - 692 / 2,604 / 69
   * - top-34
     - M6 and M7, rule of double width and spacing
     - 502.5 / 593.4
     - 394.5 to 486.8
     - -41.6 (TNS -1,050)
     - 371 / 3,007 / 1,954
   * - top-35
     - M6 and M7, no rule
     - 540.2 / 565.5
     - 384.8 to 452.4
     - +14.5
     - 692 / 2,604 / 69
   * - top-36
     - M6 and M7, rule of 64 nm width on M6 and M7
     - 502.5 / 574.1
     - 392.6 to 454.9
     - -30.9 (one end)
     - 371 / 3,007 / 156

What the runs show:

- The stock tree's trunk already lies on M6 and M7, the top's highest signal layers below the
  M8 and M9 mesh. In top-32 the port's net runs 121 um on M7 up the channel, and the five nets
  from the spine's first buffer to ``u_host7``'s leaf buffer run 58 to 105 um each on M6 with 1 to
  22 um on M7 and under 12 um on M5. Holding them to M6 and M7 (top-35) changed no arrival.
- The tree stage prices trunk nets by their layers and rule, so both rules moved the estimate
  38 ps earlier, but the routed wires kept the layers' own 32 nm width: the rule's width was not
  drawn, and in top-36 the extracted resistance of each trunk net stayed within 10% of top-32's
  (1.16 to 2.10 kOhm against 1.28 to 2.02 for the five nets above). The double spacing of top-34 pushed
  parts of the trunk down into the crowded spine's M4 (34 um of the first spine net against
  1.3), so the routed tree came out 28 ps later than top-32's, and the repair on extracted wires
  put in 1,954 hold buffers against 69.
- The far partition's branch in top-32: 82.9 ps from the clock port to the output of the
  spine's first buffer (the channel keeps no rows, so the 121 um from the port has no buffer),
  then 53, 58, 75, 54 and 65 ps for five ``BUFx12`` stages over 77 to 128 um of M6 and M7 wire
  of 1.3 to 2.0 kOhm and 15 to 31 fF each, so ``u_host7``'s leaf buffer drives at 388 ps. At the
  best of these rates, about 0.55 ps a micron, no trunk at the layers' own width reaches
  ``u_host7``'s pin, 446 um east of the spine's first buffer, before about 330 ps (82.9 ps and
  446 um at 0.55 ps a micron), which puts its registers near 500 ps behind the partition's own
  172 ps. The floorplan therefore bounds the gain of an own trunk to about 65 ps of the 565 ps
  insertion, while each rule tried cost setup and hold buffers.

The stock tree therefore stays, with the trunk as the router lays it.

Not checked
-----------

The alignment is made on placement parasitics, and after routing the partition pins of top-17
came out 20 to 40 ps later against the top's registers than at the tree stage. Sign-off's slack
and flat timing judge the result. A trunk of wires wider than the layers' own, which the router
did not draw from a non-default rule in top-34 and top-36, and a separate trunk to the partitions'
pins ahead of a later register tree were not built.
