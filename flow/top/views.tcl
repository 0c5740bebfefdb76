source flow/common.tcl

# One corner a session, as for the partition. The eight partitions are timed by their own view of
# the same corner, so that the top's arcs into and out of them carry the partition's checks and
# clock-to-output.
foreach lib [concat [setting VIEW_LIBS] [setting VIEW_HOST_LIB]] { read_liberty $lib }
read_db [setting STAGE_IN]
set block [ord::get_db_block]

# The constraints have no driving cell on the inputs, because the timing model would count its
# delay into every arc from an input.
set ::clock_tree_built 1
read_sdc [setting VIEW_SDC]
source [file join [setting PLATFORM_DIR] setRC.tcl]
set_propagated_clock [all_clocks]
set spef [setting VIEW_SPEF none]
if {$spef ne "none"} { read_spef $spef }

if {[setting VIEW_LIB none] ne "none"} {
    set corner [setting VIEW_CORNER]
    write_timing_model -library_name rre_top_$corner -cell_name rre_top [setting VIEW_LIB]
    puts [format "views: %s, mean clock arrival at the registers %.1f ps" [setting VIEW_LIB] [mean_clock_arrival clk]]
}

# abstract: pins as placed, every layer in use blocked over the die less the notch
# The writer blocks each layer over the whole die box, which would bar the management controller
# from the notch. Each such box is split into the band below the notch and the part west of it.
if {[setting VIEW_LEF none] ne "none"} {
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
            set notch [list [microns [$box xMin]] [microns [$box yMin]]]
        }
    }
    if {$notch eq ""} { error "no notch keep-out at the north-east corner of the die" }
    lassign $notch notch_x notch_y

    set whole [setting VIEW_LEF].whole
    write_abstract_lef -bloat_occupied_layers $whole
    set channel [open $whole]
    set text [read $channel]
    close $channel
    file delete $whole

    set die [$block getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    set split [format "RECT  0 0 %s %s ;\n     RECT  0 %s %s %s ;" $width $notch_y $notch_y $notch_x $height]
    set count 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*RECT\s+0\s+0\s+([0-9.]+)\s+([0-9.]+)\s*;} $line -> right top] && $right == $width && $top == $height} {
            set line "     $split"
            incr count
        }
        lappend lines $line
    }
    if {!$count} { error "the abstract has no layer blocked over the die box" }
    set channel [open [setting VIEW_LEF] w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts [format "views: %s, %d layers blocked outside the notch from (%.3f, %.3f)" [setting VIEW_LEF] $count $notch_x $notch_y]
}
