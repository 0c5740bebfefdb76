proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# ports in the order of the partition pins that they reach, so that their wires do not cross
proc by_partition_pin {names instance} {
    set keyed {}
    foreach name $names {
        set x 0
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] getName] eq $instance} {
                    set x [[$iterm getBBox] xCenter]
                }
            }
        }
        lappend keyed [list $name $x]
    }
    return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

# pins spread evenly between two points of an edge, each on the nearest track of its layer and as
# wide as the layer's wires, the only width below 0.1 um that the layer's width table allows
proc spread_pins {names layer from to edge_position vertical} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set origin [ord::dbu_to_microns [lindex $tracks 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        if {$vertical} {
            place_pin -pin_name $name -layer $layer -location [list $along $edge_position] \
                -pin_size [list $width $::pin_depth]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $edge_position $along] \
                -pin_size [list $::pin_depth $width]
        }
        incr index
    }
}

# host ports on the south edge in host order, each under its own partition's column
# The two partitions of a shared column split its width, the lower host to the west, and each
# host's scan chains go with its ports.
for {set host 0} {$host < 8} {incr host} {
    set column [lindex [lsearch -inline -index 0 $partitions u_host$host] 1]
    set from [expr {$edge_x + $column * $column_step}]
    set to [expr {$from + $host_width}]
    if {$host < 6} {
        set half [expr {$host_width / 2.0}]
        set from [expr {$from + ($host % 2) * $half}]
        set to [expr {$from + $half}]
    }
    set patterns [list host${host}_*]
    for {set bit [expr {6 * $host}]} {$bit < 6 * $host + 6} {incr bit} {
        lappend patterns "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
    }
    set names [by_partition_pin [port_names $patterns] u_host$host]

    # The completion ready of a north partition crosses the south row and the spine, the longest
    # way of any host port, so it takes the end of its host's share nearest the partition pin.
    if {[lindex [lsearch -inline -index 0 $partitions u_host$host] 2] eq "north"} {
        set ready host${host}_cpl_ready
        set names [lsearch -all -inline -exact -not $names $ready]
        set pin [[[ord::get_db_block] findInst u_host$host] findITerm host_cpl_ready]
        set pin_x [microns [[$pin getBBox] xCenter]]
        if {$pin_x < ($from + $to) / 2.0} {
            set names [linsert $names 0 $ready]
        } else {
            lappend names $ready
        }
    }
    spread_pins $names $pin_layer_vertical $from $to [expr {$pin_depth / 2.0}] 1
}

# clock, reset, scan enable and the top's own chains come up the south channel nearest the middle
# of the partitions, so the clock enters the spine close to the centre of its loads
set names [port_names {clk rst_n scan_en scan_in?4[89]? scan_out?4[89]? scan_in?5?? scan_out?5??}]
set from [expr {$edge_x + $column_step + $host_width}]
spread_pins $names $pin_layer_vertical $from [expr {$from + $channel_width}] [expr {$pin_depth / 2.0}] 1

# channel ports on the north edge west of the notch, channel c over column c
for {set channel 0} {$channel < 4} {incr channel} {
    set from [expr {$edge_x + $channel * $column_step}]
    set to [expr {$channel < 3 ? $from + $host_width : $notch_keepout_x}]
    set names [concat [port_names ch${channel}_req_*] [port_names ch${channel}_cpl_*]]
    spread_pins $names $pin_layer_vertical $from $to [expr {$die_height - $pin_depth / 2.0}] 1
}

# APB, its clock and its reset on the west side of the notch, on two layers in turn
set names [port_names {apb_*}]
set layers [llength $pin_layers_notch]
for {set index 0} {$index < $layers} {incr index} {
    set share {}
    for {set pick $index} {$pick < [llength $names]} {incr pick $layers} {
        lappend share [lindex $names $pick]
    }
    spread_pins $share [lindex $pin_layers_notch $index] [expr {$notch_y + $halo_y}] \
        [expr {$die_height - $edge_y}] [expr {$notch_x - $pin_depth / 2.0 - $pin_clearance}] 0
}

# every port must have been placed
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
