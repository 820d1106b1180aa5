# ----------------------------------------------------------------------
# dcu_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# The tester shifts both domains at 25 MHz. The clocks stay asynchronous,
# since no chain crosses between them.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk     -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 1.2  [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk hclk}]

# Clocks stay ideal until the flow has built the tree and read this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift: the core reset comes from the pin, past its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# ======================================================================
# Derates and port loads
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set host_edge [at_mean_arrival hclk]

# ======================================================================
# Scan ports
# ======================================================================

# The tester gives each scan port a quarter of the shift period, for its
# own skew and the wiring to the block. Chains 0 to 6 run on core_clk and
# chain 7 on hclk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_scan_inputs
set_output_delay {*}$core_edge -max 10.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0  $core_scan_outputs

set_input_delay  {*}$host_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$host_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$host_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_edge -min 0.0  [get_ports {scan_out[7]}]

# ======================================================================
# core_clk: shot ports
# ======================================================================

# The functional budgets stay, since the neighbours are the same in test.
set shot_in_inputs   [get_ports {shot_in_valid shot_in_data[*]}]
set shot_out_outputs [get_ports {shot_out_valid shot_out_data[*]}]

set_input_delay  {*}$core_edge -max 3.3 $shot_in_inputs
set_input_delay  {*}$core_edge -min 0.0 $shot_in_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports shot_in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports shot_in_ready]

set_output_delay {*}$core_edge -max 4.2 $shot_out_outputs
set_output_delay {*}$core_edge -min 0.0 $shot_out_outputs
set_input_delay  {*}$core_edge -max 4.2 [get_ports shot_out_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports shot_out_ready]

# ======================================================================
# core_clk: core reset
# ======================================================================

# core_rst_n is held inactive by the tester while it shifts and reaches
# the core flops directly. Its input delay only names a clock for the checks.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
# Static during shift: the wire to the core flops is bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports core_rst_n]
# Static during shift: no edge of core_clk to hold against.
set_false_path -hold -from [get_ports core_rst_n]

# ======================================================================
# hclk: AHB-Lite host port and fabric reset
# ======================================================================

set ahb_inputs [get_ports {
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready
}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$host_edge -max 7.5 $ahb_inputs
set_input_delay  {*}$host_edge -min 0.0 $ahb_inputs
set_output_delay {*}$host_edge -max 7.5 $ahb_outputs
set_output_delay {*}$host_edge -min 0.0 $ahb_outputs

# hresetn is released on hclk, so recovery and removal are timed from it.
set_input_delay  {*}$host_edge -max 7.5 [get_ports hresetn]
set_input_delay  {*}$host_edge -min 0.0 [get_ports hresetn]

# ======================================================================
# Host bridge crossing
# ======================================================================

# The bridge holds address, write data and direction stable while its
# request is in flight and its read data while the acknowledge is, and
# both handshakes pass two-flop synchronizers.
set bridge_to_core [get_cells {
    u_host_bridge.request* u_host_bridge.host_write*
    u_host_bridge.host_addr* u_host_bridge.host_wdata*
}]
set bridge_to_host [get_cells {u_host_bridge.acknowledge* u_host_bridge.read_data*}]

# Held request word into the core: settled within one shift period, before the synchronized request is used.
set_max_delay -ignore_clock_latency 40.0 -from $bridge_to_core -to [get_clocks core_clk]
# Held request word into the core: the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from $bridge_to_core -to [get_clocks core_clk]
# Acknowledge and read data into the fabric: settled within one shift period, before the synchronized acknowledge is used.
set_max_delay -ignore_clock_latency 40.0 -from $bridge_to_host -to [get_clocks hclk]
# Acknowledge and read data into the fabric: the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from $bridge_to_host -to [get_clocks hclk]
