# Top level, functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]

# Hold the test mode off
# scan_mode is tied low in functional use. Without this the clock mux passes
# clk through its A1 arc as well, and clk_lite's source latency would follow
# the undivided path.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan shift off
# scan_en is 0 in functional use. Mode shift leaves it free, so shift and
# capture paths are timed there at the test clock.
set_case_analysis 0 [get_ports scan_en]

# Leave the chain ends to mode shift
# scan_in feeds only SI pins, of the top's chains and of the engines', and
# with scan_en at 0 none of them is selected, so a scan_in bit reaches no
# register and scan_out changes no result. The ports carry data only while
# shifting, at 200 MHz in mode shift. Their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# AXI4-Lite clock, divided by two at the clock mux and forwarded
set clock_mux [get_pins u_clock_divider/u_clock_mux/Y]
create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 $clock_mux
create_generated_clock -name s_axil_aclk -source $clock_mux -divide_by 1 \
  [get_ports s_axil_aclk]

set_clock_uncertainty -setup 28 [get_clocks {clk clk_lite s_axil_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_lite s_axil_aclk}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the reorder banks further, since they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port loads and drivers
set_load 4 [all_outputs]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
if { ![info exists ::timing_model] || !$::timing_model } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl

# Streams, results, reset and scan ports on clk
set core_inputs [get_ports {tx_axis_tdata* tx_axis_tkeep* tx_axis_tuser* tx_axis_tlast tx_axis_tvalid \
                              rx_axis_tdata* rx_axis_tkeep* rx_axis_tuser* rx_axis_tlast rx_axis_tvalid \
                              tx_res_ready rx_res_ready rst_n scan_en scan_mode scan_in*}]
set core_outputs [get_ports {tx_axis_tready rx_axis_tready tx_res_data* tx_res_valid \
                               rx_res_data* rx_res_valid scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 425 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 470 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite against the forwarded clock at its pin
set lite_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* \
                              s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* \
                              s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid \
                               s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay -clock s_axil_aclk -max 750 $lite_inputs
set_input_delay -clock s_axil_aclk -min 0 $lite_inputs
set_output_delay -clock s_axil_aclk -max 750 $lite_outputs
set_output_delay -clock s_axil_aclk -min 0 $lite_outputs

# Give the AXI4-Lite output registers a full s_axil_aclk cycle
# They are clocked by clk so that a joint reset, which stops clk_lite, still
# clears them. They load only at the clk edge that raises clk_lite and clear
# only at edges of a divider clear before its last one, which the RTL asserts
# (a_port_between, a_port_restart in csum_lite_regs). Their data therefore
# changes once per s_axil_aclk cycle, on the edge that the master sees. They
# are the only clk registers that drive these outputs or that these inputs
# reach, besides the reset synchronizer, so the paths are named by clock: the
# flow's scan swap replaces the registers and would leave a cell list empty.
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to $lite_outputs
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $lite_outputs
set_multicycle_path -setup 2 -end -from $lite_inputs -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from $lite_inputs -to [get_clocks clk]

# Leave the divider's reset synchronizer untimed from its port
# s_axil_aresetn changes after s_axil_aclk, which lags clk at the synchronizer
# by the divider and its tree. The synchronizer's first stage may sample it
# late or go metastable, and its second stage resolves that before the
# divider clear.
set_false_path -from [get_ports s_axil_aresetn] -to [get_cells u_lite_reset_sync/first_q*]
