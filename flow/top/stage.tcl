source flow/common.tcl
source flow/top/settings.tcl

# The partition's timing view, when the partition flow has written it. Without it the partitions
# are bare abstracts and no path at their pins is timed, which the stage says.
proc read_host_library {} {
    if {[info exists ::env(HOST_LIB)] && [file exists $::env(HOST_LIB)]} {
        read_liberty $::env(HOST_LIB)
    } else {
        puts "WARNING: no timing view of rre_host, paths at the partitions' pins are not timed"
    }
}

# settings that only the place-and-route tool takes come from its hooks in tools/
proc apply_tool_settings {} {
    if {[info exists ::tool_settings(top)]} {
        uplevel #0 $::tool_settings(top)
    }
}

# Estimates of signal wires before routing
# The kit's estimate of 32 ohm/um is fitted to blocks of short wires on M2 and M3. The routed top's
# wires average 23 ohm/um (top-14: a fifth of their length on each of M4 and M7, a sixth on M6), and
# the spine's long wires lie on M4 to M7, so M4 stands for them; with the kit's figure the
# placement's repair put in repeaters that the routed wires did not need.
proc set_signal_wire_rc {} {
    set_wire_rc -signal -layer M4
}

proc open_top_stage {} {
    read_libraries
    read_host_library
    read_db [setting STAGE_IN]
    read_constraints
    set_signal_wire_rc
    apply_tool_settings
    file mkdir [setting REPORTS]
}
