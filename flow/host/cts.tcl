source flow/common.tcl
source flow/host/corners.tcl

open_corner_stage
read_sdc [setting DESIGN_SDC]
source [file join [setting PLATFORM_DIR] setRC.tcl]
set block [ord::get_db_block]
set_partition_layers

# the kit's estimate of clock wires is 51 ohm/um, and the tree's trunks run on M5 at 19 ohm/um
set_wire_rc -clock -layer M5

# memories off the clock during the tree
# The tree builder gives the memories a tree of their own, which clocks them well before the
# registers and costs hold buffers on every path into them. Their clock pins are taken off the
# net here and hung on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_clocks $iterm
    }
}
foreach iterm $memory_clocks { $iterm disconnect }
puts "cts: [llength $memory_clocks] memory clock pins taken off [$clock_net getName]"

# tree
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew 30 -apply_ndr root_only
report_cts -out_file [report_file cts.txt]

# memories onto the register tree
# Each memory gets a buffer of its own beside the leaf buffer nearest its clock pins, driven from
# that leaf's input net, so that its clock arrives with the registers' around it.
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# leaf buffers that reach the root through buffers alone, not through a clock gate
set leaves {}
set front [list $clock_net]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        set out_net [$out getNet]
        if {$out_net eq "NULL"} continue
        lappend front $out_net
        foreach load [$out_net getITerms] {
            if {[is_register_clock $load]} {
                lappend leaves $inst
                break
            }
        }
    }
}
if {![llength $leaves]} { error "no leaf buffer of the register tree found" }

set memories {}
foreach iterm $memory_clocks { dict lappend memories [$iterm getInst] $iterm }
set index 0
dict for {memory pins} $memories {
    lassign [iterm_centre [lindex $pins 0]] x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clk_memory_buffer$index"]
    set net [odb::dbNet_create $block "clk_memory$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
puts "cts: $index memories hung on the register tree, [llength $leaves] leaf buffers"

# repair against the tree's own arrivals
read_built_constraints
estimate_parasitics -placement
report_clock_tree cts_clock_before_repair.txt

repair_timing -setup
# Hold is repaired to 6 ps beyond the constraints' 8 ps, because the same paths time a few
# picoseconds worse in the flat timing of the top.
repair_timing -hold -hold_margin 6
detailed_placement

check_placement -verbose
global_connect
check_supplies
check_constraints
check_slvt_share

estimate_parasitics -placement
report_clock_tree cts_clock.txt
report_corner_timing cts_timing.txt
close_stage
