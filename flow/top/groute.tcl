source flow/top/stage.tcl

open_top_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_route -allow_congestion -verbose -congestion_report_file [report_file congestion.rpt]

# repair on the global routes' parasitics, where long spine wires are timed by their layers, and
# route again the nets that it changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -skip_remap
detailed_placement
global_route -end_incremental -allow_congestion
global_connect
set guide_file [report_file route.guide]
write_guides $guide_file

# setup and hold on the global routes' parasitics
estimate_parasitics -global_routing
set timing [report_file routed_timing.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [format "routed_timing.txt: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# crossbar wires across the spine
# Every net's guides on the horizontal layers inside the spine are joined per layer and gcell row,
# and counted where they cross vertical cuts of the spine, against the tracks of that layer in the
# spine's height at the cut. The worst cut is the one that the spine's height was planned for.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spine_bottom_dbu [ord::microns_to_dbu [expr {$south_y + $host_height}]]
set spine_top_dbu [ord::microns_to_dbu $north_y]
set notch_top_dbu [ord::microns_to_dbu $notch_y]
set notch_x_dbu [ord::microns_to_dbu $notch_x]
set cut_layers {M2 M4 M6}

set guides [open $guide_file]
set spans [dict create]
while {[gets $guides line] >= 0} {
    if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
        if {$line ne "(" && $line ne ")"} {
            set net $line
        }
        continue
    }
    if {$layer ni $cut_layers || $y0 < $spine_bottom_dbu || $y1 > $spine_top_dbu || $x1 - $x0 <= $y1 - $y0} continue
    dict lappend spans [list $net $layer $y0] [list $x0 $x1]
}
close $guides

set events [dict create]
dict for {key intervals} $spans {
    set layer [lindex $key 1]
    set intervals [lsort -integer -index 0 $intervals]
    lassign [lindex $intervals 0] start end
    foreach interval [lrange $intervals 1 end] {
        lassign $interval x0 x1
        if {$x0 <= $end} {
            set end [expr {max($end, $x1)}]
        } else {
            dict lappend events $layer [list $start 1] [list $end -1]
            set start $x0
            set end $x1
        }
    }
    dict lappend events $layer [list $start 1] [list $end -1]
}

proc tracks_between {layer bottom top} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set count 0
    foreach y [$grid getGridY] {
        if {$y >= $bottom && $y < $top} {
            incr count
        }
    }
    return $count
}

set cut_step [ord::microns_to_dbu 5.0]
set first [ord::microns_to_dbu [expr {$core_west + 2.5}]]
set last [ord::microns_to_dbu [expr {$core_east - 2.5}]]
set cuts {}
for {set x $first} {$x <= $last} {incr x $cut_step} {
    lappend cuts $x
}
set demand [dict create]
foreach layer $cut_layers {
    set sorted [lsort -integer -index 0 [dict get $events $layer]]
    set count 0
    set index 0
    foreach x $cuts {
        while {$index < [llength $sorted] && [lindex $sorted $index 0] <= $x} {
            incr count [lindex $sorted $index 1]
            incr index
        }
        dict set demand $layer $x $count
    }
}

set report [open [report_file spine_cuts.txt] w]
puts $report [format "%9s %7s %7s %7s %7s %8s %6s" x_um M2 M4 M6 wires tracks use_pct]
set worst {0 0 0 0}
foreach x $cuts {
    set top [expr {$x > $notch_x_dbu ? $notch_top_dbu : $spine_top_dbu}]
    set wires 0
    set tracks 0
    set row {}
    foreach layer $cut_layers {
        set wires [expr {$wires + [dict get $demand $layer $x]}]
        set tracks [expr {$tracks + [tracks_between $layer $spine_bottom_dbu $top]}]
        lappend row [dict get $demand $layer $x]
    }
    set use [expr {100.0 * $wires / $tracks}]
    puts $report [format "%9.1f %7d %7d %7d %7d %8d %6.1f" [ord::dbu_to_microns $x] {*}$row $wires $tracks $use]
    if {$wires > [lindex $worst 1]} {
        set worst [list [ord::dbu_to_microns $x] $wires $tracks $use]
    }
}
close $report
puts [format "spine: worst cut at x = %.1f um, %d wires on M2, M4 and M6 against %d tracks (%.1f%%)" {*}$worst]

close_stage
write_def [file rootname [setting STAGE_OUT]].def
