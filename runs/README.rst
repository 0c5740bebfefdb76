Runs
====

Each row is one run of the partition flow on the RTL of that time, up to the stage that it
reached. Slack is setup at SS with the constraints' derates and uncertainty, on placement
parasitics and ideal clocks for placed runs and on extracted wires and the built tree for routed
ones. Hold is the worst of SS and FF, and is not repaired before the clock tree. Paths into and
out of the memories rest on their typical-only views with a 10% derate, so those figures are
estimates. Overflow is the global placer's final overflow for placed runs and the global
router's, in tracks, for routed ones. DRC is the count of violations that the router left, and
area is the cell and memory area of ``report_design_area``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - host-1, first placement
     - placement
     - -186.1
     - -35,508
     - -7.5
     - 0.099
     - not routed
     - not recorded
     - `host_placed_repair <host_placed_repair.rst>`__
   * - host-2, pin groups over the units they serve
     - placement
     - -172.4
     - -71,524
     - -9.4
     - not recorded
     - not routed
     - not recorded
     - `host_placed_repair <host_placed_repair.rst>`__
   * - host-3, setup repair before the tree
     - placement
     - +21.7
     - 0
     - -7.5
     - not recorded
     - not routed
     - not recorded
     - `host_placed_repair <host_placed_repair.rst>`__
   * - host-4, rows kept off the pin edge, memory rails joined
     - placement
     - +22.4
     - 0
     - -7.1
     - not recorded
     - not routed
     - not recorded
     - `host_supply_edges <host_supply_edges.rst>`__
   * - host-5, clean rebuild from the platform set-up on
     - placement
     - +62.7
     - 0
     - -6.2
     - 0.099
     - not routed
     - 10,276
     - none
   * - host-6, the same flow on the next RTL edit (picture)
     - placement
     - +56.9
     - 0
     - -6.5
     - 0.100
     - not routed
     - 10,327
     - none
   * - host-7, height of 420 rows for the top
     - placement
     - +60.0
     - 0
     - -6.4
     - not recorded
     - not routed
     - not recorded
     - `host_outline <host_outline.rst>`__
   * - host-8, first route
     - detailed route, stopped
     - +5.9
     - 0
     - +6.2
     - 0
     - no access to 1,248 memory pins
     - not recorded
     - `host_routing <host_routing.rst>`__
   * - host-9, memories on the M4 track pitch, 48 reorder entries
     - detailed route
     - +54.3
     - 0
     - +3.6
     - 0
     - 18
     - not recorded
     - `host_routing <host_routing.rst>`__
   * - host-10, memory blockages apart, repair on extracted routes
     - GDS
     - +16.9
     - 0
     - +9.1
     - 0
     - 0
     - 10,511
     - `host_routing <host_routing.rst>`__
   * - host-11, buffers on the ports, no reserve on M6, RTL of 32,305 cells
     - GDS
     - +19.7
     - 0
     - +7.8
     - 0
     - 0
     - 10,643
     - `host_routing <host_routing.rst>`__
   * - host-12, soft blockages above the memory columns, RTL of 32,501 cells
     - GDS
     - +26.0
     - 0
     - +7.5
     - 0
     - 0
     - 10,669
     - `host_routing <host_routing.rst>`__
   * - host-13, slew of the scan_en tree repaired, RTL of 32,371 cells
     - GDS
     - +40.0
     - 0
     - +7.9
     - 0
     - 0
     - 10,639
     - `host_routing <host_routing.rst>`__, `host_clock_tree <host_clock_tree.rst>`__
   * - host-14, clean rebuild of the final RTL (32,673 cells), column-top strips 2 um wider
     - GDS
     - +45.2
     - 0
     - +10.7
     - 0
     - 1
     - 10,645
     - `host_rebuild <host_rebuild.rst>`__
   * - host-15, host ports at 600 ps
     - GDS
     - +33.9
     - 0
     - +7.6
     - 0
     - 0
     - not recorded
     - `port_budgets <port_budgets.rst>`__
   * - host-16, completion ready at 680 ps, spine ports at 40%
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - 10,705
     - `port_budgets <port_budgets.rst>`__
   * - host-17, rebuilt from a clean checkout at 584a09a for the first closing run
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - host-18, rebuilt from a clean checkout at 341853c
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - host-19, the first closing run's partition, from a clean checkout at 5505acd
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - host-20, the closing run's partition, from a clean checkout at e46909b; equal to host-19
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - host-21, the closing run's partition, from a clean checkout at 66a9954 (testbench changed); equal to host-20
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - host-22, the closing run's partition, from a clean checkout at de8d0c5 (testbench changed); equal to host-21
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - host-23, the closing run's partition, from a clean checkout at 3f44902 (reset timing checks in the testbench); same figures as host-22
     - GDS
     - +28.4
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - host-24, the repaired lane and write-data buffer (a579c35), width from 52% (170.100 um)
     - GDS
     - +2.7
     - 0
     - not recorded
     - not recorded
     - 0
     - not recorded
     - `arbitration_restage <arbitration_restage.rst>`__
   * - host-25, the same at the frozen width of 169.938 um (52.05%)
     - GDS
     - +38.0
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `arbitration_restage <arbitration_restage.rst>`__
   * - host-26, the closing run's partition, from a clean checkout at e4e2f9f; final DEF equal to host-25's
     - GDS
     - +38.0
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__

