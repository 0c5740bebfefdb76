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

proc open_top_stage {} {
    read_libraries
    read_host_library
    read_db [setting STAGE_IN]
    read_constraints
    apply_tool_settings
    file mkdir [setting REPORTS]
}
