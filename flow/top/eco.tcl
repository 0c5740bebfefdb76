source flow/top/stage.tcl
source flow/top/corners.tcl

open_corner_stage
read_built_constraints
set_dont_use [setting DONT_USE]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set final [file join [file dirname [setting STAGE_OUT]] final]
set top [lindex [split [setting ROUTING_LAYERS] -] 1]
set rules [file join [setting PLATFORM_DIR] rcx_patterns.rules]
set drc [report_file eco_drc.rpt]

# scan_en tree
# Case analysis holds scan_en in both modes, so no repair of the earlier stages saw the slew on its
# buffer tree, which sign-off read up to 60 ps over the limit at 52 pins on run top-13. Its limits
# are repaired on extracted wires with the case lifted, the mode's value is set again, and the
# changed nets are routed again around the wires that stay.
# The timer reads extracted wires only from a SPEF: straight after extraction it timed the scan_en
# tree without them, found nothing, and the closing layout's own final report showed 22 pins over.
extract_parasitics -ext_model_file $rules
write_spef ${final}_before_eco.spef
read_spef ${final}_before_eco.spef
unset_case_analysis [get_ports scan_en]
set limits [report_file eco_limits_before.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set channel [open $limits]
set violations [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "eco: $violations limit violations on extracted wires with scan_en free"

# Only a violation is repaired: with none, the repair still buffered nets that met their limits
# narrowly, and in top-20 put two BUFx2 on a partition output's path, 69 ps over setup. Setup is
# repaired after it on the same wires.
remove_fillers
global_route -start_incremental
if {$violations} {
    repair_design {*}[tool_options repair_design]
}
set_case_analysis 0 [get_ports scan_en]
if {$violations} {
    repair_timing -setup -skip_remap
}

# hold at the ports, read from the FF corner's own reference
# Sign-off times each corner in a session of its own, where the port budgets count from the
# register nearest that corner's mean arrival. This session holds both corners and takes the
# register nearest both means, and in top-39 sign-off read the scan input of u_host7's chain 3
# 0.8 ps short of hold at FF where this session read 7.0 ps to spare. The ports are read once more
# from the FF register, and the ends that then miss the margins are repaired.
set ff_sinks [dict get [::clock_arrival::sinks clk] ff]
set ff_mean [::clock_arrival::mean $ff_sinks]
set ff_reference ""
set ff_offset 1e9
dict for {pin arrival} $ff_sinks {
    if {abs($arrival - $ff_mean) < $ff_offset} {
        set ff_offset [expr {abs($arrival - $ff_mean)}]
        set ff_reference $pin
    }
}
puts "eco: ports read from [get_full_name $ff_reference] for hold at FF"
set ::port_reference_pin $ff_reference
read_built_constraints
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
unset ::port_reference_pin
read_built_constraints

detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $drc

place_fillers
global_connect
check_placement -verbose
check_supplies
check_slvt_share
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -output_drc $drc
set channel [open $drc]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $markers router violations left"

set antennas [check_antennas -report_file [report_file eco_antennas.txt]]
if {$antennas} {
    error "$antennas antenna violations, see [report_file eco_antennas.txt]"
}

# results; the database and the DEF are written before extraction, which drops the router's patches
close_stage
write_def ${final}.def
write_verilog ${final}.v
write_sdc ${final}.sdc

# timing and limits on extracted wires, with scan_en free for the limits
extract_parasitics -ext_model_file $rules
write_spef ${final}.spef
read_spef ${final}.spef
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_limits.txt]
set_case_analysis 0 [get_ports scan_en]
report_clock_tree eco_clock.txt
report_corner_timing eco_timing.txt
