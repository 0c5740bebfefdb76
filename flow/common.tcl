proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "setting $name is missing"
}

# options that only the place-and-route tool takes come from its hooks in tools/
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

proc tool_options {command} {
    if {[info exists ::tool_options($command)]} { return $::tool_options($command) }
    return {}
}

proc read_libraries {} {
    foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] { read_liberty $lib }
}

proc read_physical {} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
}

proc read_constraints {} {
    read_sdc [setting DESIGN_SDC]
    source [file join [setting PLATFORM_DIR] setRC.tcl]
}

# a stage starts from the database of the one before
proc open_stage {} {
    read_libraries
    read_db [setting STAGE_IN]
    read_constraints
    file mkdir [setting REPORTS]
}

proc close_stage {} {
    write_db [setting STAGE_OUT]
}

proc report_file {name} {
    file join [setting REPORTS] $name
}

# signals and clocks route from M2 to the top of the level's stack; M1 holds the cells' pins
proc set_layers {} {
    set top [lindex [split [setting ROUTING_LAYERS] -] 1]
    set_routing_layers -signal M2-$top -clock M2-$top
}

# setup at the slow corner, with the constraints' derates and uncertainty
proc report_placed_timing {name} {
    estimate_parasitics -placement
    set file [report_file $name]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    puts [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# the scan flop that replaces a plain one, or nothing
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(SL|L|R)$} $master_name -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# every supply pin on a supply net of its kind, also those of cells that the repairs added
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins are open, such as [lrange $open 0 4]" }
}

# no port or endpoint without timing
proc check_constraints {} {
    check_setup -verbose > [report_file check_setup.txt]
    if {![check_setup]} { error "the constraints leave ports or endpoints untimed, see [report_file check_setup.txt]" }
}

# the specification allows at most 25% SLVT cells, and setup repair swaps thresholds
proc check_slvt_share {} {
    set count {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr count $vt }
    }
    set total [tcl::mathop::+ {*}[dict values $count]]
    set share [expr {100.0 * [dict get $count SL] / $total}]
    set channel [open [report_file vt.txt] w]
    puts $channel [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $total \
        [dict get $count L] [dict get $count R] [dict get $count SL] $share]
    close $channel
    if {$share > 25.0} { error [format "SLVT cells are %.1f%% of all cells" $share] }
}
