# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TEST CONTROLS
# The tester holds scan mode on throughout, which bypasses the reset synchronizers, opens every clock gate
# and holds the SRAMs disabled.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds scan enable on while shifting, so every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk ports
set clk_inputs [get_ports {smp_valid smp_frame smp_data[*] res_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 20.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set clk_outputs [get_ports {hop_valid hop_tone[*] hop_freq[*] res_tdata[*] res_tvalid res_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 20.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# pclk ports
# Chain 7 holds the pclk flip-flops.
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set_input_delay {*}$pclk_outside -max 20.0 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_output_delay {*}$pclk_outside -max 20.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

# resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# CROSSINGS
# clk and pclk come from separate tester channels and stay asynchronous in shift. Crossings keep the
# functional bound of one clk period from clk to pclk.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# A synchronized crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation from pclk to clk either.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In scan mode both resets bypass their synchronizers and reach every flip-flop asynchronously, so their
# paths keep the one-period bound.
set_max_delay 6.944 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
