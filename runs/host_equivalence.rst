Equivalence of the placed partition
===================================

``make equiv-host`` proves the netlist written from the placed partition (``place.odb``, scan flops swapped and chains stitched, setup repair done) equal to the RTL. The reference leaves out ``scan_out``, the netlist's copy turns those outputs into internal wires, and ``scan_en`` is held at 0, so the comparison is in functional mode. Registers are compared free, not one to one, and an x of the RTL (the select that no case item covers) may take any value.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - synthesized ``rre_host``
     - equivalent, 13 macros compared at their pins
     - 21 s
   * - placed ``rre_host``, 2,748 physical cells dropped
     - equivalent
     - 21 s
   * - placed ``rre_host`` with one AND2 turned into an OR2 (a copy made for this test)
     - not equivalent, exit 1
     - 152 s

The check was run on the RTL and placement of run host-6. Scan mode itself is not compared here, and the routed netlist was not compared in this check; the sign-off runs from host-16 on prove it equal to the RTL (runs/host_signoff.rst).
