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

Not checked
-----------

The alignment is made on placement parasitics, and after routing the partition pins of top-17
came out 20 to 40 ps later against the top's registers than at the tree stage. Sign-off's slack
and flat timing judge the result. An own trunk on upper metal with a non-default rule, which might
reach the far partitions sooner than the trials above, was not built.
