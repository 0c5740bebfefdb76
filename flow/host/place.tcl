source flow/common.tcl

open_stage
set_layers

# timing-driven placement with the chains stitched
set density 0.62
global_placement -timing_driven -routability_driven -density $density -skip_io

# A buffer stands at every port that switches, so that the top sees one known cell at each pin.
# The clock and scan_en, which case analysis holds, are left out.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# repairs
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]
detailed_placement

# Setup is repaired before the clock tree as well, because placement leaves small drivers on long
# wires, which cost the placed design 170 to 190 ps.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# the stage fails on an illegal placement, an open supply pin, a gap in the constraints or too
# many SLVT cells
check_placement -verbose
global_connect
check_supplies
check_constraints
check_slvt_share

report_placed_timing placed_timing.txt
close_stage
write_def [file rootname [setting STAGE_OUT]].def
