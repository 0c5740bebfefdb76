source flow/common.tcl

set kind [setting VIEWS_WRAPPER budgets]
if {$kind ni {budgets registered}} { error "VIEWS_WRAPPER must be budgets or registered, not $kind" }
set out [file join [setting VIEWS_OUT build/check_top_views] $kind]
set run [setting VIEWS_RUN unnamed]
set tolerance [setting VIEWS_TOLERANCE_PS 10.0]
set wrapper [file join $out rre_top_wrapper.v]
set port_list [file join $out ports.txt]

# The wrapper is timed flat and on the views, at SS and FF, each session alone, since with several
# corners loaded a clock's latency mixes them. Without VIEWS_SESSION this session writes the
# wrapper, starts the four and compares their slacks port by port.

# The wrapper "budgets" passes every port through with the budgets of the hand-off constraints,
# counted from the clock arrival that the flat session measures at their reference register, and
# flat, rre_top is itself the top, so that its port wires reach the ports. The wrapper "registered"
# puts a register on each port bit, clocked at the clock port.
if {![info exists ::env(VIEWS_SESSION)]} {
    file mkdir $out
    set view_ss [setting VIEWS_LIB_SS]
    if {![file isfile $view_ss]} { error "input $view_ss is missing" }
    read_liberty $view_ss
    set cells [get_lib_cells */rre_top]
    if {[llength $cells] != 1} { error "$view_ss holds no cell rre_top" }

    # budgets of the hand-off constraints, in ps after the reference register's clock
    set budgets {}
    set channel [open [setting VIEWS_SDC]]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*-reference_pin .*\[get_ports \{(\S+)\}\]$} \
                $line -> delay clock bound name]} {
            dict set budgets $name $bound [list $clock $delay]
        }
    }
    close $channel
    if {![dict size $budgets]} { error "no port delay counted from a reference register in [setting VIEWS_SDC]" }

    # ports, each with its clock and its delays; the resets are bounded inside the top alone
    set ports {}
    foreach pin [get_lib_pins -of_objects $cells] {
        set name [get_name $pin]
        if {$name in {clk apb_clk scan_en}} continue
        set direction [get_property $pin direction]
        if {$direction ni {input output}} { error "port $name of rre_top is $direction" }
        set clock [expr {[string match apb_* $name] ? "apb_clk" : "clk"}]
        set maximum -
        set minimum -
        if {[dict exists $budgets $name max] && [dict exists $budgets $name min]} {
            lassign [dict get $budgets $name max] clock maximum
            set minimum [lindex [dict get $budgets $name min] 1]
        }
        lappend ports [list $name $direction $clock $maximum $minimum]
    }
    set ports [lsort -dictionary -index 0 $ports]
    proc wire_name {name} { return "w_[string map {[ _ ] {}} $name]" }

    # wrapper
    set buses {}
    foreach port $ports {
        set name [lindex $port 0]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set inputs [lsearch -all -inline -index 1 $ports input]
    set outputs [lsearch -all -inline -index 1 $ports output]
    set channel [open $wrapper w]
    if {$kind eq "registered"} {
        puts $channel "module rre_top_wrapper (clk, apb_clk, scan_en, source, sink);"
        puts $channel "input clk;\ninput apb_clk;\ninput scan_en;"
        puts $channel "input \[[expr {[llength $inputs] - 1}]:0\] source;"
        puts $channel "output \[[expr {[llength $outputs] - 1}]:0\] sink;"
        foreach port $ports { puts $channel "wire [wire_name [lindex $port 0]];" }
        set index 0
        foreach port $inputs {
            lassign $port name direction clock
            puts $channel "DFFHQNx1_ASAP7_75t_R [wire_name $name]_reg (.CLK($clock), .D(source\[$index\]), .QN([wire_name $name]));"
            incr index
        }
        set index 0
        foreach port $outputs {
            lassign $port name direction clock
            puts $channel "DFFHQNx1_ASAP7_75t_R [wire_name $name]_reg (.CLK($clock), .D([wire_name $name]), .QN(sink\[$index\]));"
            incr index
        }
        set connections [list ".clk(clk)" ".apb_clk(apb_clk)" ".scan_en(scan_en)"]
        dict for {base bits} $buses {
            if {![llength $bits]} {
                lappend connections ".$base\([wire_name $base])"
            } else {
                set wires [lmap bit [lsort -integer -decreasing $bits] { wire_name "$base\[$bit\]" }]
                lappend connections ".$base\(\{[join $wires {, }]\})"
            }
        }
    } else {
        set names [list clk apb_clk scan_en {*}[dict keys $buses]]
        puts $channel "module rre_top_wrapper ([join $names {, }]);"
        puts $channel "input clk;\ninput apb_clk;\ninput scan_en;"
        dict for {base bits} $buses {
            set direction [lindex [lsearch -exact -inline -index 0 $ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]] 1]
            set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
            puts $channel "$direction $range$base;"
        }
        set connections [lmap name $names { format ".%s(%s)" $name $name }]
    }
    puts $channel "rre_top u_top ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    set channel [open $port_list w]
    foreach port $ports {
        lassign $port name direction clock maximum minimum
        puts $channel "$name $direction $clock $maximum $minimum [wire_name $name]_reg"
    }
    close $channel

    # sessions; the flat ones first, since they measure the clock arrival that the budgets count from
    set failed {}
    foreach model {flat view} {
        foreach corner {ss ff} {
            set name ${model}_$corner
            set ::env(VIEWS_SESSION) $model
            set ::env(VIEWS_CORNER) $corner
            file delete [file join $out $name.txt] [file join $out ${name}_reference.txt]
            set start [clock seconds]
            set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads [sta::thread_count] \
                -exit [info script] >& [file join $out $name.log]}]
            puts [format "%s: %s in %d s, log %s" $name [expr {$status ? "fail" : "done"}] \
                [expr {[clock seconds] - $start}] [file join $out $name.log]]
            if {$status || ![file exists [file join $out $name.txt]]} { lappend failed $name }
        }
    }
    unset ::env(VIEWS_SESSION) ::env(VIEWS_CORNER)
    if {[llength $failed]} {
        puts "views check fails: no slacks from [join $failed {, }], see $out"
        exit 1
    }

    # comparison, port by port
    proc group_of {name direction} {
        switch -regexp -- $name {
            {^host} { set group host }
            {^ch[0-9]} { set group channel }
            {^(rst_n|apb_rst_n)$} { set group reset }
            {^apb_} { set group APB }
            {^scan_} { set group scan }
        }
        return "$group [expr {$direction eq "input" ? "in" : "out"}]"
    }
    proc read_slacks {file} {
        set slacks {}
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 3} { dict set slacks [lindex $line 0] [lrange $line 1 2] }
        }
        close $channel
        return $slacks
    }
    set misses 0
    set rows {}
    set channel [open $port_list]
    set ports [lmap line [split [string trim [read $channel]] \n] { lrange $line 0 3 }]
    close $channel
    foreach check {{ss setup 0} {ss hold 1} {ff hold 1}} {
        lassign $check corner side column
        set view [read_slacks [file join $out view_$corner.txt]]
        set flat [read_slacks [file join $out flat_$corner.txt]]
        set groups {}
        foreach port $ports {
            lassign $port name direction clock maximum
            if {$kind eq "budgets" && $maximum eq "-"} continue
            set group [group_of $name $direction]
            if {![dict exists $view $name] || ![dict exists $flat $name]} { error "no $side slack of $name at $corner" }
            set a [lindex [dict get $view $name] $column]
            set b [lindex [dict get $flat $name] $column]
            if {![dict exists $groups $group]} { dict set groups $group [list Inf Inf 0.0 0 0 -] }
            lassign [dict get $groups $group] worst_view worst_flat gap count over where
            incr count
            if {$a eq "Inf" || $b eq "Inf"} {
                # a port timed on one side only is a miss
                if {$a ne $b} {
                    incr over
                    set gap Inf
                    set where $name
                }
            } else {
                set worst_view [expr {min($worst_view, $a)}]
                set worst_flat [expr {min($worst_flat, $b)}]
                set difference [expr {$a - $b}]
                if {abs($difference) > abs($gap)} {
                    set gap $difference
                    set where $name
                }
                if {abs($difference) > $tolerance} { incr over }
            }
            dict set groups $group [list $worst_view $worst_flat $gap $count $over $where]
        }
        foreach group [lsort [dict keys $groups]] {
            lassign [dict get $groups $group] worst_view worst_flat gap count over where
            incr misses $over
            lappend rows [format "%-6s %-6s %-12s %6d %9s %9s %8s %5d  %s" $corner $side $group $count \
                [format %.1f $worst_view] [format %.1f $worst_flat] [format %+.1f $gap] $over $where]
        }
    }

    set channel [open [file join $out summary.txt] w]
    puts $channel "# run $run, wrapper $kind, tolerance $tolerance ps, gap = view - flat"
    foreach corner {ss ff} {
        set reference [file join $out flat_${corner}_reference.txt]
        if {[file exists $reference]} {
            set source [open $reference]
            foreach line [split [string trim [read $source]] \n] { puts $channel "# $corner: $line" }
            close $source
        }
    }
    puts $channel [format "%-6s %-6s %-12s %6s %9s %9s %8s %5s  %s" corner check group ports view_wns flat_wns gap over largest_gap_at]
    foreach row $rows { puts $channel $row }
    close $channel
    puts [join $rows \n]
    if {$misses} {
        puts "views check fails: $misses port slacks differ from flat by more than $tolerance ps, see [file join $out summary.txt]"
        exit 1
    }
    puts "views check passes: every port slack within $tolerance ps of flat, see [file join $out summary.txt]"
    exit 0
}

