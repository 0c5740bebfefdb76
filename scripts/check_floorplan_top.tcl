# Holds the placed top and the flow's settings to the floorplan and scan targets of the
# specification. Run in openroad with DEF, OUTLINE and the flow's settings in the environment;
# it exits 1 on any miss and when something it needs cannot be read.

set failures 0
proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "ok    $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        puts "FAIL  setting $name is missing"
        exit 1
    }
    return $::env($name)
}

if {[catch {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting HOST_LEF]] { read_lef $lef }
    read_def [setting DEF]
    source [setting OUTLINE]
} message]} {
    puts "FAIL  cannot read the design: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::scale} }
proc dbu {value} { expr {round($value * $::scale)} }
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# settings against the targets
verdict [expr {[setting ROUTING_LAYERS] eq "M1-M7"}] "routing layers [setting ROUTING_LAYERS] are M1-M7"
verdict [expr {[setting SCAN_CHAINS] == 8 && [setting SCAN_FIRST_CHAIN] == 48}] \
    "[setting SCAN_CHAINS] chains of the top's own from scan_in\[[setting SCAN_FIRST_CHAIN]\]"
verdict [expr {[setting SCAN_CHAIN_LIMIT] <= 2000}] "chain limit [setting SCAN_CHAIN_LIMIT] is at most 2000"

# outline and notch
# The notch takes at least a quarter of the width and 40% of the height at the north-east corner,
# each snapped outwards to the placement grid, so by less than a site or a row.
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {abs($width - 3.0 * $height) < 0.01}] [format "die %.3f x %.3f um is 3:1" $width $height]
verdict [expr {abs($width - $outline(die_width)) < 0.001 && abs($height - $outline(die_height)) < 0.001}] \
    "die is the outline that the floorplan derived"
set notch_x $outline(notch_x)
set notch_y $outline(notch_y)
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
verdict [expr {$notch_width >= 0.25 * $width - 1e-6 && $notch_width < 0.25 * $width + 0.054}] \
    [format "notch %.3f um wide, at least a quarter of the die's %.3f um" $notch_width $width]
verdict [expr {$notch_height >= 0.4 * $height - 1e-6 && $notch_height < 0.4 * $height + 0.27}] \
    [format "notch %.3f um high, at least 40%% of the die's %.3f um" $notch_height $height]
set notch [list [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]]

set in_notch {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} { lappend in_notch [$inst getName] }
}
verdict [expr {![llength $in_notch]}] "no cell in the notch [lrange $in_notch 0 4]"
set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} { incr rows_in_notch }
}
verdict [expr {!$rows_in_notch}] "no row in the notch ($rows_in_notch)"
set straps_in_notch {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape {*}$notch]} { lappend straps_in_notch "[$net getName] ([um [$shape xMin]], [um [$shape yMin]])" }
        }
    }
}
verdict [expr {![llength $straps_in_notch]}] "no supply strap or via in the notch [lrange $straps_in_notch 0 2]"
set pins_in_notch {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[overlaps $shape {*}$notch]} { lappend pins_in_notch [$bterm getName] }
        }
    }
}
verdict [expr {![llength $pins_in_notch]}] "no pin in the notch [lrange [lsort -unique $pins_in_notch] 0 4]"

# partitions: orientation, order and channels
# The south row holds u_host0, 2, 4, 6 and 7 in R0, the north row u_host1, 3 and 5 in MX above
# u_host0, 2 and 4, so both rows face the spine with their pin edges.
proc partition {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        verdict 0 "partition $name is placed"
        exit 1
    }
    return $inst
}
set rows {south {u_host0 u_host2 u_host4 u_host6 u_host7} north {u_host1 u_host3 u_host5}}
set row_orient {south R0 north MX}
dict for {row names} $rows {
    set previous ""
    foreach name $names {
        set inst [partition $name]
        set box [$inst getBBox]
        verdict [expr {[$inst getOrient] eq [dict get $row_orient $row]}] "$name in the $row row is [$inst getOrient]"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            verdict [expr {$gap >= 0 && $gap <= 12.0}] [format "channel of %.3f um between [$previous getName] and $name" $gap]
            verdict [expr {[$box yMin] == [[$previous getBBox] yMin]}] "$name is in line with [$previous getName]"
        }
        set previous $inst
    }
}
foreach {north south} {u_host1 u_host0 u_host3 u_host2 u_host5 u_host4} {
    set upper [[partition $north] getBBox]
    set lower [[partition $south] getBBox]
    verdict [expr {[$upper xMin] == [$lower xMin] && [$upper yMin] > [$lower yMax]}] "$north stands above $south"
}
set south_top [[[partition u_host0] getBBox] yMax]
set north_bottom [[[partition u_host1] getBBox] yMin]
puts [format "info  spine %.3f um high" [um [expr {$north_bottom - $south_top}]]]

