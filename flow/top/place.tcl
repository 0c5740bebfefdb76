source flow/top/stage.tcl

open_top_stage
set_dont_use [setting DONT_USE]
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port, then the top's own cells around the fixed partitions
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# repair against the slow corner, clocks still ideal
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The repairs place some buffers over the partitions, where there are no rows, and legalizing
# moves them into the spine. A second round sizes the cells for where they stand.
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence {size vt_swap}
detailed_placement
check_placement -verbose

report_placed_timing placed_timing.txt
close_stage
write_def [file rootname [setting STAGE_OUT]].def
