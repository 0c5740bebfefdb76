# gatesyn script for either level; tools/tools.mk passes the settings in the environment

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting THREADS 8]

# slow corner, every Vt given; the first library sets ps and fF, the macros' ns views come last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }
set blackbox_views {}
foreach lib [setting SYNTH_BLACKBOX_LIBS] {
    if {[file exists $lib]} {
        read_liberty $lib
        lappend blackbox_views $lib
    }
}
set_dont_use [setting SYNTH_DONT_USE]
read_lef [setting SYNTH_LEFS]

# registers keep their names, their polarity and their twins, so equivalence and scan find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS rst_n]

set options [list -top $top]
foreach dir [setting SYNTH_INCLUDES] { lappend options -include $dir }
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options [setting SYNTH_FILES]

# the constraints source the sign-off procedures from their own folder
read_sdc -read_dir [setting SIGNOFF_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt

# threshold mix; the specification allows at most 25% SLVT cells
set count {L 0 R 0 SL 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr count $vt
    } else {
        dict incr count other
    }
}
set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
set share [expr {$total ? 100.0 * [dict get $count SL] / $total : 0.0}]
set channel [open $out/vt.txt w]
puts $channel [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)  other %d" $total \
    [dict get $count L] [dict get $count R] [dict get $count SL] $share [dict get $count other]]
puts $channel "black-box views: [expr {[llength $blackbox_views] ? $blackbox_views : {none}}]"
close $channel
puts [format "synth: %d cells, SLVT %.1f%%" $total $share]
if {$share > [setting SYNTH_SLVT_LIMIT 25]} {
    puts stderr "synth: SLVT share [format %.1f $share]% is over the limit"
    exit 1
}
