source flow/common.tcl

open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and straps; the M6 straps are the partition's supply pins, which the top joins from M7
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Each register file draws about 2.4 mA through its M4 rails. M5 straps at a third of the core
# pitch over the columns hold its own drop to about 1.2 mV, against 3.3 mV at the core pitch.
# The halo must be given and small: the default takes the keep-out of the floorplan, and a
# stacked neighbour's keep-out then drops the vias to the rails along the edge between them.
set memory_pitch [expr {$strap_pitch / 3}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x64} \
    -halo {0.02 0.02 0.02 0.02}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# The grid also makes supply pins of the rail and strap ends at the die edge. The pins are rebuilt
# from the M6 straps alone, where the top joins them from M7.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach old [$bterm getBPins] {
        set pin [odb::dbBPin_create $bterm]
        foreach box [$old getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M6"} {
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        $pin setPlacementStatus FIRM
        odb::dbBPin_destroy $old
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

close_stage
