source flow/top/stage.tcl

open_top_stage
set_dont_use [setting DONT_USE]
set_routing_layers -signal $signal_layers -clock $clock_layers

# APB region
# The APB block and the APB side of the reset synchronizers stand in the slot west of the notch,
# next to their pins, where the placer would otherwise pull them towards the core registers. Only
# registers keep their names after synthesis, so the region holds the registers, and their logic
# follows them.
set block [ord::get_db_block]
set slot_west [expr {$edge_x + 3 * $column_step}]
set region [odb::dbRegion_create $block apb]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $slot_west] [ord::microns_to_dbu $north_y] \
    [ord::microns_to_dbu $notch_keepout_x] [ord::microns_to_dbu $north_top]
set group [odb::dbGroup_create $region apb]
set prefixes {u_apb. u_reset.u_apb_sync. u_reset.u_core_in_reset_sync.}
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            $group addInst $inst
            incr count
            break
        }
    }
}
if {!$count} {
    error "the APB region holds no register"
}
puts "APB region: $count registers"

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
check_placement -verbose
global_connect

report_placed_timing placed_timing.txt
close_stage
write_def [file rootname [setting STAGE_OUT]].def
