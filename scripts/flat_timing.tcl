source flow/common.tcl

set out [setting FLAT_OUT build/flat_timing]
set run [setting FLAT_RUN unnamed]
set columns {mode corner setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing unannotated_loaded unannotated_unloaded result}

# Each mode and corner is timed in a session of its own, because with several corners loaded a
# clock's latency mixes them. Without FLAT_MODE this session only starts the four and collects
# their summary lines.
if {![info exists ::env(FLAT_MODE)]} {
    file mkdir $out
    set lines {}
    set failed {}
    foreach mode {func shift} {
        foreach corner {ss ff} {
            set name ${mode}_$corner
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            file delete [file join $out $name summary.txt]
            set start [clock seconds]
            set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads [sta::thread_count] \
                -exit [info script] >& [file join $out $name.log]}]
            puts [format "%s: %s in %d s, log %s" $name [expr {$status ? "fail" : "pass"}] \
                [expr {[clock seconds] - $start}] [file join $out $name.log]]
            if {$status} { lappend failed $name }
            set line "$mode $corner [lrepeat [expr {[llength $columns] - 3}] -] error"
            if {[file exists [file join $out $name summary.txt]]} {
                set channel [open [file join $out $name summary.txt]]
                set line [string trim [lindex [split [read $channel] \n] end-1]]
                close $channel
            }
            lappend lines $line
        }
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

    set channel [open [file join $out summary.txt] w]
    puts $channel "# run $run"
    puts $channel [join $columns " "]
    foreach line $lines { puts $channel $line }
    close $channel
    puts [join $lines \n]
    if {[llength $failed]} {
        puts "flat timing fails in [join $failed {, }], see [file join $out summary.txt]"
        exit 1
    }
    exit 0
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} { error "FLAT_MODE must be func or shift, not $mode" }
if {$corner ni {ss ff}} { error "FLAT_CORNER must be ss or ff, not $corner" }
set session [file join $out ${mode}_$corner]
file mkdir $session

# inputs
set top_netlist [setting FLAT_TOP_NETLIST build/top/final.v]
set top_spef [setting FLAT_TOP_SPEF build/top/final.spef]
set host_netlist [setting FLAT_HOST_NETLIST build/host/final.v]
set host_spef [setting FLAT_HOST_SPEF build/host/final.spef]
set sdc [setting FLAT_SDC constraints/rre_top.sdc]
set libs [concat [setting [dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]] [setting MACRO_LIBS]]
foreach file [concat $top_netlist $top_spef $host_netlist $host_spef $sdc $libs] {
    if {![file isfile $file]} { error "input $file is missing" }
}

foreach lib $libs { read_liberty $lib }
read_verilog $host_netlist
read_verilog $top_netlist
if {![link_design rre_top]} { error "rre_top does not link" }

# Fill, decap and tap cells have no timing view and stay empty. Any other empty cell would hide
# its paths.
set missing {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[get_property $instance liberty_cell] ni {"" NULL}} continue
    set master [get_property $instance ref_name]
    if {![string match {FILLER*} $master] && ![string match {DECAP*} $master] && ![string match {TAPCELL*} $master]} {
        dict incr missing $master
    }
}
if {[dict size $missing]} { error "cells without a timing view: $missing" }

