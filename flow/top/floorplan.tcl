source flow/top/stage.tcl

read_libraries
read_host_library
read_physical
read_lef $host_lef
read_verilog [setting DESIGN_NETLIST]
link_design [setting DESIGN_TOP]
read_constraints
file mkdir [setting REPORTS]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline, the core being the die less its edges and the notch
set core_outline [list \
    $core_west $south_y \
    $core_east $south_y \
    $core_east $notch_keepout_y \
    $notch_keepout_x $notch_keepout_y \
    $notch_keepout_x $north_top \
    $core_west $north_top]
initialize_floorplan -site asap7sc7p5t -core_area $core_outline \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]

# partitions, located by their lower-left corner in either orientation
foreach partition $partitions {
    lassign $partition name column row
    set inst [$block findInst $name]
    if {$row eq "south"} {
        $inst setOrient R0
        set y $south_y
    } else {
        $inst setOrient MX
        set y $north_y
    }
    set x [expr {$edge_x + $column * $column_step}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# notch keep-out on every layer
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
            [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
    }
}

source flow/top/pins.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

set channel [open [report_file outline.tcl] w]
foreach name {die_width die_height notch_x notch_y host_width host_height channel_width edge_x south_y north_y spine_height} {
    puts $channel "set outline($name) [set $name]"
}
close $channel
puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f), partitions %.3f x %.3f um, channels %.3f um, spine %.2f um" \
    $die_width $die_height $notch_x $notch_y $host_width $host_height $channel_width $spine_height]

close_stage
