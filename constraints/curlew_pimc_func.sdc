# Curlew-PIMC functional mode
# Times in ps, capacitance in fF
# A grade file (constraints/curlew_pimc_grade_standard.sdc or _fast.sdc) must be read ahead of this one. It gives
# the clk_core period and the setup uncertainties, and without it the first line below stops the read.
set core_period $::curlew_grade(clk_core_period)
set quarter_period [expr {4 * $core_period}]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $::curlew_grade(clk_core_setup) [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half and clk_quarter
# The divider clock gates pass one clk_core pulse in two or in four, so each divided clock is created on its gate output.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins {u_clkgen.u_half_gate.u_cell/GCLK}]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins {u_clkgen.u_quarter_gate.u_cell/GCLK}]
set_clock_uncertainty -setup $::curlew_grade(clk_half_setup) [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup $::curlew_grade(clk_quarter_setup) [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120.0 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# test_mode low closes the divider gates' test enables and puts hclk on the hclk tree.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data at every scan flop.
set_case_analysis 0 [get_ports scan_en]
# test_mode low blocks clk_core at the hclk mux, which OpenSTA does not infer through the AND-OR cell.
set_disable_timing -from A1 -to Y [get_cells {u_clkgen.u_hclk_mux.u_cell}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs and register files have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Through-bus and alignment on clk_core
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {dl_in[*] align_pulse}]
set core_outputs [get_ports {dl_out[*] clk_phase[*]}]
set_input_delay {*}$outside -max 470 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 470 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Tx tap on clk_half
set outside [at_mean_arrival clk_half]
set tx_inputs [get_ports {tx_tdata[*] tx_tvalid}]
set tx_outputs [get_ports tx_tready]
set_input_delay {*}$outside -max 850 $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs
set_output_delay {*}$outside -max 850 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# Rx stream and decode return on clk_quarter
set outside [at_mean_arrival clk_quarter]
set rx_inputs [get_ports {rx_in_data[*] rx_in_valid}]
set rx_outputs [get_ports {rx_out_data[*] rx_out_valid}]
set_input_delay {*}$outside -max 1500 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max 1500 $rx_outputs
set_output_delay {*}$outside -min 0 $rx_outputs
set decode_inputs [get_ports {dec_data[*] dec_valid}]
set decode_outputs [get_ports dec_ready]
set_input_delay {*}$outside -max 2000 $decode_inputs
set_input_delay {*}$outside -min 0 $decode_inputs
set_output_delay {*}$outside -max 1900 $decode_outputs
set_output_delay {*}$outside -min 0 $decode_outputs

# AHB-Lite slave on hclk
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 2000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1800 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Asynchronous reset
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports rst_n]
# rst_n only enters its two-flop synchronizers on clk_core and hclk, so one clk_core period bounds it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n is asynchronous, so its hold checks mean nothing.
set_false_path -hold -from [get_ports rst_n]

# Scan inputs
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports {scan_in[*]}]
# scan_in only reaches the scan data pins, unused while scan_en is low, so one clk_core period bounds each chain head.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
# scan_in is static in this mode, and chain heads sit in every domain, so it has no hold check here.
set_false_path -hold -from [get_ports {scan_in[*]}]

# Configuration handshake between hclk and clk_quarter
# Request data is held stable until the synchronized acknowledge, so one clk_quarter period bounds it.
set_max_delay -ignore_clock_latency $quarter_period -from [get_clocks hclk] -to [get_clocks clk_quarter]
# hclk is asynchronous to clk_quarter, so the request side has no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_quarter]
# The response and the reset state are held or synchronized on hclk, so one clk_quarter period bounds them.
set_max_delay -ignore_clock_latency $quarter_period -from [get_clocks clk_quarter] -to [get_clocks hclk]
# clk_quarter is asynchronous to hclk, so the response side has no hold check.
set_false_path -hold -from [get_clocks clk_quarter] -to [get_clocks hclk]