# partition instances
# A port that the top names and the partition lacks, or a width that differs, leaves a pin of
# the instance without an outside net.
set partitions [lsort -dictionary [lmap instance [get_cells -filter {ref_name == rre_host} *] { get_full_name $instance }]]
if {![llength $partitions]} { error "no instance of rre_host in rre_top" }
set port_count [llength [get_pins [lindex $partitions 0]/*]]
foreach partition $partitions {
    set pins [get_pins $partition/*]
    set open [lmap pin $pins { if {[$pin net] ne "NULL"} continue; get_full_name $pin }]
    if {[llength $pins] != $port_count || [llength $open]} {
        error "$partition has [llength $pins] pins for $port_count, open: [lrange $open 0 9]"
    }
}

# parasitics
read_spef $top_spef
foreach partition $partitions { read_spef -path $partition $host_spef }

# A loaded driver without parasitics would be timed as an ideal wire, so none is allowed beyond
# FLAT_UNANNOTATED_LIMIT. Drivers without loads, such as unused adder carry outputs, have no wire
# in the extraction and are only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {Found *} $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && ([llength [get_pins -quiet -of_objects $net -filter {direction == input}]]
                                      || [llength [get_ports -quiet -of_objects $net]]))} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
set channel [open [file join $session annotation.txt] w]
puts $channel [string trim $annotation]
puts $channel "loaded drivers without parasitics: [llength $loaded]"
foreach name $loaded { puts $channel "  $name" }
puts $channel "drivers without loads or parasitics: $unloaded"
close $channel

# constraints
# The SDC selects the mode from SIGNOFF_MODE, and counts port budgets from the tree's mean
# arrival once it is built. It also gives the memories' typical-only views their 10% derate.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $typical_only] != 2} { error "the memories' views are not loaded, so their derate is not set" }

# clock arrival
# The SDC counts port budgets from the mean clk arrival over every register it sees. Read flat,
# that takes in the partitions' registers, while the top's own flow and sign-off, which see each
# partition as one macro, take the top's registers alone. The constraints are read again with the
# top register nearest the mean of the top's own as the reference, and the report gives both means.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    expr {[llength $pins] ? $sum / [llength $pins] : 0.0}
}
set top_clock_pins {}
set host_clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {[string match u_host* [get_full_name $pin]]} {
        lappend host_clock_pins $pin
    } else {
        lappend top_clock_pins $pin
    }
}
set channel [open [file join $session clock.txt] w]
puts $channel [format "mean clk arrival at %d top registers: %.1f ps" [llength $top_clock_pins] [mean_arrival $top_clock_pins]]
puts $channel [format "mean clk arrival at %d partition registers: %.1f ps" [llength $host_clock_pins] [mean_arrival $host_clock_pins]]
puts $channel [format "mean clk arrival at all of them: %.1f ps" [mean_arrival [concat $top_clock_pins $host_clock_pins]]]
set top_mean [mean_arrival $top_clock_pins]
set reference ""
set gap Inf
foreach pin $top_clock_pins {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {abs($arrival - $top_mean) < $gap} {
        set gap [expr {abs($arrival - $top_mean)}]
        set reference $pin
    }
}
if {$reference eq ""} { error "no top register on clk to count the port budgets from" }
set ::port_reference_pin $reference
puts $channel [format "port reference: %s, %.1f ps from the top's mean" [get_full_name $reference] $gap]
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]

# endpoints and boundary pins
set top_registers {}
set host_registers {}
foreach register [all_registers] {
    if {[string match u_host* [get_full_name $register]]} {
        lappend host_registers $register
    } else {
        lappend top_registers $register
    }
}
set host_inputs [get_pins -filter {direction == input} u_host*/*]
set host_outputs [get_pins -filter {direction == output} u_host*/*]

# paths
set checks [dict get {ss {max min} ff min} $corner]
set file [file join $session paths.txt]
set channel [open $file w]
puts $channel "run $run, mode $mode, corner $corner"
close $channel
foreach check $checks {
    set side [dict get {max setup min hold} $check]
    set fields [dict get {max {slew cap fanout} min {slew}} $check]
    foreach {title options} [list \
        "worst $side paths" {} \
        "$side, top register into a partition" [list -from $top_registers -through $host_inputs] \
        "$side, partition out to a top register" [list -through $host_outputs -to $top_registers] \
        "$side, top input port into a partition" [list -from [all_inputs] -through $host_inputs] \
        "$side, partition out to a top output port" [list -through $host_outputs -to [all_outputs]] \
        "$side, inside a partition" [list -from $host_registers -to $host_registers]] {
        set channel [open $file a]
        puts $channel "\n$title\n"
        close $channel
        report_checks -path_delay $check {*}$options -group_path_count 5 -fields $fields -digits 1 >> $file
    }
}

# summary
set figures [dict create setup_wns_ps - setup_tns_ps - setup_failing - hold_wns_ps - hold_tns_ps - hold_failing -]
set misses {}
foreach check $checks {
    set side [dict get {max setup min hold} $check]
    set worst [sta::worst_slack -$check]
    set failing [sta::endpoint_violation_count $check]
    dict set figures ${side}_wns_ps [format %.1f $worst]
    dict set figures ${side}_tns_ps [format %.1f [sta::total_negative_slack -$check]]
    dict set figures ${side}_failing $failing
    if {$worst < 0} { lappend misses [format "%s slack %.1f ps at %d endpoints" $side $worst $failing] }
}
set limit [setting FLAT_UNANNOTATED_LIMIT 0]
if {[llength $loaded] > $limit} { lappend misses "[llength $loaded] loaded drivers without parasitics" }
set result [expr {[llength $misses] ? "fail" : "pass"}]
set line [list $mode $corner {*}[dict values $figures] [llength $loaded] $unloaded $result]
set channel [open [file join $session summary.txt] w]
puts $channel "# run $run"
puts $channel [join $columns " "]
puts $channel [join $line " "]
close $channel
puts [join $line " "]

if {[llength $misses]} {
    puts "flat timing, $mode at $corner: [join $misses {, }], see $session"
    exit 1
}
