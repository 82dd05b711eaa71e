# CLOCKS
create_clock -name clk -period 6.944 [get_ports clk]
create_clock -name pclk -period 20.833 [get_ports pclk]

set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TEST CONTROLS
# Scan is off in functional operation, so the scan muxes and the clock gates' test enables are held inactive.
set_case_analysis 0 [get_ports scan_mode]
# The shift path into every flip-flop is unused in functional operation.
set_case_analysis 0 [get_ports scan_en]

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

# sample bus
set sample_inputs [get_ports {smp_valid smp_frame smp_data[*]}]
set_input_delay {*}$clk_outside -max 3.5 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# tone update
set tone_outputs [get_ports {hop_valid hop_tone[*] hop_freq[*]}]
set_output_delay {*}$clk_outside -max 2.8 $tone_outputs
set_output_delay {*}$clk_outside -min 0.0 $tone_outputs

# result stream
set_input_delay {*}$clk_outside -max 3.1 [get_ports res_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_tready]
set stream_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$clk_outside -max 3.1 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# interrupt
set_output_delay {*}$pclk_outside -max 10.0 [get_ports irq]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports irq]

# scan chains
# Chain 7 holds the pclk flip-flops and the others the clk ones. The chain ends stay wired in functional
# operation, so they get half of their clock's period as in shift.
set clk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.472 $clk_chain_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_chain_inputs
set_output_delay {*}$clk_outside -max 3.472 $clk_chain_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_chain_outputs
set_input_delay {*}$pclk_outside -max 10.417 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 10.417 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# CROSSINGS
# clk and pclk are asynchronous, and every crossing passes a synchronizer or a request and acknowledge
# with held data, so one clk period bounds the delay from clk to pclk.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# A synchronized crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation from pclk to clk either.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Both resets assert asynchronously and are released through a synchronizer in their own domain, so their
# paths into the synchronizers get the same one-period bound.
set_max_delay 6.944 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
