# Tuolumne-NPRACH scan shift mode

# Times in ps, loads in fF, as the ASAP7 libraries give them.

# Core clock, shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan_en high because this mode only shifts. The functional mode holds it low.
set_case_analysis 1 [get_ports scan_en]

# Drive every input, clocks included, from a small buffer of the block's own Vt.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Load every output with 4 fF, about one gate input of the neighbouring block and 20 um of wire.
set_load 4 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much because their Liberty is a typical view used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Functional ports keep their functional budgets, so that no port is left unconstrained.

# Tone input on clk
set tone_inputs [get_ports {tone_valid tone_data[*]}]
set_input_delay {*}$core_clock -max 400 $tone_inputs
set_input_delay {*}$core_clock -min 0 $tone_inputs
set_output_delay {*}$core_clock -max 400 [get_ports tone_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tone_ready]

# Reports on clk
set_input_delay {*}$core_clock -max 356 [get_ports report_ready]
set_input_delay {*}$core_clock -min 0 [get_ports report_ready]
set report_outputs [get_ports {report_valid report_data[*]}]
set_output_delay {*}$core_clock -max 356 $report_outputs
set_output_delay {*}$core_clock -min 0 $report_outputs

# Fronthaul bus on clk
set fronthaul_inputs [get_ports {fh_in_valid fh_in_data[*]}]
set_input_delay {*}$core_clock -max 356 $fronthaul_inputs
set_input_delay {*}$core_clock -min 0 $fronthaul_inputs
set fronthaul_outputs [get_ports {fh_out_valid fh_out_data[*]}]
set_output_delay {*}$core_clock -max 356 $fronthaul_outputs
set_output_delay {*}$core_clock -min 0 $fronthaul_outputs

# APB on pclk
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chains 0 to 14 on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Scan chain 15 on pclk
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# Bound each reset input to the functional core period, as in functional mode, because
# it enters a two-flop synchronizer of its own domain. The bound keeps the first stage near
# its pin and leaves the second stage nearly a full period to resolve.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Check no hold on the reset inputs because they are asynchronous to every clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the crossings from pclk to clk to the functional core period. Each is a request or flush
# toggle into a synchronizer, or data held stable until the synchronized request is seen
# two or more core cycles later, so the bound leaves at least a cycle of margin.
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Bound the crossings from clk to pclk to the functional core period. Each is an acknowledge into a
# synchronizer, or a status snapshot held until the synchronized acknowledge is seen two
# pclk cycles later.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Check no hold from pclk to clk because the clocks are asynchronous and every crossing
# is synchronized or held.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Check no hold from clk to pclk, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