set model [setting VIEWS_SESSION]
set corner [setting VIEWS_CORNER]
if {$model ni {view flat}} { error "VIEWS_SESSION must be view or flat, not $model" }
if {$corner ni {ss ff}} { error "VIEWS_CORNER must be ss or ff, not $corner" }

# inputs
set libs [setting [dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]]
if {$model eq "view"} {
    lappend libs [setting [dict get {ss VIEWS_LIB_SS ff VIEWS_LIB_FF} $corner]]
    set netlists [list $wrapper]
} else {
    lappend libs {*}[setting MACRO_LIBS]
    set top_spef [setting VIEWS_TOP_SPEF]
    set host_spef [setting VIEWS_HOST_SPEF]
    set netlists [list [setting VIEWS_HOST_NETLIST] [setting VIEWS_TOP_NETLIST]]
    if {$kind eq "registered"} { lappend netlists $wrapper }
}
foreach file [concat $libs $netlists] {
    if {![file isfile $file]} { error "input $file is missing" }
}
foreach lib $libs { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
set flat_top [expr {$model eq "flat" && $kind eq "budgets"}]
if {![link_design [expr {$flat_top ? "rre_top" : "rre_top_wrapper"}]]} { error "the design does not link" }
set top [expr {$flat_top ? "" : "u_top/"}]

if {$model eq "flat"} {
    if {$flat_top} {
        read_spef $top_spef
    } else {
        read_spef -path u_top $top_spef
    }
    foreach partition [get_cells -filter {ref_name == rre_host} ${top}*] {
        read_spef -path [get_full_name $partition] $host_spef
    }
}

# clocks, uncertainty, mode and derates of the top's constraints
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$model eq "flat"} {
    set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}
