source flow/top/stage.tcl

open_top_stage

# M8 and M9 have no resistance in the platform; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each partition draws its estimated power, spread by the solver over the partition's supply pins.
# The top's own cells draw what the timer gives them at its default activity.
set host_power [expr {[setting HOST_POWER_MW] / 1000.0}]
foreach partition $partitions {
    set_pdnsim_inst_power -inst [lindex $partition 0] -power $host_power
}
set_pdnsim_net_voltage -net VDD -voltage [setting SUPPLY_V]
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size

foreach net {VDD VSS} {
    set voltages [report_file ir_[string tolower $net].csv]
    analyze_power_grid -net $net -source_type BUMPS -voltage_file $voltages

    # worst drop at the partitions and at the top's own cells, apart
    set supply [expr {$net eq "VDD" ? [setting SUPPLY_V] : 0.0}]
    set worst [dict create partitions 0.0 cells 0.0]
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set kind [expr {[string match u_host* $instance] ? "partitions" : "cells"}]
        set drop [expr {abs($voltage - $supply)}]
        if {$drop > [dict get $worst $kind]} {
            dict set worst $kind $drop
        }
    }
    close $file
    puts [format "%s: worst drop %.2f mV (%.2f%%) at the top's cells, %.2f mV (%.2f%%) at the partitions" $net \
        [expr {1000 * [dict get $worst cells]}] [expr {100 * [dict get $worst cells] / [setting SUPPLY_V]}] \
        [expr {1000 * [dict get $worst partitions]}] [expr {100 * [dict get $worst partitions] / [setting SUPPLY_V]}]]
}
