Clock tree of rre_host
======================

The tree of host-13 is built of BUFx12 LVT buffers, with clock wires estimated on M5 (19 ohm/um)
in place of the kit's 51 ohm/um, and a skew limit of 30 ps. The memories' clock pins are taken
off the clock before the tree is built, and each memory then gets a buffer of its own beside the
nearest leaf buffer, fed from that leaf's input net. Without this, the tree builder gives the
memories a tree of their own that clocks them early.

::

    [INFO CTS-0018]     Created 440 clock buffers.
    [INFO CTS-0901]  Latency 204.9 - 222.2 ps, skew 17.2 ps, largest slew at a register 46.3 ps, wire 23737 um
    cts: 13 memories hung on the register tree, 86 leaf buffers

Insertion delay
---------------

Arrival at the clock pins on the routed, extracted layout, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, mean (ps)
     - Registers, range (ps)
     - Memories, range (ps)
     - Timing view, mean (ps)
   * - SS
     - 199.0
     - 191.0 to 216.9
     - 201.6 to 223.8
     - 179.3
   * - TT
     - not measured
     - not measured
     - not measured
     - 133.7
   * - FF
     - 115.8
     - 108.7 to 129.9
     - 117.4 to 132.8
     - 107.9

The first three columns include the constraints' BUFx4 driving the clock port. The timing views
are written without a driving cell, so their mean is the delay from a sharp edge at the pin, and
it is the figure that the top's tree balances to. The memories arrive about 18 ps after the
registers' mean at SS, which eases the write paths into them and costs the read paths little.

Hold
----

Before hold repair the worst hold slack was -19.8 ps, at registers fed from ports through the
port buffers alone:

::

    reset_n$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  145.4  125.5  -19.8 (VIOLATED)
    u_rob.g_lane[2].u_queue.g_slot[3].stored_word[106]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  146.1  133.5  -12.6 (VIOLATED)

Of 617 failing endpoints, 537 were the lane completion queues' slot and express registers, which
take the lane data ports without logic, and 23 were memory pins. The ports have a minimum
input delay of 0 against the registers' mean arrival, and the queue registers stand behind clock
gates, 10 to 20 ps after the mean. Before the ports had buffers (host-10) the worst was -52.2 ps
on 4,452 endpoints. Hold is repaired to 6 ps beyond the constraints' 8 ps at every stage, because
the same paths time a few picoseconds worse in flat timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers added
     - Setup WNS after (ps)
     - Hold WNS after (ps)
   * - clock tree
     - 1,756
     - +27.5
     - +5.6
   * - global route
     - 1,177
     - +21.3
     - +6.4
   * - detailed route
     - 1,089
     - +40.0
     - +7.9

Each new estimate of the wires moves many port paths back under the margin, so every stage adds
over a thousand. The 4,022 hold buffers, mostly HB1xp67 at 0.058 um2, take about 2.4% of the cell
and memory area.

Not checked
-----------

The skew at the port registers has not been read against the sign-off limit, and flat timing with
the top has not been run. The typical corner's arrivals on the layout were not measured.
