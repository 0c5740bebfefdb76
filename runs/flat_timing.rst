Flat timing across the hierarchy
================================

``make flat-timing`` reads the final netlists of the top (top-14) and the partition (host-16) flat,
the top on its own parasitics and each of the eight partition instances on the partition's, with
``read_spef -path``, and times ``constraints/rre_top.sdc`` in each mode, at SS for setup and hold
and at FF for hold, one session each (4 minutes in all on 4 threads). Every loaded net has
parasitics; 316 drivers without loads, mostly unused carry outputs, have none.

Port reference
--------------

The first run, on top-12 with host-15, failed on port paths alone: setup by 4.7 ps at
``scan_out[54]`` and hold by 12.7 ps at FF on 162 channel inputs. The constraints count port budgets
from the mean clock arrival at the registers, and read flat that mean took in the partitions'
92,592 registers, which are clocked earlier than the top's 12,040:

::

    mean clk arrival at 12040 top registers: 568.8 ps
    mean clk arrival at 92592 partition registers: 521.5 ps
    mean clk arrival at all of them: 526.9 ps

The top's flow and sign-off see each partition as one macro and count from the top's registers
alone. The top's constraints now take a named reference register, and the script names the top
register nearest the top's mean (``u_cfg.rdata_q[8]``, 7.5 ps from it), so that flat timing judges
the ports against the same reference as the top.

Result
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - func, SS
     - +33.6
     - +30.5
     - 0
   * - func, FF
     - not checked
     - +11.1
     - 0
   * - shift, SS
     - +714.3
     - +30.5
     - 0
   * - shift, FF
     - not checked
     - +11.1
     - 0

.. list-table:: Worst slack by kind of path, functional mode (ps)
   :header-rows: 1

   * - Paths
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - top register into a partition
     - +62.8
     - +183.6
     - +79.6
   * - partition out to a top register
     - +87.7
     - +80.5
     - +29.2
   * - top input port into a partition
     - +33.6
     - +110.8
     - +38.5
   * - partition out to a top output port
     - +94.9
     - +88.6
     - +34.4
   * - inside a partition
     - +66.5
     - +30.5
     - +11.1

Inside a partition the flat figures equal those of the partition timed alone on the same netlist
and parasitics to 0.1 ps (hold at FF +11.1 ps on a scan input path, both ways).

top-17 with host-16
-------------------

The same script on top-17 (partitions' clocks aligned to the top's, hold repair of missing ends
only) with host-16, output build/flat_timing_top17, 4.8 minutes on 4 threads:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - func, SS
     - +53.5
     - +1.5
     - 0
   * - func, FF
     - not checked
     - +0.6
     - 0
   * - shift, SS
     - +701.2
     - +1.5
     - 0
   * - shift, FF
     - not checked
     - +0.6
     - 0

.. list-table:: Worst slack by kind of path among the paths that the script reports (75 at SS, 35 at FF), functional mode (ps)
   :header-rows: 1

   * - Paths
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - top register into a partition
     - +75.4
     - +105.3
     - +55.8
   * - partition out to a top register
     - +77.9
     - +70.9
     - +25.1
   * - top input port into a partition
     - +87.4
     - +55.5
     - +17.7
   * - top input port to a top register
     - not among them
     - +1.5
     - +0.6
   * - partition out to a top output port
     - +53.5
     - +143.2
     - +67.2
   * - inside a partition
     - +66.5
     - +30.5
     - +11.1

Setup gained 19.9 ps against top-14, and the paths between the levels lost hold margin but kept
at least 25 ps at FF. The worst hold is now at the channel completion inputs
(``ch1_cpl_data[114]`` into ``gen_channel[1].u_cpl_tree.in_cpl[114]``, +0.6 ps at FF), which
the top's repair on extracted wires left at its 12 ps margin by the flow's own timing; read against
the named reference register, as sign-off reads ports, these paths keep under a picosecond.

top-20 with host-16
-------------------

