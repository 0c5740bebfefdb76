# options of the place-and-route tool's own, by the flow command that takes them

# scan_en is held by case analysis, and its net would keep all its loads unbuffered
set ::tool_options(repair_design) {-case_ports}

# settings of the top's stages, applied as each stage opens its database
# Repairs would otherwise sharpen the wires over the partitions and into their pins against
# switching neighbours, which no limit asks for and which overflowed the spine with buffers. Port
# buffers are kept, each input's at its pin, through every repair.
set ::tool_settings(top) {
    set_signoff_parts -noise_cures 0
    set_opt_config -keep_port_buffers 1
}

# setup and hold repair on extracted routed wires, which reroutes the nets it changes
proc repair_on_extracted_wires {hold_margin rules bottom top} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules -exact] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# opens, shorts and dangling pieces of the routed signal nets
proc wiring_faults {} {
    check_wiring
}

# hold repair mends the ends that miss the margin and pads no end that meets it
set ::tool_options(repair_timing_hold) {-hold_missed_only}
