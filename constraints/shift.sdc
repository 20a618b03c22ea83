# CLOCKS

# The tester drives both clocks from one edge during shift, so they are timed together here.
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
# The layout's hold repair keeps some picoseconds in hand (flow/eco.tcl); without it the uncertainty is 8 ps.
set hold_in_hand [expr {[info exists ::hold_in_hand] ? $::hold_in_hand : 0}]
set_clock_uncertainty -hold [expr {8 + $hold_in_hand}] [all_clocks]

# MODE

# Every scan flop takes its scan input, so the chains are the only register paths.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so each reset port reaches its domain directly.
set_case_analysis 1 [get_ports scan_mode]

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
set half_period [expr {$shift_period / 2.0}]

# FUNCTIONAL PORTS

set west_in [get_ports {in_valid in_first in_last in_data* in_addr* in_count* in_tag* in_crc* st_ready rd_req_valid rd_req_addr* rd_req_tag* rd_rsp_ready}]
set west_out [get_ports {in_ready st_valid st_tag* st_nak rd_req_ready rd_rsp_valid rd_rsp_data* rd_rsp_tag* rd_rsp_err}]
set_input_delay {*}$core -max $half_period $west_in
set_input_delay {*}$core -min $port_min_delay $west_in
set_output_delay {*}$core -max $half_period $west_out
set_output_delay {*}$core -min $port_min_delay $west_out

set east_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set east_out [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready}]
set_input_delay {*}$core -max $half_period $east_in
set_input_delay {*}$core -min $port_min_delay $east_in
set_output_delay {*}$core -max $half_period $east_out
set_output_delay {*}$core -min $port_min_delay $east_out

set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg -max 5000 $reg_in
set_input_delay {*}$cfg -min $port_min_delay $reg_in
set_output_delay {*}$cfg -max 5000 $reg_out
set_output_delay {*}$cfg -min $port_min_delay $reg_out

# SCAN

# Every chain ends on clk_core registers, and the one that starts with the cfg_clk segment crosses to
# clk_core through its lockup latch, so the scan ports count from clk_core.
set scan_in [get_ports {scan_in*}]
set scan_out [get_ports {scan_out*}]
set_input_delay {*}$core -max 5000 $scan_in
set_input_delay {*}$core -min $port_min_delay $scan_in
set_output_delay {*}$core -max 5000 $scan_out
set_output_delay {*}$core -min $port_min_delay $scan_out

# RESETS

# The resets stay asynchronous in shift and reach their domains through the bypass, so each is bounded
# by half the shift period from its pin and has no hold check.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay -ignore_clock_latency $half_period -from $resets
set_false_path -hold -from $resets

# GATED HANDSHAKE OUTPUTS

# Every valid and ready output is ANDed with its domain's reset, which follows the pin through the bypass
# in this mode. That path must drop the output within one shift period, and the output budget comes on
# top, since the tester samples it as any other output.
set_max_delay [expr {$shift_period + $half_period}] -from [get_ports rst_core_n] -to [get_ports {in_ready st_valid rd_req_ready rd_rsp_valid m_axi_awvalid m_axi_wvalid m_axi_bready m_axi_arvalid m_axi_rready}]
set_max_delay [expr {$shift_period + 5000}] -from [get_ports rst_cfg_n] -to [get_ports reg_ack]

# REGISTER PORT CROSSING

# Every scan flop takes its scan input in shift, so no register captures a D input from the other
# clock. Those capture paths of the register-port crossing are still timed through D, and their hold
# is cut. The scan path through the lockup latch enters at SI and keeps its hold check.
set core_data_pins [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == D"]
set cfg_data_pins [get_pins -of_objects [all_registers -clock cfg_clk -cells] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks cfg_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks clk_core] -to $cfg_data_pins
