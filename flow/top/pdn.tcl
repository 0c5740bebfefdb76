source flow/top/stage.tcl

open_top_stage

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M7 straps, and the M8 and M9 mesh over the whole die
# The rails reach M7 by via stacks, with no M5 or M6 straps in between, so the spine's horizontal
# layers are left to the crossbar wires. Every horizontal wire across the spine passes each column
# of stacks, and a column with a stack on every rail of its net took a quarter of the horizontal
# tracks in its gcells, which left the densest columns of the crossbar short. The straps therefore
# stand twice as close as the rails need, and each column keeps the stacks of every other rail of
# its net, in turn with its neighbours, so that every rail is still fed at the same pitch and each
# column blocks half as many tracks. In a span set as the crossbar's window each column would keep
# every fourth rail's stack. The stacks are two cuts wide, so that the vertical wires down to the
# south row's pins also pass through the columns beside them.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $spine_strap_pitch \
    -spacing [expr {$spine_strap_pitch / 2.0 - $strap_width}] -offset $strap_offset

# stacks from the rails to the M7 straps outside the partitions, every other rail of a net in each
# column, alternating between neighbouring columns of the net
proc thin_spine_stacks {} {
    set block [ord::get_db_block]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rre_host"} {
            lappend partitions [$inst getBBox]
        }
    }
    set rail_pitch [ord::microns_to_dbu [expr {2 * $::row_height}]]
    set rail_origin [ord::microns_to_dbu $::south_y]
    set window_west 0
    set window_east -1
    if {[llength $::crossbar_window]} {
        lassign $::crossbar_window window_west window_east
        set window_west [ord::microns_to_dbu $window_west]
        set window_east [ord::microns_to_dbu $window_east]
    }
    set removed 0
    set kept 0
    foreach net_name {VDD VSS} {
        set stacks [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom ni {M2 M3 M4 M5 M6}} continue
                lassign [$box getViaXY] x y
                set inside 0
                foreach bbox $partitions {
                    if {$x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    dict lappend stacks $x [list $y $box]
                }
            }
        }
        # A rail's ends beyond its first and last columns are fed from one side only: each rail
        # keeps its stacks in both end columns. With every other rail's stack there, a rail at the
        # west end of the slot beside the notch ran 19.5 um to its first stack, and a clock buffer
        # at its end saw 2.01% on VSS with the top's own cells alone (first closing run, top-23).
        set ends [dict create]
        foreach x [dict keys $stacks] {
            foreach item [dict get $stacks $x] {
                set y [lindex $item 0]
                if {![dict exists $ends $y]} {
                    dict set ends $y [list $x $x]
                } else {
                    lassign [dict get $ends $y] west east
                    dict set ends $y [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
                }
            }
        }
        set column 0
        set gone [dict create]
        foreach x [lsort -integer [dict keys $stacks]] {
            foreach item [dict get $stacks $x] {
                lassign $item y box
                set rail [expr {int(round(double($y - $rail_origin) / $rail_pitch))}]
                set period 2
                if {$x >= $window_west && $x <= $window_east} {
                    set period 4
                }
                if {$x in [dict get $ends $y]} {
                    incr kept
                } elseif {($rail + $column) % $period} {
                    odb::dbSBox_destroy $box
                    dict set gone "$x $y" 1
                    incr removed
                } else {
                    incr kept
                }
            }
            incr column
        }

        # the landing pads that the grid builder added beside the removed stacks
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getDX] > 1000 || [$box getDY] > 1000} continue
                if {[dict exists $gone "[$box xCenter] [$box yCenter]"]} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
    puts "spine stacks: kept $kept vias, removed $removed"
}
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -offset $mesh_offset

# vias; the V6 and V8 arrays are spread to the deck's cut spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps at a finer pitch over them, with vias down to their M6 supply pins and up
# to the M8 mesh
# The spine's straps stop 1.6 um short of the partitions' pin edges. Every host wire crosses that
# edge on M7 and drops there to the south row's pins, and a strap ending at the edge left the global
# route a track short in each strap column. The first rail of the spine, 2.16 um from the edge, is
# still reached.
define_pdn_grid -name partitions -macro -cells rre_host -grid_over_boundary -voltage_domains CORE \
    -halo [list 0 $strap_halo 0 $strap_halo]
add_pdn_stripe -grid partitions -layer M7 -width $strap_width -pitch $host_strap_pitch \
    -spacing [expr {$host_strap_pitch / 2.0 - $strap_width}] -offset $strap_offset
