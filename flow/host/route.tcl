source flow/common.tcl
source flow/host/corners.tcl

open_corner_stage
read_built_constraints
set block [ord::get_db_block]
set_partition_layers
set stem [file rootname [setting STAGE_OUT]]
set final [file join [file dirname [setting STAGE_OUT]] final]

# global route
# A quarter of the capacity of M2 to M4 is kept for the detailed router, as in the kit's own
# flow, a tenth of M5 and none of M6. The memories block M1 to M4, so the nets between the
# channels on either side of a memory column, such as the reorder banks' read mux, cross it on M6
# alone. With a reserve there, M6 overflowed over the columns by a track on 8 to 380 edges, while
# it had free tracks on every one. M5 and M6 hold no cell pins, and M6 has no layer above it.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set congestion [report_file congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -verbose

# the stage stops on any overflow, which the congestion report lists edge by edge
proc check_overflow {file} {
    if {![file exists $file]} return
    set channel [open $file]
    set edges [regexp -all {violation type} [read $channel]]
    close $channel
    if {$edges} { error "global route overflows on $edges gcell edges, see $file" }
}
check_overflow $congestion
report_wire_length -summary -global_route > [report_file global_route_wires.txt]

# repair on the routes, then route the changed nets again
estimate_parasitics -global_routing
report_corner_timing global_route_timing_before_repair.txt
global_route -start_incremental
repair_design {*}[tool_options repair_design]
repair_timing -setup
repair_timing -hold -hold_margin 6

# Case analysis holds scan_en, so no repair or report sees the slew on its buffer tree, where
# setup repair had left an INVx1 driving eleven inverters at 343 ps against a limit of 320 ps.
# Its limits are repaired once with the case lifted, and the mode's value is then set again.
unset_case_analysis [get_ports scan_en]
repair_design {*}[tool_options repair_design]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_overflow $congestion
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

# Hold and setup again on extracted wires, with the hold margin of the tree stage. The repair
# extracts every net exactly, as the final extraction does, so that both read the same wires.
set rules [file join [setting PLATFORM_DIR] rcx_patterns.rules]
repair_on_extracted_wires 6 $rules M2 $top

# Decap cells added after routing can break the spacing to the wires, so the router runs once more
# after the fill and mends what it broke. The rows hold cells of all three thresholds, and each
# needs fillers of its own.
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $drc
set channel [open $drc]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "route: $markers router violations left"

# ASAP7 has no antenna rules, so the check must find nothing
set antennas [check_antennas -report_file [report_file antennas.txt]]
if {$antennas} { error "$antennas antenna violations, see [report_file antennas.txt]" }
puts "route: [wiring_faults] wiring faults"
report_wire_length -summary -detailed_route > [report_file route_wires.txt]

# results; the database and the DEF are written before extraction, which drops the router's patches
close_stage
write_def ${final}.def
write_verilog ${final}.v
write_sdc ${final}.sdc

# timing on extracted wires
extract_parasitics -ext_model_file $rules
write_spef ${final}.spef
read_spef ${final}.spef
report_clock_tree route_clock.txt
report_corner_timing route_timing.txt
