First placement of the top
==========================

The top was placed on the partition's abstract and SS timing view (168.804 x 113.4 um), which
give an outline of 920.97 x 306.99 um, a notch of 230.26 x 122.58 um, channels of 11.48 um and a
spine of 69.9 um. The eight partitions are fixed, and the top's 66,000 cells (port buffers and
repair included) are placed in the spine and in the slot west of the notch. Slack is setup at SS
with the constraints' derates and uncertainty, on ideal clocks, so the partitions' clock latency
in their timing view is not yet balanced by a tree of the top.

Cause
-----

Two faults came up in the first runs on the abstract.

The timing-driven placement took the buffer off 42 data ports (``apb_pwdata``, ``ch<c>_cpl_data``,
``host<h>_cpl_ready`` among them), which sign-off needs at every port that switches. Holding the
port buffers through every step then kept them at their first size, and the output buffers that
drive the 120 um to the south edge failed:

::

    Startpoint: u_host3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: host3_cpl_tag[2] (output port clocked by clk)
         1    2.3   23.8  502.0  285.0 ^ u_host3/host_cpl_tag[2] (rre_host)
         1   59.9  130.5   62.4  347.4 ^ output3084/Y (BUFx3_ASAP7_75t_SL)
                   803.8  261.9  609.3 ^ host3_cpl_tag[2] (out)
                                 -39.3   slack (VIOLATED)

The repair of design rules on the global routes treated the nets that run over the partitions as
needing sharper edges, for a coupling allowance that no limit of the specification asks for. It
added 64,839 buffers, and the routed setup slack fell to -349.2 ps.

Fix
---

The port buffers are held through the global placement only and freed for the repairs, which
size them and leave them in place. After the global route only the setup repair runs, followed by
an incremental route of the nets that it changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - Routed WNS / TNS (ps)
     - Hold WNS (ps)
     - Data ports without a buffer
     - Overflow (tracks)
   * - top-4a, rule and setup repair on global routes
     - -15.7 / -55.2
     - -349.2 / -323,127
     - +33.4
     - 42
     - 1,601
   * - top-4, setup repair alone on global routes
     - -15.7 / -55.2
     - +18.7 / 0
     - +17.2
     - 42
     - 1,601
   * - top-5a, port buffers held in every step
     - -39.3 / -674.7
     - +16.4 / 0
     - +5.0
     - 0
     - 1,420
   * - top-5, port buffers held through placement
     - +22.2 / 0
     - +20.3 / 0
     - +25.4
     - 0
     - 2,306

In top-5 the ports without a buffer are the two clocks, which the clock tree will drive, and the
top's own scan inputs ``scan_in[55:48]``, which nothing reads until the top's chains are stitched.
The global route of top-5 leaves no gcell above 100% of what detailed routing can fill; its
overflow against the adjusted capacity lies on M6 (1,041 tracks), M4 (715) and M2 (471), at the
partitions' pin edges. The spine's worst cut (x = 480.1 um) has 2,890 wires on M2, M4 and M6
against 4,362 tracks (66.3%). The early sign-off run on the placed DEF passes its sdc,
constrained, exceptions and tap checks in both modes.

Not checked
-----------

No clock tree is built, so hold and the paths between top and partition registers are not yet
timed with real latencies; the partitions' timing view carries their own clock latency (174 to
217 ps at their clock pins in these reports), which the top's tree must match. Hold was not timed at FF. Nothing was routed in detail. The top's
own scan chains are not stitched. The partition's timing view comes from its routed database of
the same day, and the memories in it rest on their typical-only views.