Top
---

Each row is one run of the top flow, on the partition's abstract and timing views of that time,
up to the stage that it reached. Slack and hold are read as for the partition. Before the clock
tree the partitions' clock pins are ideal, and the timing view's own insertion delay stands in for
the top's tree. Overflow is the global placer's final overflow for placed runs and the global
router's, in tracks, for routed ones.
The grid runs top-1 to top-4 (`top_spine_straps <top_spine_straps.rst>`__) and the placement
trials top-4a and top-5a (`top_first_placement <top_first_placement.rst>`__) stand only in their
records.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - top-5, before scan
     - global route
     - +20.3
     - 0
     - +25.4
     - 2,306
     - not routed
     - not recorded
     - `top_first_placement <top_first_placement.rst>`__
   * - top-6a, scan chains, APB flops split by the strip cut
     - placement
     - -46.1
     - -164.9
     - +59.0
     - not recorded
     - not routed
     - 163,631
     - `top_scan <top_scan.rst>`__
   * - top-6b, APB flops in one chain
     - placement
     - -60.4
     - -654.0
     - +58.9
     - not recorded
     - not routed
     - not recorded
     - `top_scan <top_scan.rst>`__
   * - top-6, ready ports of the north row moved
     - placement
     - -17.3
     - -57.3
     - +58.9
     - 0.099
     - not routed
     - 163,218
     - `top_scan <top_scan.rst>`__
   * - top-7, the top's tool settings
     - placement
     - -3.3
     - -9.5
     - +58.9
     - 0.099
     - not routed
     - 162,521
     - `top_scan <top_scan.rst>`__
   * - top-8, clock tree balanced to the partitions' insertion delay
     - clock tree
     - -79.4
     - -354.9
     - +7.3
     - not measured
     - not routed
     - 163,074
     - `top_clock_tree <top_clock_tree.rst>`__
   * - top-9, routed, spine straps kept off the partitions' pin edge
     - GDS
     - -92.3
     - -430.4
     - -7.5
     - 67
     - 0
     - 164,045
     - `top_routing <top_routing.rst>`__
   * - top-10, hold repaired on extracted wires
     - GDS
     - -92.3
     - -430.4
     - +13.7
     - 67
     - 0
     - 164,134
     - `top_routing <top_routing.rst>`__
   * - top-11, 12 ps of hold and slew repair on extracted wires
     - GDS
     - -92.3
     - -430.4
     - +17.9
     - 67
     - 0
     - 164,284
     - `top_routing <top_routing.rst>`__
   * - top-12, on the views of host-15
     - GDS
     - -60.7
     - -134.7
     - +15.0
     - 75
     - 0
     - 164,064
     - `port_budgets <port_budgets.rst>`__
   * - top-13, on the views of host-16
     - GDS
     - +28.9
     - 0
     - +17.6
     - 70
     - 0
     - 164,132
     - `port_budgets <port_budgets.rst>`__
   * - top-14, ECO stage on the routed database for the scan enable tree's slew
     - GDS
     - +28.9
     - 0
     - +17.6
     - 70
     - 0
     - 164,133
     - `port_budgets <port_budgets.rst>`__, `top_signoff <top_signoff.rst>`__
   * - top-15, notch snapped down, partitions' clocks aligned, hold repair of missing ends only
     - global route, stopped
     - -206.1 before repair
     - -13,797
     - -17.5
     - 18 edges after repair
     - not routed
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__, `top_hold_buffers <top_hold_buffers.rst>`__
   * - top-16, spine straps at 10.8 um with every other rail's stack
     - global route, stopped
     - -143.3 before repair
     - -9,774
     - -28.1
     - 9 edges, vertical
     - not routed
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__
   * - top-17, stacks three cuts wide
     - GDS
     - +59.8
     - 0
     - +12.0
     - 0
     - 0
     - 163,187
     - `top_spine_overflow <top_spine_overflow.rst>`__, `top_hold_buffers <top_hold_buffers.rst>`__, `top_repeaters <top_repeaters.rst>`__
   * - top-18, scan chains by clock gate
     - global route, stopped
     - -102.9 before repair
     - -5,023
     - -33.5
     - 2 edges after repair
     - not routed
     - not recorded
     - `top_hold_buffers <top_hold_buffers.rst>`__
   * - top-19, stacks two cuts wide
     - global route, stopped
     - -123.4 before repair
     - -6,744
     - -28.5
     - 1 edge after repair
     - not routed
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__
   * - top-20, stacks every fourth rail in the crossbar's densest span, 10 ps of further port hold, output transitions limited
     - GDS, ECO stage without repair
     - +18.8
     - 0
     - +6.2
     - 0
     - 0
     - 163,365
     - `top_spine_overflow <top_spine_overflow.rst>`__, `top_hold_buffers <top_hold_buffers.rst>`__, `top_signoff <top_signoff.rst>`__
   * - top-21, every other rail's stack in the whole spine again
     - global route, stopped
     - -121.6 before repair
     - -7,245
     - -75.2
     - 1 edge after repair
     - not routed
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__
   * - top-22, first closing attempt (af77258), nets spanning over 100 um kept to M4-M7
     - detailed route, stopped
     - -27.2 at global route
     - -34
     - -35.5 at global route
     - 0
     - 1,084 from the third round to the eleventh
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__
   * - top-23, second closing attempt (0bcf990), the restriction taken back
     - GDS, ECO stage without repair
     - +9.9
     - 0
     - +6.1
     - 0
     - 0
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__, `top_power_grid <top_power_grid.rst>`__
   * - top-24, third closing attempt (88d9d22), every rail's stack in its row's end columns
     - global route, stopped
     - -11.8 at global route (trial on its database)
     - -29
     - -15.3 at global route
     - 2 edges after repair
     - not routed
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__
   * - top-25, as top-24 with the strap columns of two spans kept clear of cells
     - detailed route and repair
     - +25.5
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__
   * - top-26, as top-24 with every strap column of the spine kept clear
     - detailed route and repair
     - +16.1
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `top_spine_overflow <top_spine_overflow.rst>`__
   * - top-27, first closing run (584a09a, the flow of top-25), on host-17
     - GDS, ECO stage without repair; its sign-off was ended by a machine restart
     - +25.5
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - top-28, second closing start (341853c), on host-18
     - GDS; its sign-off stopped after the crossing check failed
     - +25.5
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - top-29, the first closing run (5505acd), on host-19
     - GDS, ECO stage without repair
     - +25.5
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - top-30, three VSS straps added over each partition (on 5345514), on host-19
     - GDS, ECO stage without repair
     - +13.6
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `top_power_grid <top_power_grid.rst>`__, `top_signoff <top_signoff.rst>`__
   * - top-31, the closing run (e46909b), on host-20
     - GDS, ECO stage repairing the scan enable tree
     - +13.6
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - top-32, the closing run (66a9954, testbench changed), on host-21; equal to top-31
     - GDS, ECO stage repairing the scan enable tree
     - +13.6
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - top-33, the closing run (de8d0c5, testbench changed), on host-22; equal to top-32
     - GDS, ECO stage repairing the scan enable tree
     - +13.6
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - top-34, trunk nets of the tree on M6 and M7 with double width and spacing (trial on the placement of top-32 and top-33)
     - route stage
     - -41.6
     - -1,050
     - +6.1
     - 0
     - 0
     - not recorded
     - `top_hold_buffers <top_hold_buffers.rst>`__
   * - top-35, trunk nets on M6 and M7 without a rule (trial)
     - route stage
     - +14.5
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `top_hold_buffers <top_hold_buffers.rst>`__
   * - top-36, trunk nets on M6 and M7 at 64 nm width (trial)
     - route stage
     - -30.9
     - -30.9
     - +6.2
     - 0
     - 0
     - not recorded
     - `top_hold_buffers <top_hold_buffers.rst>`__
   * - top-37, the closing run (3f44902, reset timing checks in the testbench), on host-23; same figures and picture as top-33
     - GDS, ECO stage repairing the scan enable tree
     - +13.6
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__
   * - top-38, the repaired arbiter (a579c35), on host-24
     - global route, stopped on one edge over
     - -142.0 before repair
     - -21,738 before repair
     - -99.2 before repair
     - 1
     - not routed
     - not recorded
     - `arbitration_restage <arbitration_restage.rst>`__
   * - top-39, on host-25
     - GDS, ECO stage repairing the scan enable tree
     - +32.1
     - 0
     - +6.3
     - 0
     - 0
     - not recorded
     - `arbitration_restage <arbitration_restage.rst>`__
   * - top-40, top-39's routed database with the ECO stage's hold repair at the ports from the FF reference
     - GDS, ECO stage
     - +39.1
     - 0
     - +6.4
     - 0
     - 0
     - not recorded
     - `arbitration_restage <arbitration_restage.rst>`__
   * - top-41, the closing run (e4e2f9f), on host-26; final DEF equal to top-40's
     - GDS, ECO stage
     - +39.1
     - 0
     - +6.4
     - 0
     - 0
     - not recorded
     - `closing_signoff <closing_signoff.rst>`__

