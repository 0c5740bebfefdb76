source flow/common.tcl

# One corner a session: with several corners loaded, every view gets the slow corner's clock to
# output, which hides hold at the top.
foreach lib [concat [setting VIEW_LIBS] [setting MACRO_LIBS]] { read_liberty $lib }
read_db [setting STAGE_IN]

# The constraints have no driving cell on the inputs, because the timing model would count its
# delay into every arc from an input.
set tree [setting VIEW_TREE 0]
if {$tree} { set ::clock_tree_built 1 }
read_sdc [setting VIEW_SDC]
source [file join [setting PLATFORM_DIR] setRC.tcl]
if {$tree} { set_propagated_clock [all_clocks] }

set spef [setting VIEW_SPEF none]
if {$spef ne "none"} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

if {[setting VIEW_LIB none] ne "none"} {
    set corner [setting VIEW_CORNER]
    write_timing_model -library_name rre_host_$corner -cell_name rre_host [setting VIEW_LIB]
    set insertion [mean_clock_arrival clk]
    puts [format "views: %s, mean clock arrival at the registers %.1f ps" [setting VIEW_LIB] $insertion]

    # the top aligns its tree to this
    set channel [open [file rootname [setting VIEW_LIB]].insertion w]
    puts $channel [format %.1f $insertion]
    close $channel
}

# abstract: pins as placed, every layer up to M6 blocked over the die
if {[setting VIEW_LEF none] ne "none"} {
    write_abstract_lef -bloat_occupied_layers [setting VIEW_LEF]
}
