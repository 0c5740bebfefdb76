source flow/common.tcl

read_libraries
read_physical
read_verilog [setting DESIGN_NETLIST]
link_design [setting DESIGN_TOP]
read_constraints
file mkdir [setting REPORTS]
set block [ord::get_db_block]

# area of the netlist, with each flop counted as the scan flop that replaces it
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        incr flops
        set twin_master [[ord::get_db] findMaster $twin]
        set scan_area [expr {$scan_area + [master_area $twin_master] - [master_area $master]}]
    }
}

# outline
# The height is that of a partition row in the top, and the width is the frozen one. The rows stop
# four rows short of the pin edge, so that the top rail reaches the straps between the pins and the
# pins have room to enter.
set site_width 0.054
set height [setting DIE_HEIGHT]
set width [format %.3f [setting DIE_WIDTH]]
set core_height [expr {$height - 4 * 0.27}]
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($width * $core_height)}]
if {abs($utilization - [setting UTILIZATION]) > 0.005} {
    error [format "the netlist fills %.2f%% of the frozen outline, against %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * [setting UTILIZATION]}]]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $core_height] -site asap7sc7p5t
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]

set channel [open [report_file outline.tcl] w]
puts $channel "set outline(width) $width"
puts $channel "set outline(height) $height"
puts $channel "set outline(core_height) $core_height"
puts $channel "set outline(cell_area) [format %.2f $cell_area]"
puts $channel "set outline(scan_area) [format %.2f $scan_area]"
puts $channel "set outline(macro_area) [format %.2f $macro_area]"
puts $channel "set outline(utilization) [format %.4f $utilization]"
puts $channel "set outline(flops) $flops"
close $channel
puts [format "outline %.3f x %.3f um: cells %.1f um2, scan %.1f um2, macros %.1f um2, %d flops, %.2f%% utilization" \
    $width $height $cell_area $scan_area $macro_area $flops [expr {100 * $utilization}]]

# memories
# Along the south edge, west to east: the four reorder banks, the two write-data columns and the
# table. Each column holds the two halves of a 128-bit word, low half at the bottom. Columns
# stand in pairs back to back (MY, then R0), so the pin edges of a pair face one common logic
# channel, and the table's pins face the channel west of it. Channels narrower than about 14 um
# would get no taps.
proc macro_group {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# a column is two macros whose names differ only in the half index, taken in name order
proc macro_columns {insts} {
    set columns {}
    foreach {low high} $insts { lappend columns [list $low $high] }
    return $columns
}

set reorder [macro_group {(?i)rob|reorder}]
set write_data [macro_group {(?i)wbuf|wdb|write_?data}]
set table [macro_group {(?i)table|tbl}]
if {[llength $reorder] != 8 || [llength $write_data] != 4 || [llength $table] != 1} {
    error "macros not found by name: [llength $reorder] reorder, [llength $write_data] write-data, [llength $table] table"
}
set columns [concat [macro_columns $reorder] [macro_columns $write_data] [list $table]]

set macro_width 0.0
foreach column $columns {
    set macro_width [expr {$macro_width + [microns [[[lindex $column 0] getMaster] getWidth]]}]
}
set channels 4
set channel_width [expr {($width - $macro_width) / $channels}]
if {$channel_width < 14.0} {
    error [format "logic channels of %.2f um between the memories are too narrow" $channel_width]
}

# Stacked memories stand 0.072 um apart, the M4 spacing of wide metal, because their blockages are
# wide metal. Each y is then rounded up to the M4 pitch, since the M4 pins lie on multiples of it
# from the origin. Stacked flush at y = 28.0 um, the upper pins fell between tracks and the router
# found no way into them.
set memory_gap 0.072
set memory_pin_pitch 0.048

# x of each column and its orientation: pairs MY | channel | R0, then the last channel and the
# table, flush with the east edge. The columns of neighbouring pairs abut exactly, because a
# sliver between their blockages breaks the spacing rules of M1 to M3.
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }
set x 0.0
set index 0
foreach column $columns {
    set master [[lindex $column 0] getMaster]
    set column_width [microns [$master getWidth]]
    if {$index == [llength $columns] - 1} {
        set x [expr {floor(($width - $column_width) / $site_width) * $site_width}]
        set orient R0
    } elseif {$index % 2 == 0} {
        set orient MY
    } else {
        set x [snap_up [expr {$x + $channel_width}] $site_width]
        set orient R0
    }
    set x [format %.3f $x]
    set y 0.0
    foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [snap_up [expr {$y + [microns [[$inst getMaster] getHeight]] + $memory_gap}] $memory_pin_pitch]
    }
    set x [expr {$x + $column_width}]
    incr index
}

# keep-outs and taps
lassign [setting MACRO_HALO] halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set margin_x [ord::microns_to_dbu $halo_x]
        set margin_y [ord::microns_to_dbu $halo_y]
        odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Nets between the channels on either side of a column turn round its top, where global routing
# overflowed on M2 and M4 with the rows above filled as densely as any. A soft blockage over a
# strip of 3 um above each column keeps the global placer out and leaves them room. It reaches
# 2 um past the keep-out on each side, since on the RTL of 32,673 cells the channel beside a pin
# edge still filled up to the column's top corner and overflowed there by one track. It is soft
# because the taps and row ends there are fixed.
set column_top_strip 3.0
set column_top_overhang 2.0
foreach column $columns {
    set top [lindex $column end]
    set box [$top getBBox]
    set x_low [expr {max(0.0, [microns [$box xMin]] - $halo_x - $column_top_overhang)}]
    set x_high [expr {min($width, [microns [$box xMax]] + $halo_x + $column_top_overhang)}]
    set y_low [microns [$box yMax]]
    create_blockage -region [list $x_low $y_low $x_high [expr {$y_low + $column_top_strip}]] -soft
}

# pins
# Every signal pin lies on the north edge, which faces the spine in both rows of the top, on M3 and
# M5 in turn. The groups run west to east above the units that they serve: completions and the
# lanes' completion sides above the reorder banks, the clock in the middle, the lanes' request
# sides above the write-data buffer, and requests and configuration above the table.
set pin_groups {
    {host_cpl_*}
    {lane0_cpl_*} {lane1_cpl_*} {lane2_cpl_*} {lane3_cpl_*}
    {clk rst_n scan_en scan_in[*] scan_out[*]}
    {lane0_req_*} {lane1_req_*} {lane2_req_*} {lane3_req_*}
    {host_req_*}
    {cfg_* host_fatal}
}
set ordered {}
foreach group $pin_groups {
    set names [lmap port [get_ports $group] { get_full_name $port }]
    foreach name [lsort -dictionary -unique $names] {
        if {$name ni $ordered} { lappend ordered $name }
    }
}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $ordered} { error "port [get_full_name $port] is in no pin group" }
}

set pin_layers [setting PIN_LAYERS]
set edge_margin 4.0
set step [expr {($width - 2 * $edge_margin) / ([llength $ordered] - 1)}]
set index 0
foreach name $ordered {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [expr {$edge_margin + $index * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $height] -force_to_die_boundary
    incr index
}
puts [format "%d pins on the north edge, %.3f um apart" [llength $ordered] $step]

close_stage
