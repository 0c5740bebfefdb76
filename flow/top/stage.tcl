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

proc open_top_stage {} {
    read_libraries
    read_host_library
    read_db [setting STAGE_IN]
    read_constraints
    file mkdir [setting REPORTS]
}