# Extra VSS straps over the points where the partition's current enters. The sign-off's solver
# takes a partition's current in at the middle of each shape of its supply pins (the M6 pin's two
# edge stubs and its full length, so at the partition's west edge, centre and east edge), and from
# there along the partition's own 0.288 um M6 pin to the nearest via of the top. With VSS straps
# every 10.8 um those vias lay 2.0, 3.4 and 5.9 um from the three points, and 9.7 of the 14.1 mV
# that u_host0 read on VSS (top-29) lay on the first 2 um of pin; VDD's lie 7.4, 2.0 and 0.5 um
# away and read 1.59%. A VSS strap over each point took the partitions from 1.77 to 2.02% down to
# 0.70 to 0.95% (top-30, runs/top_power_grid.rst).
foreach offset $host_vss_extra {
    add_pdn_stripe -grid partitions -layer M7 -width $strap_width -nets VSS -offset $offset \
        -pitch $host_strap_pitch -number_of_straps 1
}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
thin_spine_stacks

# no cells under the spine's strap columns where the crossbar is densest
# Every horizontal wire across the spine passes each column's stacks, which leave few M2 tracks in
# the gcells beside the strap; cells placed there need M2 for their own pins, and the global route
# of top-21 and of the second closing attempt ended one M2 track over beside the VDD strap at
# x = 445 um. The placer keeps cells out of each strap in the spans and a gcell on either side of it
# (soft blockages, since the fixed tap cells stand there; repair buffers may still be legalized
# into them). With that, the second attempt's netlist routed with no overflow (runs/top_spine_overflow.rst).
proc clear_strap_columns {spans margin} {
    set block [ord::get_db_block]
    set spine_south [expr {$::south_y + $::host_height}]
    set spine_north $::north_y
    set count 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                set x0 [ord::dbu_to_microns [$box xMin]]
                set x1 [ord::dbu_to_microns [$box xMax]]
                set y0 [ord::dbu_to_microns [$box yMin]]
                set y1 [ord::dbu_to_microns [$box yMax]]
                if {$y1 < $spine_south || $y0 > $spine_north} continue
                foreach span $spans {
                    lassign $span west east
                    if {$x1 < $west || $x0 > $east} continue
                    create_blockage -soft -region [list [expr {$x0 - $margin}] [expr {max($y0, $spine_south)}] \
                        [expr {$x1 + $margin}] [expr {min($y1, $spine_north)}]]
                    incr count
                }
            }
        }
    }
    puts "strap columns cleared of cells: $count"
}
clear_strap_columns $crossbar_spans $strap_clearance
check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points for sign-off
# Bumps lie on a square grid over the die less the notch, VDD and VSS in turn. A bump's pad joins
# every M9 strap of its net that runs under it over the pad's whole length, so each such strap is
# fed at points 2.5 um apart along that length. One point at the pad's centre left the drop of the
# M9 segment under the pad in the analysis, 2.2 to 2.4% at the partitions' pins (top-20).
proc strap_boxes {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

set straps [dict create VDD [strap_boxes VDD M9] VSS [strap_boxes VSS M9]]
set sources [dict create VDD {} VSS {}]
set half [expr {$bump_size / 2.0}]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set margin_x [expr {($die_width - $columns * $bump_pitch) / 2.0 + $bump_pitch / 2.0}]
set margin_y [expr {($die_height - $rows * $bump_pitch) / 2.0 + $bump_pitch / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$margin_x + $column * $bump_pitch}]
        set y [expr {$margin_y + $row * $bump_pitch}]
        if {$x + $half > $notch_x && $y + $half > $notch_y} continue
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set found 0
        foreach box [dict get $straps $net] {
            lassign $box x0 y0 x1 y1
            if {$x1 > $x - $half && $x0 < $x + $half && $y0 <= $y && $y1 >= $y} {
                foreach offset {-6.25 -3.75 -1.25 1.25 3.75 6.25} {
                    set point_y [expr {$y + $offset}]
                    if {$point_y >= $y0 && $point_y <= $y1} {
                        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] $point_y]
                    }
                }
                incr found
            }
        }
        if {!$found} {
            error [format "bump at (%.1f, %.1f) finds no %s strap" $x $y $net]
        }
    }
}
set channel [open [report_file power_sources.toml] w]
puts $channel "# bump feed points, written by flow/top/pdn.tcl (make pdn-top)"
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \["
    foreach point [dict get $sources $net] {
        puts $channel "    $point,"
    }
    puts $channel "\]"
}
close $channel
puts [format "bumps at %.1f um: %d VDD and %d VSS feed points" $bump_pitch \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

close_stage
write_def [file rootname [setting STAGE_OUT]].def
