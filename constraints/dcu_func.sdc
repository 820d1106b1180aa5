# ----------------------------------------------------------------------
# dcu_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# The 140 MHz grade sets its own core clock before reading this file.
if {![info exists ::core_clk_period]} {
    set ::core_clk_period      8.333
    set ::core_clk_uncertainty 0.25
}

create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
create_clock -name hclk     -period 16.667 [get_ports hclk]

set_clock_uncertainty -setup $::core_clk_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# Clocks stay ideal until the flow has built the tree and read this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# The layout flow sets DCU_SCAN_FREE to leave both test inputs free, so
# that the shift paths get hold repair as well.
if {![info exists ::env(DCU_SCAN_FREE)] || !$::env(DCU_SCAN_FREE)} {
    # Functional mode: the reset synchronizers drive the core reset.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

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
# core_clk: shot input, west edge
# ======================================================================

set shot_in_inputs [get_ports {shot_in_valid shot_in_data[*]}]

set_input_delay  {*}$core_edge -max 3.3 $shot_in_inputs
set_input_delay  {*}$core_edge -min 0.0 $shot_in_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports shot_in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports shot_in_ready]

# ======================================================================
# core_clk: corrected output, east edge
# ======================================================================

set shot_out_outputs [get_ports {shot_out_valid shot_out_data[*]}]

set_output_delay {*}$core_edge -max 4.2 $shot_out_outputs
set_output_delay {*}$core_edge -min 0.0 $shot_out_outputs
set_input_delay  {*}$core_edge -max 4.2 [get_ports shot_out_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports shot_out_ready]

# ======================================================================
# core_clk: core reset
# ======================================================================

# core_rst_n is asserted asynchronously and released through the reset
# synchronizers. Its input delay only names a clock for the checks.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
# Asynchronous reset: the wire to the synchronizers is bounded to one core period.
set_max_delay -ignore_clock_latency $::core_clk_period -from [get_ports core_rst_n]
# Asynchronous reset: no edge of core_clk to hold against, and the synchronizers own the release.
set_false_path -hold -from [get_ports core_rst_n]

# ======================================================================
# hclk: AHB-Lite host port and fabric reset, south edge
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
# Scan ports
# ======================================================================

# The scan ports carry nothing in this mode. They get about a quarter of
# their chain's clock period so that no path through them is left untimed.
# Chains 0 to 6 run on core_clk and chain 7 on hclk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max 2.0 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

set_input_delay  {*}$host_edge -max 4.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$host_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_edge -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {scan_out[7]}]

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

# Held request word into the core: settled within one core period, before the synchronized request is used.
set_max_delay -ignore_clock_latency $::core_clk_period -from $bridge_to_core -to [get_clocks core_clk]
# Held request word into the core: the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from $bridge_to_core -to [get_clocks core_clk]
# Acknowledge and read data into the fabric: settled within one hclk period, before the synchronized acknowledge is used.
set_max_delay -ignore_clock_latency 16.667 -from $bridge_to_host -to [get_clocks hclk]
# Acknowledge and read data into the fabric: the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from $bridge_to_host -to [get_clocks hclk]
