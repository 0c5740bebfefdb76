# Stages from the clock tree on time setup at SS and hold at SS and FF in one session, with the
# partition's timing view of each corner.
proc read_corner_libraries {} {
    define_corners ss ff
    foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS] [setting HOST_LIB_SS]] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat [setting FAST_LIBS] [setting MACRO_LIBS] [setting HOST_LIB_FF]] {
        read_liberty -corner ff $lib
    }
}

# Hold is repaired to 6 ps beyond the constraints' 8 ps, because paths into the partitions time a
# few picoseconds worse flat than on their timing views. Only ends that miss it are repaired; the
# repair's own padding of ends that meet it had put about 11,000 buffers on the scan links and the
# partitions' outputs.
set hold_margin 6

# further hold kept at the clk ports, where sign-off's reading was up to 11 ps tighter (top-17)
set flow_port_hold_margin 10

# mean clock insertion of the partition's registers at SS, from its timing view's session
set channel [open [setting HOST_INSERTION_SS]]
set host_mean_insertion [string trim [read $channel]]
close $channel

# delay buffers ahead of each partition's clock pin, one for each 15 ps by which its registers,
# at the given mean insertion behind the pin, are clocked before the top's
proc align_partition_clocks {insertion} {
    set block [ord::get_db_block]
    set top_mean [mean_clock_arrival clk ss]
    foreach partition $::partitions {
        set name [lindex $partition 0]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set early [expr {$top_mean - $arrival - $insertion}]
        set count [expr {max(0, int(round($early / 15.0)))}]
        set box [[[$block findInst $name] findITerm clk] getBBox]
        set x [ord::dbu_to_microns [$box xCenter]]
        set y [ord::dbu_to_microns [$box yCenter]]
        set y [expr {$y > $::north_y ? $y - 3.0 : $y + 3.0}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name/clk] -location [list $x $y] \
                -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay
        }
        puts [format "%s/clk at %.1f ps, registers %.1f ps before the top's at %.1f ps: %d delay buffers" \
            $name $arrival $early $top_mean $count]
    }
}

proc open_corner_stage {} {
    read_corner_libraries
    read_db [setting STAGE_IN]
    apply_tool_settings
    file mkdir [setting REPORTS]
}

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read
# after the flag is set. The kit's RC script would set the clock wires back to its estimate, so
# the clock wires are set again after it.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    set ::port_hold_margin $::flow_port_hold_margin
    read_sdc [setting DESIGN_SDC]
    source [file join [setting PLATFORM_DIR] setRC.tcl]
    set_wire_rc -clock -layer M5
    set_signal_wire_rc
    set_propagated_clock [all_clocks]
}

# Arrival of clk at the top's registers and at each partition's clock pin, behind which the
# partition's own tree adds the insertion delay of its timing view.
proc report_clock_tree {name} {
    set file [report_file $name]
    report_clock_latency -digits 1 > $file
    foreach corner {ss ff} {
        report_clock_skew -scenes $corner -digits 1 >> $file
        report_clock_skew -hold -scenes $corner -digits 1 >> $file
    }
    set channel [open $file a]
    foreach corner {ss ff} {
        puts $channel [format "mean arrival at the top's registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
    foreach partition $::partitions {
        set name [lindex $partition 0]
        puts $channel [format "latest arrival at %s/clk: %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
    }
    close $channel
}

proc report_corner_timing {name} {
    set file [report_file $name]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    foreach corner {ss ff} {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $file
    }
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    foreach corner {ss ff} {
        report_check_types -min_delay -scenes $corner -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    puts [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# The rows hold cells of all three thresholds, and each needs fillers of its own.
proc place_fillers {} {
    set fillers {}
    foreach vt {L R SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
}
