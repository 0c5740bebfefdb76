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

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# scan enable: held at 1 in shift and at 0 in func, so each mode times only its own path through the scan flops
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# the receiving cells' limit at SS, which the outputs' wires to the pins otherwise exceeded (358 ps)
set_max_transition 320 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the partitions' memories have a typical view only, so they get 10% where the partitions are read flat
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flat timing reads the partitions' registers with the top's, which would move the mean that the
# port budgets count from. It names the top register nearest the mean of the top's own registers,
# the reference that the top's flow and sign-off take.
if {[info exists ::port_reference_pin]} {
    set outside [list -clock clk -reference_pin $::port_reference_pin]
}

# The layout flow keeps some hold in hand at the ports by a minimum delay below 0, because flat
# timing reads port paths against one named register, as sign-off does, and found them up to 11 ps
# tighter than the flow did (top-17). Sign-off itself reads the ports at 0.
set port_min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

# host ports, wired straight to the partitions
set host_inputs [get_ports {host*_req_valid host*_req_data[*] host*_req_tag[*] host*_req_last host*_cpl_ready}]
set host_outputs [get_ports {host*_req_ready host*_cpl_valid host*_cpl_data[*] host*_cpl_tag[*] host*_cpl_status[*] host*_cpl_last}]
set_input_delay {*}$outside -max 400 $host_inputs
set_input_delay {*}$outside -min $port_min $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min $port_min $host_outputs

# channel ports
set channel_inputs [get_ports {ch*_req_credit ch*_cpl_valid ch*_cpl_last ch*_cpl_data[*] ch*_cpl_host[*] ch*_cpl_entry[*] ch*_cpl_beat[*] ch*_cpl_status[*]}]
set channel_outputs [get_ports {ch*_req_valid ch*_req_op ch*_req_last ch*_req_data[*] ch*_req_addr[*] ch*_req_host[*] ch*_req_entry[*] ch*_cpl_credit}]
set_input_delay {*}$outside -max 500 $channel_inputs
set_input_delay {*}$outside -min $port_min $channel_inputs
set_output_delay {*}$outside -max 500 $channel_outputs
set_output_delay {*}$outside -min $port_min $channel_outputs

# scan chains, the partitions' and the top's own, with 40% of the period outside
set scan [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $port_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $port_min [get_ports {scan_out[*]}]

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# crossings between apb_clk and clk
# The request and acknowledge of the four-phase handshake, and the core-in-reset level, pass
# two-flop synchronizers. The command and the read data are held stable until the other side has
# seen the synchronized level, so they are sampled two or more cycles after they settle. Each path
# is bounded to one clk period, with its clock latency left out, and has no hold check.
set apb_to_core [get_pins {u_cfg.u_req_sync.stage1*/D u_cfg.word_q*/D u_cfg.write_q*/D u_cfg.wdata_q*/D}]
set core_to_apb [get_pins {u_apb.u_ack_sync.stage1*/D u_apb.prdata_q*/D u_reset.u_core_in_reset_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks clk] -to $core_to_apb

# asynchronous resets
# rst_n and apb_rst_n are asynchronous and each enters only the first stage of its own
# synchronizer, so the path is bounded to one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset.u_core_sync.stage1*/D}]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_pins {u_reset.u_apb_sync.stage1*/D}]
set_false_path -hold -from [get_ports apb_rst_n]