top-20 adds the chains ordered by clock gate, the flow's further 10 ps of hold at the clk ports and
the limit on output transitions (output build/flat_timing_top20, 8 minutes on 4 threads beside the
top's sign-off run):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - func, SS
     - +13.3
     - +24.3
     - 0
   * - func, FF
     - not checked
     - +6.7
     - 0
   * - shift, SS
     - +661.6
     - +24.3
     - 0
   * - shift, FF
     - not checked
     - +6.7
     - 0

The worst setup is ``u_host5``'s completion tag out to ``host5_cpl_tag[4]`` on the south edge, 188 um
from the north row, and the next is ``u_host7``'s lane 1 request into channel 1's arbiter (+19.9
ps). The channel inputs now keep +24.3 ps of hold at SS, and the worst hold at FF (+6.7 ps) lies
between request tree registers of two channels. Every loaded net has parasitics.

top-29 with host-19, the closing run
------------------------------------

``make flat-timing`` ran as a step of the closing ``make signoff`` at 5505acd (build/flat_timing of
that clone, 217 s on 4 threads), on the final netlists and parasitics of top-29 and host-19:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - func, SS
     - +18.1
     - +12.7
     - 0
   * - func, FF
     - not checked
     - +6.6
     - 0
   * - shift, SS
     - +707.1
     - +12.7
     - 0
   * - shift, FF
     - not checked
     - +6.6
     - 0

The worst setup in ``func`` is the listed crossing from ``u_reset.u_apb_sync.stage2`` (``apb_clk``)
to ``scan_out[54]``, which the flat timing times against ``clk`` as the constraints give it; the next
are channel completion inputs such as ``ch2_cpl_data[90]`` (+25.8 ps). The worst hold at SS is the
channel completion input ``ch2_cpl_data[95]`` into ``gen_channel[2].u_cpl_tree.in_cpl[95]``
(+12.7 ps), and at FF a scan link from ``gen_channel[1].u_cpl_tree.lane_data[74]`` to
``gen_channel[2].u_req_tree.out_beat[70]`` (+6.6 ps), the same link that the top's sign-off reads at
+0.7 ps on the partition's views. Every loaded net has parasitics; 316 drivers without loads have
none.

top-31 with host-20, top-32 with host-21 and top-33 with host-22, the closing runs
----------------------------------------------------------------------------------

``make flat-timing`` ran as a step of the closing ``make signoff`` at e46909b (build/flat_timing of
that clone, 160 s on 4 threads), on the final netlists and parasitics of top-31 and host-20, and
again in the closing runs at 66a9954 on top-32 and host-21 and at de8d0c5 on top-33 and host-22,
whose netlists and parasitics are the same files, with the same summary (193 s and 176 s):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - func, SS
     - +13.0
     - +23.6
     - 0
   * - func, FF
     - not checked
     - +6.5
     - 0
   * - shift, SS
     - +664.4
     - +23.6
     - 0
   * - shift, FF
     - not checked
     - +6.5
     - 0

The worst setup in ``func`` is the completion broadcast from
``gen_channel[2].u_cpl_tree.lane_data[108]`` to ``u_host0``'s reorder queue
(``u_rob.g_lane[2].u_queue.head_data[108]``), across the die to the partition at its west end. The
worst hold at SS is a scan link inside channel 3's request tree (``column_beat[435]`` to
``column_beat[461]``, +23.6 ps), and at FF one inside channel 1's (``out_beat[155]`` to
``out_beat[153]``, +6.5 ps). The top's sign-off, on the partition's views, reads its worst hold at FF
(+1.6 ps) on another such link in channel 2. The worst setup in ``shift`` is the APB block's
write data into the configuration block, which crosses from ``apb_clk`` to ``clk``. Every loaded net
has parasitics; 316 drivers without loads have none.

Not checked
-----------

Setup at FF. The memories rest on typical-only views with a 10% derate, so paths through them are
estimates. The script was seen to fail on a missing SPEF, on a partition SPEF with 500 nets removed
(4,000 loaded drivers without parasitics) and on the first run's reference.