set_propagated_clock [all_clocks]

set channel [open [file join $out ports.txt]]
set lines [split [string trim [read $channel]] \n]
close $channel

# port budgets, from the arrival of each clock at the top register nearest the mean of the top's
# own registers, early for the minimum and late for the maximum delay; the outside register that
# takes an output is clocked at that arrival too
if {$kind eq "budgets"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 10 [all_outputs]

    set reference_file [file join $out flat_${corner}_reference.txt]
    if {$model eq "flat"} {
        set channel [open $reference_file.part w]
        foreach clock {clk apb_clk} {
            set pins {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                if {[get_property [get_cells -of_objects $pin] is_macro]} continue
                if {[string match u_host* [get_full_name $pin]]} continue
                lappend pins [list $pin [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
            }
            if {![llength $pins]} { error "no top register on $clock" }
            set mean [expr {[tcl::mathop::+ {*}[lmap item $pins { expr {([lindex $item 1] + [lindex $item 2]) / 2.0} }]] / [llength $pins]}]
            set best [lindex [lsort -real -index 0 [lmap item $pins {
                list [expr {abs(([lindex $item 1] + [lindex $item 2]) / 2.0 - $mean)}] {*}$item }]] 0]
            lassign $best gap pin early late
            puts $channel [format "%s %.2f %.2f %s mean %.2f over %d registers" $clock $early $late [get_full_name $pin] $mean [llength $pins]]
        }
        close $channel
        file rename -force $reference_file.part $reference_file
    }
    if {![file exists $reference_file]} { error "no clock arrival from the flat session at $corner" }

    # clock arrival at the registers behind each group of ports, and the slowest transition at an
    # output pin, for the integration notes
    if {$model eq "flat"} {
        set channel [open [file join $out flat_${corner}_port_clocks.txt] w]
        foreach {group patterns side} {
            "host in" {host*_req_* host*_cpl_ready} input
            "host out" {host*_req_ready host*_cpl_*} output
            "channel in" {ch*_req_credit ch*_cpl_*} input
            "channel out" {ch*_req_* ch*_cpl_credit} output
            "APB in" {apb_p*} input
            "APB out" {apb_p*} output
            "scan in" {scan_in*} input
            "scan out" {scan_out*} output} {
            set ports [get_ports -filter "direction == $side" $patterns]
            if {$side eq "input"} {
                set pins [get_fanout -from $ports -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $ports -startpoints_only -flat]
            }
            set early Inf
            set late -Inf
            set count 0
            foreach pin $pins {
                if {[string first / [get_full_name $pin]] < 0} continue
                set clock_pin ""
                foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
                    if {[get_name $candidate] eq "CLK"} { set clock_pin $candidate }
                }
                if {$clock_pin eq ""} continue
                set early [expr {min($early, [get_property $clock_pin arrival_min_rise])}]
                set late [expr {max($late, [get_property $clock_pin arrival_max_rise])}]
                incr count
            }
            set transition "- -"
            if {$side eq "output"} {
                set worst [lindex [lsort -real -decreasing -index 0 [lmap port $ports {
                    list [get_property $port slew_max] [get_full_name $port] }]] 0]
                set transition [format "%.1f %s" {*}$worst]
            }
            puts $channel [format "%-12s %6d %8.1f %8.1f %s" $group $count $early $late $transition]
        }
        close $channel
    }
    set channel [open $reference_file]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line clock early late
        set reference($clock) [list $early $late]
    }
    close $channel

    foreach line $lines {
        lassign $line name direction clock maximum minimum
        if {$maximum eq "-"} continue
        lassign $reference($clock) early late
        if {$direction eq "input"} {
            set_input_delay -clock $clock -max [expr {$late + $maximum}] [get_ports $name]
            set_input_delay -clock $clock -min [expr {$early + $minimum}] [get_ports $name]
        } else {
            set_output_delay -clock $clock -max [expr {$maximum - $late}] [get_ports $name]
            set_output_delay -clock $clock -min [expr {$minimum - $early}] [get_ports $name]
        }
    }
}

# The slack of a port is taken at the port, or, in the registered wrapper, at the register output
# that drives it or the register input that takes it.
proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} { return Inf }
    return [format %.2f $value]
}
set result [file join $out ${model}_$corner.txt]
set channel [open $result.part w]
foreach line $lines {
    lassign $line name direction clock maximum minimum register
    if {$kind eq "budgets"} {
        set object [get_ports $name]
    } else {
        set object [get_pins $register/[expr {$direction eq "input" ? "QN" : "D"}]]
    }
    set setup [expr {$corner eq "ss" ? [slack $object max] : "-"}]
    puts $channel "$name $setup [slack $object min]"
}
close $channel
file rename -force $result.part $result
puts "views check, $model at $corner: [llength $lines] ports"
