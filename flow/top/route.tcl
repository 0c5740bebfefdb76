source flow/top/stage.tcl
source flow/top/corners.tcl

open_corner_stage
read_built_constraints
set_dont_use [setting DONT_USE]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set stem [file rootname [setting STAGE_OUT]]

# global route
# A tenth of M3 and a twentieth of M2 and M5 are kept for the detailed router's pin access, and
# nothing of M4, M6 and M7. Every horizontal wire across the spine passes the via stacks of the M7
# straps, which take a quarter of the horizontal tracks in their gcell column, and where the
# crossbar is densest (x = 440 to 480 um and 620 to 640 um) a tenth kept on M2 and a twentieth on
# M4 left those columns 1 or 2 tracks short.
set route_adjustments {M2 0.05 M3 0.10 M4 0.0 M5 0.05 M6 0.0 M7 0.0}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [report_file route_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose

# The detailed route starts only from a global route without overflow; the congestion report lists
# any overflow edge by edge, and the database is kept for reading it. The first route, which only
# gives the repair its wires, is reported and not held to it.
set overflow_limit 0
proc check_overflow {file limit} {
    if {![file exists $file]} {
        puts "global route: no congestion report, so no gcell edge over capacity"
        return
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set edges [regexp -all {violation type} $text]
    set short [regexp -all {capacity:0 } $text]
    puts "global route: $edges gcell edges over capacity, $short of them without a track"
    if {$limit >= 0 && ($edges > $limit || $short)} {
        write_db [file rootname [setting STAGE_OUT]]_overflow.odb
        error "global route overflows on $edges gcell edges, see $file"
    }
}
check_overflow $congestion -1
report_wire_length -summary -global_route > [report_file global_route_wires.txt]

# repair on the routes, then route the changed nets again
estimate_parasitics -global_routing
report_corner_timing global_route_timing_before_repair.txt
global_route -start_incremental
repair_design {*}[tool_options repair_design]
repair_timing -setup -skip_remap
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
detailed_placement
global_route -end_incremental -allow_congestion

# The repair's incremental route leaves its new nets where they first land, and about 250 edges
# over, so the whole die is routed again around the repaired netlist, and its own congestion report
# replaces the first route's.
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose
check_overflow $congestion $overflow_limit
check_placement -verbose
global_connect
check_supplies
check_slvt_share
estimate_parasitics -global_routing
report_corner_timing global_route_timing.txt
write_db ${stem}_global.odb

# detailed route; M1 holds only the cells' pins
set top [lindex [split [setting ROUTING_LAYERS] -] 1]
set drc [report_file route_drc.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $drc
write_db ${stem}_detailed.odb

# slew and hold again on extracted wires, where the channel inputs missed hold by up to 8 ps, and
# the changed nets routed again, with the ports' further margin from the constraints
set routed_hold_margin $hold_margin
set rules [file join [setting PLATFORM_DIR] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef ${stem}_detailed.spef
read_spef ${stem}_detailed.spef
report_corner_timing detailed_route_timing_before_repair.txt
global_route -start_incremental
repair_design {*}[tool_options repair_design]
repair_timing -hold -hold_margin $routed_hold_margin {*}[tool_options repair_timing_hold]
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $drc

# Decap cells added after routing can break the spacing to the wires, so the router runs once more
# after the fill and mends what it broke.
place_fillers
global_connect
check_placement -verbose
check_supplies
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $drc
set channel [open $drc]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "route: $markers router violations left"

set antennas [check_antennas -report_file [report_file antennas.txt]]
if {$antennas} {
    error "$antennas antenna violations, see [report_file antennas.txt]"
}
report_wire_length -summary -detailed_route > [report_file route_wires.txt]

# the database is written before extraction, which drops the router's patches
close_stage

# timing on extracted wires
extract_parasitics -ext_model_file $rules
write_spef ${stem}.spef
read_spef ${stem}.spef
report_clock_tree route_clock.txt
report_corner_timing route_timing.txt