Checks on these runs
--------------------

- `host_equivalence <host_equivalence.rst>`__: the placed partition of host-6 proved equal to its RTL, and the proof failing on a netlist with one gate changed.
- `host_signoff_first <host_signoff_first.rst>`__: the first whole sign-off run, on host-13.
- `host_rebuild <host_rebuild.rst>`__: the clean rebuild of host-14 on the final RTL.
- `port_budgets <port_budgets.rst>`__: the port budgets between the levels, moved until the top met timing on host-16 and top-13.
- `host_signoff <host_signoff.rst>`__: the whole sign-off run of host-16.
- `closing_signoff <closing_signoff.rst>`__: the closing ``make signoff`` from a clean checkout on the repaired RTL (host-26 and top-41), recorded in runs/signoff.csv, and the five before it on the frozen RTL (host-23 and top-37, host-22 and top-33, host-21 and top-32, host-20 and top-31, host-19 and top-29).
- `arbitration_restage <arbitration_restage.rst>`__: the arbiter's round rule, the lane's restage and the write-data buffer's read order repaired after the freeze, with the checks before and after, the partition kept at its frozen width, and the ECO stage's hold repair at the ports (host-24, host-25, top-38 to top-40).
- `line_rate_bound <line_rate_bound.rst>`__: the requests' cycles traced at the ports, the bound of 10.0 cycles a line at 8 cycles per reorder entry for any start of the hosts, sweeps of 912 starts at 8 cycles per entry and of 132 around the largest round trip that keeps the rate, on traffic measured after it settles, with their tables (`line_rate_bound_tables <line_rate_bound_tables.rst>`__), and ``tests/line_rate.sh`` exiting 2 on the figures listed before and 1, the listed miss, on those listed now.
- `line_rate <line_rate.rst>`__: the line rate over reads, writes, mixes and the lanes on which the hosts start, at 48 and 64 reorder entries, with the tables of every run (`line_rate_tables <line_rate_tables.rst>`__) and ``tests/line_rate.sh`` exiting 2 on the figures listed before them and 1, the listed miss, on the figures they set, since replaced (line_rate_bound).
- `bench_stimulus_order <bench_stimulus_order.rst>`__: the closing run's bench traffic traced port by port on the RTL and both netlists of the top, where the queued completion figure parts, and the top's mutants with ``patience = 4``.
- `flat_timing <flat_timing.rst>`__: flat timing of top-14, top-17 and top-20 with host-16, and of the closing layouts top-29 and top-31 to top-33 with host-19 to host-22, in both modes at SS and FF.
- `top_hold_buffers <top_hold_buffers.rst>`__: where top-14's 12,711 hold buffers went, the partitions' clock alignment and the tree's insertion delay, the 3,365 hold buffers of the closing layout by class, and the trunk trials top-34 to top-36.
- `top_repeaters <top_repeaters.rst>`__: the repeater count that the top's routed wires need, against what the flow inserts.
- `top_spine_straps <top_spine_straps.rst>`__: the wires across the spine's vertical cuts and the M7 strap columns, runs top-1 to top-4.
- `top_floorplan_check <top_floorplan_check.rst>`__: the floorplan check of the top, seen failing and passing on the placements of top-6 and top-10.
- `top_spine_overflow <top_spine_overflow.rst>`__: the via stacks of the spine's straps and the global route's overflow.
- `top_views <top_views.rst>`__: the top's timing views of top-14 and top-20 against flat timing of the same wrapper at SS and FF, and the partition's views by corner.