# pin sides
# Host ports lie on the south edge, host after host from the west; channel ports on the north edge
# west of the notch; APB on the west side of the notch, from its corner up to the die's edge.
proc pin_box {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set host_spans {}
set misplaced {host {} channel {} apb {}}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {[regexp {^host(\d)_} $name -> host]} {
        if {$y0 != [$die yMin]} { dict lappend misplaced host $name }
        if {![dict exists $host_spans $host]} { dict set host_spans $host [list $x0 $x1] }
        lassign [dict get $host_spans $host] low high
        dict set host_spans $host [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
    } elseif {[string match ch* $name]} {
        if {$y1 != [$die yMax] || $x1 > [lindex $notch 0]} { dict lappend misplaced channel $name }
    } elseif {[string match apb_* $name]} {
        if {$x1 != [lindex $notch 0] && abs($x1 - [lindex $notch 0]) > [dbu 0.2]} { dict lappend misplaced apb $name }
        if {$y0 < [lindex $notch 1]} { dict lappend misplaced apb $name }
    }
}
verdict [expr {![llength $unplaced]}] "every port has a pin [lrange $unplaced 0 4]"
verdict [expr {![llength [dict get $misplaced host]]}] "host pins on the south edge [lrange [dict get $misplaced host] 0 4]"
verdict [expr {![llength [dict get $misplaced channel]]}] "channel pins on the north edge west of the notch [lrange [dict get $misplaced channel] 0 4]"
verdict [expr {![llength [dict get $misplaced apb]]}] "APB pins on the notch's west side [lrange [lsort -unique [dict get $misplaced apb]] 0 4]"
set ordered [expr {[dict size $host_spans] == 8}]
for {set host 1} {$host < 8 && $ordered} {incr host} {
    if {[lindex [dict get $host_spans [expr {$host - 1}]] 1] >= [lindex [dict get $host_spans $host] 0]} { set ordered 0 }
}
verdict $ordered "host pins in host order from the west"

# layers
# Signals route on M1 to M7 and supplies use M8 and M9 above them.
set top_level [[$tech findLayer M7] getRoutingLevel]
# signal wires are read from the DEF's NETS section, layer names standing alone among the points
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high_layers [$layer getName] }
}
set high_signals {}
set def_file [open [setting DEF]]
set in_nets 0
set net_name ""
while {[gets $def_file line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
    foreach layer $high_layers {
        if {[regexp "\\s$layer\\s" $line]} { lappend high_signals $net_name }
    }
}
close $def_file
verdict [expr {![llength $high_signals]}] "no signal wire above M7 [lrange [lsort -unique $high_signals] 0 4]"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
verdict [expr {![llength $high_pins]}] "no signal pin above M7 [lrange $high_pins 0 4]"
set supply_layers {}
foreach net {VDD VSS} {
    set found {}
    set found_net [$block findNet $net]
    if {$found_net ne "NULL"} {
        foreach swire [$found_net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} { lappend found [[$shape getTechLayer] getName] }
            }
        }
    }
    set found [lsort -unique $found]
    verdict [expr {"M8" in $found && "M9" in $found}] "$net has straps on M8 and M9 ([join $found { }])"
}

# scan chains of the top: follow each from scan_in to scan_out, through the buffers and inverters
# that repair puts on the links
proc next_on_chain {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
                }
            }
        }
    }
    return {}
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { verdict 0 "flop [$inst getName] is a scan flop" }
}
set first [setting SCAN_FIRST_CHAIN]
set chained {}
for {set chain $first} {$chain < $first + [setting SCAN_CHAINS]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "scan_in\[$chain\] is connected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ends ""
    while {$net ne "NULL"} {
        lassign [next_on_chain $net] kind found
        if {$kind eq "port"} { set ends $found }
        if {$kind ne "flop" || [dict exists $chained [$found getName]]} break
        dict set chained [$found getName] $chain
        incr length
        set last $found
        set net [[$found findITerm QN] getNet]
    }
    verdict [expr {$ends eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $ends"
    verdict [expr {$length > 0 && $length <= [setting SCAN_CHAIN_LIMIT]}] "chain $chain holds $length flops"
    if {$last ne ""} {
        verdict [expr {![regexp {(?i)sync.*stage1} [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
    }
}
verdict [expr {[dict size $chained] == $flops}] "[dict size $chained] of the top's $flops scan flops are on a chain"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
exit 0
