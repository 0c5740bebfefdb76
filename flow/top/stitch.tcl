source flow/top/stage.tcl

open_top_stage
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# APB region
# The APB block and the APB side of the reset synchronizers stand in the slot west of the notch,
# next to their pins, where the placer would otherwise pull them towards the core registers. Only
# registers keep their names after synthesis, so the region holds the registers, and their logic
# follows them. The region is kept in the database for the placement stage.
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

# first placement, for the scan order only
global_placement -density $place_density -skip_io

# scan chains
# The flops on clk are cut into vertical strips of equal count, one chain each, west to east, and
# each strip is walked up in bands of eight rows, turning at each band, one clock gate's flops after
# another. The tree reaches the completion entries' gates up to 50 ps apart at FF, and a chain that
# went from one gate's flops to another's at every step took a hold buffer on about every link. The flops on apb_clk go
# last, all in the chain whose strip holds their middle, so that only that chain changes clock,
# once, from clk to apb_clk, whose short tree leaves that link with hold in hand. No chain may end
# on a synchronizer's first stage, whose output must feed its second stage alone.
set first_chain [setting SCAN_FIRST_CHAIN]
set chains [setting SCAN_CHAINS]
set limit [setting SCAN_CHAIN_LIMIT]
set band [expr {8 * $row_height}]
set synchronizer_first {(?i)sync.*stage1}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port whose clock reaches a flop, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# the clock gate whose output clocks a flop, or none
proc clock_gate {iterm} {
    set net [$iterm getNet]
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
            return [[$candidate getInst] getName]
        }
    }
    return ""
}

# a strip's flops behind each clock gate, and those without one, each walked in bands in turn,
# the groups from west to east
proc gate_order {flops band} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
        set order [concat $order [band_order [lindex $group 1] $band]]
    }
    return $order
}

# a strip walked up in bands, turning at each
proc band_order {flops band} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order {}
    set turn 0
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {$turn} {
            set row [lreverse $row]
        }
        set turn [expr {!$turn}]
        foreach flop $row {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    switch -- [clock_source [$inst findITerm CLK]] {
        clk { lappend core_flops [list $inst $x $y [clock_gate [$inst findITerm CLK]]] }
        apb_clk { lappend apb_flops [list $inst $x $y [clock_gate [$inst findITerm CLK]]] }
        default { error "flop [$inst getName] is clocked from neither clk nor apb_clk" }
    }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $chains))}]
if {$per_chain + [llength $apb_flops] > $limit} {
    error "$total flops need chains of [expr {$per_chain + [llength $apb_flops]}], over the limit of $limit"
}

set core_flops [lsort -real -index 1 $core_flops]
set apb_flops [lsort -real -index 1 $apb_flops]
set apb_middle [lindex $apb_flops [expr {[llength $apb_flops] / 2}] 1]
set apb_chain [expr {$chains - 1}]
for {set index 0} {$index < $chains - 1} {incr index} {
    set east [lindex $core_flops [expr {($index + 1) * $per_chain - 1}] 1]
    if {$apb_middle <= $east} {
        set apb_chain $index
        break
    }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open [report_file scan_chains.txt] w]
for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first_chain + $index}]
    set strip [lrange $core_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set order [gate_order $strip $band]
    set apb_count 0
    if {$index == $apb_chain} {
        set order [concat $order [gate_order $apb_flops $band]]
        set apb_count [llength $apb_flops]
    }
    if {[regexp $synchronizer_first [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # scan_in to the first flop, each output to the next flop's scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set link 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN] "scan_chain${chain}_link$link"]
        incr link
    }

    # the last output drives scan_out through a buffer, in place of the tie that held it low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set held [$scan_out getNet]
    $scan_out disconnect
    if {$held ne "NULL" && ![llength [$held getBTerms]]} {
        set loads [lmap iterm [$held getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {![llength $loads]} {
            foreach iterm [$held getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $held
        }
    }
    set out_name "scan_out\[$chain\]"
    if {[$block findNet $out_name] ne "NULL"} {
        set out_name "scan_chain${chain}_out"
    }
    set out_net [odb::dbNet_create $block $out_name]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain: [llength $order] flops, $apb_count on apb_clk, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
close $report
global_connect
puts "scan: $total flops in $chains chains of at most [expr {$per_chain + [llength $apb_flops]}], from scan_in\[$first_chain\]"

close_stage
