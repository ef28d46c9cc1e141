# oakham_encap scan shift mode

set shift_period 10000

# Clocks
create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name lite_clk -period $shift_period [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Paths between the two clocks
# The clock ports may arrive up to 20 ps apart at the block, so paths that cross between
# core_clk and lite_clk carry 20 ps more than the 30 and 10 ps that every path carries.
foreach {launch capture} {core_clk lite_clk lite_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -setup 50
    set_clock_uncertainty -from $launch -to $capture -hold 30
}

# Scan enable held high
# This is the shift mode, in which every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their own delays carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set lite_edge [at_mean_arrival lite_clk]
set port_budget [expr {0.50 * $shift_period}]

# Core clock ports, scan included
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid m_axis_tready icmp_axis_tready scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid icmp_axis_tdata* icmp_axis_tkeep* icmp_axis_tlast icmp_axis_tuser* icmp_axis_tvalid scan_out*}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI4-Lite ports
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite_edge -max $port_budget $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max $port_budget $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs

# Resets
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock lite_clk 0 [get_ports s_axil_aresetn]
set reset_inputs [get_ports {rst_n s_axil_aresetn}]

# Both resets are asserted asynchronously by the DPU and reach only the first stage of a
# two-flop reset_sync, so they are bounded to one core period in place of a port budget.
set_max_delay -ignore_clock_latency 980 -from $reset_inputs
# An asynchronous input has no hold requirement at its synchronizer.
set_false_path -hold -from $reset_inputs
