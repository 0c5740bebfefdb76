# Holds a placed partition and the flow's settings to the floorplan and scan targets of the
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
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
    read_def [setting DEF]
    source [setting OUTLINE]
} message]} {
    puts "FAIL  cannot read the design: $message"
    exit 1
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::scale} }

# settings against the targets
verdict [expr {[setting UTILIZATION] == 0.52}] "utilization setting [setting UTILIZATION] is 0.52"
verdict [expr {[setting ROUTING_LAYERS] eq "M1-M6"}] "routing layers [setting ROUTING_LAYERS] are M1-M6"
verdict [expr {[lsort [setting PIN_LAYERS]] eq {M3 M5}}] "pin layers [setting PIN_LAYERS] are M3 and M5"
verdict [expr {[setting SCAN_CHAINS] == 6}] "[setting SCAN_CHAINS] scan chains are 6"
verdict [expr {[setting SCAN_CHAIN_LIMIT] <= 2000}] "chain limit [setting SCAN_CHAIN_LIMIT] is at most 2000"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set derived [expr {($outline(cell_area) + $outline(scan_area) + $outline(macro_area)) / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($width - $outline(width)) < 0.001 && abs($height - $outline(height)) < 0.001}] \
    [format "die %.3f x %.3f um is the derived outline" $width $height]
verdict [expr {abs($derived - [setting UTILIZATION]) < 0.005}] \
    [format "synthesized cells, scan flops and memories fill %.1f%% of the outline" [expr {100 * $derived}]]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDF* [$master getName]]} { lappend flops $inst }
    if {[string match DFF* [$master getName]]} { verdict 0 "flop [$inst getName] is a scan flop" }
}
puts [format "info  placed utilization %.1f%% (cells, taps and buffers %.0f um2, memories %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}] $cell_area $macro_area \
    [expr {[um [$core dx]] * [um [$core dy]]}]]

# memories: orientation, pin edge, south edge, keep-outs
lassign [setting MACRO_HALO] halo_x halo_y
set rows [$block getRows]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MY}}] "$name is $orient, pins on a vertical edge"
    set halo [$inst getHalo]
    verdict [expr {$halo ne "NULL" && [um [$halo xMin]] >= $halo_x - 0.001 && [um [$halo yMin]] >= $halo_y - 0.001}] \
        "$name has a keep-out of at least $halo_x x $halo_y um"
    set keep_out [list [expr {[$box xMin] - round($halo_x * $scale)}] [expr {[$box yMin] - round($halo_y * $scale)}] \
        [expr {[$box xMax] + round($halo_x * $scale)}] [expr {[$box yMax] + round($halo_y * $scale)}]]
    set intruders 0
    foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [lindex $keep_out 2] && [$rbox xMax] > [lindex $keep_out 0] &&
            [$rbox yMin] < [lindex $keep_out 3] && [$rbox yMax] > [lindex $keep_out 1]} { incr intruders }
    }
    verdict [expr {!$intruders}] "no row enters the keep-out of $name"

    # the pin edge must face rows of logic, not the die edge or another memory
    set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set probe [expr {$orient eq "R0" ? $pin_x - round(($halo_x + 1.0) * $scale) : $pin_x + round(($halo_x + 1.0) * $scale)}]
    set facing 0
    foreach row $rows {
        set rbox [$row getBBox]
        if {$probe > [$rbox xMin] && $probe < [$rbox xMax] && [$rbox yMin] >= [$box yMin] && [$rbox yMax] <= [$box yMax]} { incr facing }
    }
    set needed [expr {int(([$box getDY] - 2 * $halo_y * $scale) / (0.27 * $scale)) - 1}]
    verdict [expr {$facing >= $needed}] "the pin edge of $name faces logic rows ($facing of $needed)"
}
set bottoms [lmap inst $macros { expr {[[$inst getBBox] yMin] == [$core yMin]} }]
verdict [expr {[llength [lsearch -all $bottoms 1]] * 2 >= [llength $macros]}] "memory columns stand on the south edge"
set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} { incr overlaps }
    }
}
verdict [expr {!$overlaps}] "memories do not overlap"

# pins
set off_edge {}
set off_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni [setting PIN_LAYERS]} { lappend off_layer "[$bterm getName] $layer" }
            if {[$shape yMax] != [$die yMax]} { lappend off_edge [$bterm getName] }
        }
    }
}
verdict [expr {![llength $off_edge]}] "all $signal_pins signal pins on the north edge [lrange $off_edge 0 4]"
verdict [expr {![llength $off_layer]}] "all signal pins on [setting PIN_LAYERS] [lrange $off_layer 0 4]"

# layers above the partition's stack
set top_layer [lindex [split [setting ROUTING_LAYERS] -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] [$layer getName]" }
        }
    }
}
verdict [expr {![llength $high]}] "no supply wire above $top_layer [lrange [lsort -unique $high] 0 4]"

# scan chains: follow each from scan_in to scan_out, through the buffers and inverters that
# repair puts on the links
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
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
                }
            }
        }
    }
    return {}
}

set chained {}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
verdict [expr {$chains == [setting SCAN_CHAINS]}] "$chains scan chains"
verdict [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops] scan flops are on a chain"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
exit 0
