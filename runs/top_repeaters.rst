Setup repair buffers of the top
===============================

top-14 had 27,041 setup repair buffers (``rebuffer*``) among its 74,928 cells, mostly on the
spine's wires. This record derives the repeater count that the top's routed wire lengths need on
the layers that carry them and compares it with what the flow inserts.

Derivation
----------

A repeater stage of ``INVx4_ASAP7_75t_R`` at SS drives with about 1.41 kOhm, loads its driver with
2.17 fF and adds about 9.6 ps of its own (the kit's Liberty, 20 ps input slew). With the kit's
layer figures, the spacing that gives the least delay per length of an Elmore model of a stage
and its wire is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
     - Repeater spacing (um)
     - Delay (ps/mm)
   * - M2
     - 46.2
     - 0.185
     - 60
     - 638
   * - M3
     - 36.3
     - 0.154
     - 75
     - 519
   * - M4
     - 20.3
     - 0.189
     - 90
     - 475
   * - M5
     - 19.3
     - 0.172
     - 95
     - 439
   * - M6
     - 11.9
     - 0.176
     - 120
     - 382
   * - M7
     - 12.5
     - 0.147
     - 130
     - 342

Each net of the synthesized netlist was rebuilt from the routed top-17 by joining the nets on
either side of each repair repeater, and its routed length on each layer was divided by that
layer's spacing. Of 48,575 such nets, 4,776 are long enough to need a repeater; their median
length is 174 um and a tenth are over 463 um. On the layers that carry them they need 8,223
repeaters; with all of their length on M6 and M7 at 125 um they would need 6,747.

.. list-table::
   :header-rows: 1

   * - Run
     - Signal wire estimate before routing
     - Setup repair buffers in the final netlist
   * - top-14
     - the kit's 32 ohm/um and 0.173 fF/um
     - 27,041
   * - top-17
     - average of M4 and M5, 20 ohm/um and 0.18 fF/um
     - 18,999
   * - top-20
     - M4, 20 ohm/um and 0.189 fF/um, with 10 ps of further port hold and a 320 ps limit at the outputs
     - 23,570
   * - derived, routed layers of top-17
     -
     - 8,223
   * - derived, all long nets on M6 and M7
     -
     - 6,747

Cause and fix
-------------

The routed top's wires average about 23 ohm/um (top-14: 22% of the length on M4, 20% on M7, 16%
on M6), well under the kit's estimate of 32 ohm/um, which is fitted to blocks of short wires.
Before routing the placement's repair therefore buffered for wires slower than the router later
laid. With the average of M4 and M5 from the placement on, the count fell by 8,042 (top-17). top-20
estimates on M4 alone, whose capacitance is 10% higher, and also limits the outputs' transitions and
keeps further hold at the ports; its count rose again by 4,571, of which the share of each change
was not separated.

The router already chooses layers by resistance, and moving every long net to M6 and M7 would
lower the derived count by 1,476 only, while M6 already carries 453 mm of the top's 2,536 mm and
is the only horizontal layer above M4. No layer assignment was forced.

Not checked
-----------

The flow still inserts about 2.3 times the derived count. The derivation counts delay-optimal
stages on the nets' own length, and does not count the buffers that the repair adds to split
fanout, to isolate side loads from critical paths or to meet a path's slack with larger cells;
these were not separated from the rest in this record.
