source flow/common.tcl

# The constraints of one mode as the timer reads them on the final layout, with the port budgets'
# reference register and every mode switch resolved, so that they can be read without the
# project's scripts.
foreach lib [setting SDC_LIBS] { read_liberty $lib }
read_db [setting STAGE_IN]
read_spef [setting SDC_SPEF]

set ::SIGNOFF_MODE [setting SDC_MODE]
set ::clock_tree_built 1
read_sdc [setting DESIGN_SDC]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [setting SDC_OUT]
puts [format "sdc: %s, mode %s, clk %.0f ps" [setting SDC_OUT] $::SIGNOFF_MODE [get_property [get_clocks clk] period]]
