# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# Scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports cmd_ready]
set_load 5 [get_ports {ref_tready pred_tvalid pred_tdata[*] pred_tlast pred_tuser[*]}]
set_load 5 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE CLOCK PORTS
set core_inputs [get_ports {cmd_valid cmd_data[*] ref_tvalid ref_tdata[*] ref_tlast pred_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {cmd_ready ref_tready pred_tvalid pred_tdata[*] pred_tlast pred_tuser[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING CLOCK PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# Both resets assert asynchronously and release through their own synchronizers, so one core period of the
# faster grade bounds them, since shift mode is the same at both grades
set_max_delay -ignore_clock_latency 833.3 -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers take the release, so the asynchronous inputs have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The clocks stay asynchronous during shift, and the core and ring chains are separate; the faster grade's core period bounds the synchronized bits
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
