# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks hclk]

# MODE
# Scan shift: test_mode bypasses the reset synchronizers and forces every SRAM enable low.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

# compute side: streams, test controls, reset and chains 0 to 15
set compute_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready test_mode scan_en rst_n}]
set compute_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend compute_inputs [get_ports "scan_in\[$chain\]"]
  lappend compute_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 10.0 $compute_inputs
set_input_delay {*}$clk_edge -min 0.0 $compute_inputs
set_output_delay {*}$clk_edge -max 10.0 $compute_outputs
set_output_delay {*}$clk_edge -min 0.0 $compute_outputs

# host side: AHB, interrupt, reset and chain 16
set host_inputs [get_ports {ahb_hsel ahb_haddr* ahb_hwrite ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready hresetn scan_in[16]}]
set host_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq scan_out[16]}]
set_input_delay {*}$hclk_edge -max 10.0 $host_inputs
set_input_delay {*}$hclk_edge -min 0.0 $host_inputs
set_output_delay {*}$hclk_edge -max 10.0 $host_outputs
set_output_delay {*}$hclk_edge -min 0.0 $host_outputs

# CLOCK CROSSINGS
# The tester runs clk and hclk from separate channels, and no chain mixes them. Paths between them are the functional crossings, which end in isp_sync_2ff first stages or carry held bridge payloads, so only their delay is bounded.
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the host side.
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between the two clocks. The synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, for paths from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
