Scan chains of the top
======================

The top's 12,120 flops become scan flops after the floorplan and are stitched after a first global
placement into eight chains on ``scan_in[55:48]`` and ``scan_out[55:48]``. The flops on ``clk``
are cut into eight strips of 1,505 by position, west to east, and each strip is walked in bands of
eight rows. The 80 flops on ``apb_clk`` go last in the chain whose strip holds their middle
(chain 54, 1,585 flops), so only that chain changes clock, once. No chain ends on a synchronizer's
first stage. ``scan_en`` reaches the 12,120 flops, the clock gates and the partitions through a
buffer tree of 15 levels with at most 34 loads a net.

Cause
-----

In the first runs the strip cut split the APB flops across two chains, and the chain that held
the APB reset synchronizer's first stage alone ended with it, so its last two flops were swapped
and the chain changed clock twice. Once the APB flops were kept together, the placed setup slack
fell to -60.4 ps, beyond the -50 ps allowed for the scan stage. The worst paths were the
completion ready inputs of the north row:

::

    Startpoint: host1_cpl_ready (input port clocked by clk)
    Endpoint: u_host1 (rising edge-triggered flip-flop clocked by clk)
         1   22.3   70.4   25.4  425.4 v host1_cpl_ready (in)
         1   14.4   27.8   83.4  508.8 v rebuffer4550/Y (BUFx6f_ASAP7_75t_SL)
         1   17.0   24.6   49.2  557.9 v load_slew28631/Y (BUFx6f_ASAP7_75t_SL)
                 7.8    0.2  642.2 v u_host1/host_cpl_ready (rre_host)
                     -212.2  581.9   library setup time
                             -60.4   slack (VIOLATED)

The port lay at x = 135.2 um, in the middle of host 1's share of column 0, while the partition pin
lies at x = 28.9 um, so the net ran 106 um sideways besides the 188 um across the south row and
the spine, where no buffer can stand over the partition. The partition's timing view asks for
212 ps of setup at that pin.

Fix
---

The completion ready port of each north partition takes the end of its host's share nearest the
partition pin, and the placement ends with a setup repair round that may buffer. The slack of
that round alone, on the -60.4 ps placement, was -49.0 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - Hold WNS (ps)
     - Longest chain
     - Chains that change clock
   * - top-5, before scan
     - +22.2 / 0
     - +24.2
     - no chains
     - none
   * - top-6a, APB flops split by the strip cut
     - -46.1 / -164.9
     - +59.0
     - 1,515
     - 2 (one twice)
   * - top-6b, APB flops in one chain
     - -60.4 / -654.0
     - +58.9
     - 1,585
     - 1
   * - top-6, ready port moved, last repair round buffers
     - -17.3 / -57.3
     - +58.9
     - 1,585
     - 1
   * - top-7, top-6 with the top's tool settings
     - -3.3 / -9.5
     - +58.9
     - 1,585
     - 1

In top-7 the repairs no longer cure nets against switching neighbours, and keep a buffer at every
port, the eight scan outputs included, which the tie cells had driven before (``tools/README.rst``).

Not checked
-----------

The slack is on ideal clocks at SS. The flow of this run timed the functional mode only, where
``scan_en`` is held at 0, so the shift paths between chained flops got no hold repair. The tree
stage repairs hold in the shift mode from top-8 on (runs/top_clock_tree.rst), and the closing
runs shift a pattern through every chain of the top (runs/closing_signoff.rst).
