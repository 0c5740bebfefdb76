source flow/top/stage.tcl
source flow/top/corners.tcl

open_corner_stage
read_sdc [setting DESIGN_SDC]
source [file join [setting PLATFORM_DIR] setRC.tcl]
set block [ord::get_db_block]
set_dont_use [setting DONT_USE]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the kit's estimate of clock wires is 51 ohm/um, and the tree's trunks run on M5 at 19 ohm/um
set_wire_rc -clock -layer M5
set_signal_wire_rc

# tree
# The partitions' pins at the far ends of the spine, 280 um west and 445 um east of the clock port,
# set the tree's insertion delay, since the top's registers are balanced to the partitions' own
# insertion behind them. Trunks of BUFx16f or BUFx24 and larger leaf clusters gave 30 to 70 ps more
# insertion than BUFx12 throughout, whose intrinsic delay is smaller (runs/top_clock_tree.rst).
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew 30 -apply_ndr root_only
report_cts -out_file [report_file cts.txt]
global_connect
detailed_placement

# partitions' clock pins
# The builder balances a partition's pin against the longest clock path of its timing view, which
# ends at the memories, so the partition's registers, at the view's mean insertion, were clocked
# 20 to 45 ps before the top's. Each pin gets buffers for the difference at SS, so both sides of the
# partitions' pins are clocked together.
read_built_constraints
estimate_parasitics -placement
align_partition_clocks $host_mean_insertion
detailed_placement

# repair against the tree's own arrivals, hold at both corners
read_built_constraints
estimate_parasitics -placement
report_clock_tree cts_clock_before_repair.txt
report_corner_timing cts_timing_before_repair.txt

repair_timing -setup -skip_remap
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
detailed_placement

# Hold of the scan links, which the functional mode leaves untimed with scan_en held at 0, is
# repaired in the shift mode, and the functional constraints are read again after it.
set ::SIGNOFF_MODE shift
read_built_constraints
estimate_parasitics -placement
report_corner_timing cts_shift_timing_before_repair.txt
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
detailed_placement
estimate_parasitics -placement
report_corner_timing cts_shift_timing.txt
set ::SIGNOFF_MODE func
read_built_constraints

check_placement -verbose
global_connect
check_supplies
check_slvt_share

# The resets are bounded by set_max_delay from their ports, which check_setup counts as untimed, so
# its report is kept for reading and does not stop the stage.
check_setup -verbose > [report_file check_setup.txt]

estimate_parasitics -placement
report_clock_tree cts_clock.txt
report_corner_timing cts_timing.txt
close_stage
write_def [file rootname [setting STAGE_OUT]].def
