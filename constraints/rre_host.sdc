# units: ps, fF

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
set period [dict get {func 1000 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is 1 in shift and 0 in func, so each mode times only its own path through the scan flops
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the two memories have a typical view only, so they get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top wires the host ports straight to its own, whose budget is 400 ps. The partition takes
# 600 ps, so that the top keeps 200 ps for the unbuffered wire over the partitions from the die
# edge to the pin and for the skew between its registers and the partition's.
set host_inputs [get_ports {host_req_valid host_req_data[*] host_req_tag[*] host_req_last host_cpl_ready}]
set host_outputs [get_ports {host_req_ready host_cpl_valid host_cpl_data[*] host_cpl_tag[*] host_cpl_status[*] host_cpl_last}]
set_input_delay {*}$outside -max 600 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 600 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# The completion ready decides the output buffer's next state, and the top's wire to it over the
# partitions left the top 61 ps short at 600 ps after routing, so it gets 680 ps.
set_input_delay {*}$outside -max 680 [get_ports host_cpl_ready]

# The other ports face a register of the top across the spine. The top keeps 60% of the period
# for that register's clock to output or setup, the spine wire and its repeaters, the column mux
# or decode and the skew between the two levels' trees, and the partition keeps the rest less the
# uncertainty.
set spine [expr {0.6 * $period}]

# lanes
set lane_inputs [get_ports {lane*_req_grant lane*_cpl_valid lane*_cpl_data[*] lane*_cpl_entry[*] lane*_cpl_beat[*] lane*_cpl_status[*] lane*_cpl_last}]
set lane_outputs [get_ports {lane*_req_pending lane*_req_write lane*_req_valid lane*_req_data[*] lane*_req_op lane*_req_addr[*] lane*_req_entry[*] lane*_req_last lane*_cpl_credit}]
set_input_delay {*}$outside -max $spine $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $spine $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# configuration and status
set config_inputs [get_ports {cfg_enable cfg_tbl_we cfg_tbl_re cfg_tbl_index[*] cfg_tbl_wdata[*]}]
set config_outputs [get_ports {cfg_tbl_rvalid cfg_tbl_rdata[*] host_fatal}]
set_input_delay {*}$outside -max $spine $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $spine $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# core reset, from the top's last reset register
set_input_delay {*}$outside -max $spine [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $spine [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $spine [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
