# Times in ps, capacitances in fF (ASAP7 library units)
source /opt/signoff/sdc.tcl

# CLOCKS
# The core period is the speed grade's, in ps: 870 for the 1.15 GHz grade and 943 for the 1.06 GHz one. Each sign-off
# configuration sets CORE_PERIOD_PS in its functional mode, and make exports it to the flow. Nothing defaults it.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  error "func.sdc: CORE_PERIOD_PS is not set, so the core period of the grade is unknown"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "func.sdc: CORE_PERIOD_PS is '$core_period', not a period in ps"
}
create_clock -name core_clk -period $core_period [get_ports clk]
set fabric_period 2000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional operation runs with scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set east_inputs [get_ports {list_ready wb_valid wb_last wb_data[*] cmd_valid cmd_ctu_x[*] cmd_ctu_y[*] cmd_region[*] cmd_avail[*] cmd_slice_start}]
set east_outputs [get_ports {list_valid list_last list_data[*] wb_ready cmd_ready}]
set west_inputs [get_ports {col_valid col_data[*] col_ctu_x[*] col_ctu_y[*]}]
set west_outputs [get_ports col_ready]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

# A timing model would count the port drivers into its arcs, so it is written with the ports undriven.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]
set_load 3.0 $east_outputs
set_load 10.0 $west_outputs

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry a wider derate.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# EAST EDGE, MODE-DECISION ENGINE
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 377 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 424 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# WEST EDGE, COLLOCATED FILL
set_input_delay {*}$core_outside -max 519 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 519 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# NORTH EDGE, AHB-LITE
# hresetn is deasserted on an hclk edge, so it is timed as an AHB input.
set fabric_outside [at_mean_arrival hclk]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN PORTS
# The chains carry nothing in functional mode, where scan_en is held low. The ports keep the budget that the
# tester gives them in shift mode, 40% of the period on each side.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {0.4 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max [expr {0.4 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# CORE RESET
# rst_n is asynchronous and enters only through the reset synchronizer, so it is bounded to one core period
# in place of a port budget and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The commit handshake and the status bits cross between core_clk and hclk through synchronizers, and the core
# copies the shadow registers only while the handshake holds them still. Each crossing path is bounded to one core
# period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
