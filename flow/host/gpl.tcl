source flow/common.tcl

open_stage
set block [ord::get_db_block]
set_layers

# first placement, for the scan order only
set density 0.62
global_placement -density $density -skip_io

# scan chains
# The flops are cut into vertical strips of equal count, one chain each, and each strip is walked
# up in bands of four rows, turning at each band, so that neighbours in a chain are neighbours on
# the die. No chain may end on a synchronizer's first stage, whose output must feed its second
# stage alone.
set chains [setting SCAN_CHAINS]
set limit [setting SCAN_CHAIN_LIMIT]
set band [expr {4 * 0.27}]
set synchronizer_first {(?i)sync.*stage1}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set total [llength $flops]
set per_chain [expr {int(ceil(double($total) / $chains))}]
if {$per_chain > $limit} {
    error "$total flops need chains of $per_chain, over the limit of $limit"
}

set flops [lsort -real -index 1 $flops]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open [report_file scan_chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set bands {}
    foreach flop $strip {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order {}
    set turn 0
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {$turn} { set row [lreverse $row] }
        set turn [expr {!$turn}]
        foreach flop $row { lappend order [lindex $flop 0] }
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
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN] "scan_chain${chain}_link$index"]
        incr index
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
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $held
        }
    }
    set out_name "scan_out\[$chain\]"
    if {[$block findNet $out_name] ne "NULL"} { set out_name "scan_chain${chain}_out" }
    set out_net [odb::dbNet_create $block $out_name]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain: [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
close $report
global_connect
puts "scan: $total flops in $chains chains of at most $per_chain"

close_stage
