# CLOCKS
create_clock -name clk -period 7.143 [get_ports clk]
set_clock_uncertainty -setup 0.214 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.400 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks hclk]

# MODE
# Functional mode: the chip ties the test controls low, which also selects the reset synchronizers and opens the SRAM enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# sensor stream, west edge
set sensor_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$clk_edge -max 3.1 $sensor_inputs
set_input_delay {*}$clk_edge -min 0.0 $sensor_inputs
set_output_delay {*}$clk_edge -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports s_axis_tready]

# pixel stream, east edge
set pixel_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$clk_edge -max 3.8 $pixel_outputs
set_output_delay {*}$clk_edge -min 0.0 $pixel_outputs
set_input_delay {*}$clk_edge -max 3.8 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports m_axis_tready]

# host, north edge
set host_inputs [get_ports {ahb_hsel ahb_haddr* ahb_hwrite ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set host_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$hclk_edge -max 6.0 $host_inputs
set_input_delay {*}$hclk_edge -min 0.0 $host_inputs
set_output_delay {*}$hclk_edge -max 6.0 $host_outputs
set_output_delay {*}$hclk_edge -min 0.0 $host_outputs

# test, south edge: chains 0 to 15 shift on clk, chain 16 on hclk
set test_inputs [get_ports {test_mode scan_en}]
set test_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_inputs [get_ports "scan_in\[$chain\]"]
  lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 3.0 $test_inputs
set_input_delay {*}$clk_edge -min 0.0 $test_inputs
set_output_delay {*}$clk_edge -max 3.0 $test_outputs
set_output_delay {*}$clk_edge -min 0.0 $test_outputs
set_input_delay {*}$hclk_edge -max 3.0 [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_edge -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_edge -max 3.0 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_edge -min 0.0 [get_ports {scan_out[16]}]

# RESETS
# rst_n and hresetn assert asynchronously and are released through u_rst_clk and u_rst_hclk, so they have no port budget. Their delay to the synchronizers is bounded by one compute period.
set_max_delay -ignore_clock_latency 7.143 -from [get_ports {rst_n hresetn}]
# The synchronizers retime the release, so the reset pins have no hold check against either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in an isp_sync_2ff first stage or carries a bridge payload that is held while the handshake crosses, so only its delay is bounded, to one compute period.
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the host side: request, address, write data and the host reset state.
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between the two clocks. The synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, for paths from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
