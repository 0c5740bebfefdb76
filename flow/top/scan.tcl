source flow/top/stage.tcl

open_top_stage
set db [ord::get_db]
set block [ord::get_db_block]

# Each plain flop of the top becomes its scan twin under the same name, with the same clock, data
# and output nets and its enable on scan_en. The partitions are blocks and keep their own chains.
# Scan inputs stay open until the chains are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF|^DHL|^DLL} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped"

close_stage
