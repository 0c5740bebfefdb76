source flow/top/stage.tcl

open_top_stage
set_dont_use [setting DONT_USE]
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port, then the top's own cells around the fixed partitions
# The buffers are held through the timing-driven placement, which took some of them out, and freed
# again for the repairs to size.
buffer_ports
set port_buffers [get_cells {input* output*}]
set_dont_touch $port_buffers
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch $port_buffers

# repair against the slow corner, clocks still ideal; the logic is not rebuilt, to keep the
# netlist close to synthesis for the equivalence check
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -skip_remap
detailed_placement

# The repairs place some buffers over the partitions, where there are no rows, and legalizing
# moves them into the spine. A second round sizes the cells for where they stand.
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]
repair_timing -setup -sequence {size vt_swap}
detailed_placement

# The host ports of the north row reach their partitions across the south row, where no cell can
# stand, and a last round with buffering gains about 10 ps on them.
estimate_parasitics -placement
repair_timing -setup -skip_remap
detailed_placement
check_placement -verbose
global_connect

report_placed_timing placed_timing.txt
close_stage
write_def [file rootname [setting STAGE_OUT]].def
