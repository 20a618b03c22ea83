# CLOCKS

# clk_core runs at 1.2 GHz. CORE_PERIOD (ps) in the environment times the same design for another grade.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 833}]
set cfg_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
# The layout's hold repair keeps some picoseconds in hand (flow/eco.tcl); without it the uncertainty is 8 ps.
set hold_in_hand [expr {[info exists ::hold_in_hand] ? $::hold_in_hand : 0}]
set_clock_uncertainty -hold [expr {8 + $hold_in_hand}] [all_clocks]

# MODE

# Scan is off in functional mode, so the scan muxes and the reset bypass hold their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use only while scan_mode is low.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros come with a typical view only, so they carry twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT REFERENCES

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival cfg_clk]
# The layout's last hold repair times the port paths a few picoseconds early (flow/eco.tcl).
set port_min_delay [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

# INGRESS, STATUS AND READ (WEST)

set west_in [get_ports {in_valid in_first in_last in_data* in_addr* in_count* in_tag* in_crc* st_ready rd_req_valid rd_req_addr* rd_req_tag* rd_rsp_ready}]
set west_out [get_ports {in_ready st_valid st_tag* st_nak rd_req_ready rd_rsp_valid rd_rsp_data* rd_rsp_tag* rd_rsp_err}]
set_input_delay {*}$core -max 410 $west_in
set_input_delay {*}$core -min $port_min_delay $west_in
set_output_delay {*}$core -max 410 $west_out
set_output_delay {*}$core -min $port_min_delay $west_out

# AXI4 MANAGER (EAST)

set east_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set east_out [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready}]
set_input_delay {*}$core -max 500 $east_in
set_input_delay {*}$core -min $port_min_delay $east_in
set_output_delay {*}$core -max 500 $east_out
set_output_delay {*}$core -min $port_min_delay $east_out

# REGISTER PORT (SOUTH)

set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg -max 5000 $reg_in
set_input_delay {*}$cfg -min $port_min_delay $reg_in
set_output_delay {*}$cfg -max 5000 $reg_out
set_output_delay {*}$cfg -min $port_min_delay $reg_out

# SCAN (SOUTH)

# Every chain ends on clk_core registers, so the scan ports count from clk_core.
set scan_in [get_ports {scan_in*}]
set scan_out [get_ports {scan_out*}]
set_input_delay {*}$core -max [expr {$core_period / 2.0}] $scan_in
set_input_delay {*}$core -min $port_min_delay $scan_in
set_output_delay {*}$core -max [expr {$core_period / 2.0}] $scan_out
set_output_delay {*}$core -min $port_min_delay $scan_out

# RESETS

# Both resets are asserted asynchronously and released through a two-flop synchronizer, so each is
# bounded by one clk_core period from its pin and has no hold check.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# REGISTER PORT CROSSING

# The four-phase handshake crosses through two-flop synchronizers, and the held address, data and read
# data stay still while the other side samples them. Each direction is bounded by one clk_core period
# so that the held words settle before the synchronized request or acknowledge can use them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# The crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# GATED HANDSHAKE OUTPUTS

# Every valid and ready output is ANDed with its domain's synchronized reset. In func the reset pins reach
# these outputs only through the synchronizer flops' clear arcs, which the timer does not trace, and the
# rest of that path is the synchronizer's register-to-output path, timed with the output budget. So func
# has no reset-to-output bound; shift.sdc keeps one, where scan_mode passes the pin straight through.
