# CLOCKS
# CORE_GRADE picks the speed grade, 1.1 or 1.2 GHz, with 3% of its period as setup uncertainty
set core_period [dict get {1.1 909 1.2 833.3} $::env(CORE_GRADE)]
set core_setup_uncertainty [dict get {1.1 27.3 1.2 25.0} $::env(CORE_GRADE)]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# Scan shift and scan test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports cmd_ready]
set_load 5 [get_ports {ref_tready pred_tvalid pred_tdata[*] pred_tlast pred_tuser[*]}]
set_load 5 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# COMMAND INTERFACE
set_input_delay {*}$core_outside -max 455 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 455 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# REFERENCE STREAM
set_input_delay {*}$core_outside -max 364 [get_ports {ref_tvalid ref_tdata[*] ref_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {ref_tvalid ref_tdata[*] ref_tlast}]
set_output_delay {*}$core_outside -max 364 [get_ports ref_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ref_tready]

# PREDICTION STREAM
set_input_delay {*}$core_outside -max 410 [get_ports pred_tready]
set_input_delay {*}$core_outside -min 0 [get_ports pred_tready]
set_output_delay {*}$core_outside -max 410 [get_ports {pred_tvalid pred_tdata[*] pred_tlast pred_tuser[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pred_tvalid pred_tdata[*] pred_tlast pred_tuser[*]}]

# REGISTER RING
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN PORTS
set_input_delay {*}$core_outside -max 455 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 455 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_outside -max 455 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 455 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both resets assert asynchronously and release through their own synchronizers, so one core period bounds them
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers take the release, so the asynchronous inputs have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Mode and status words cross by handshake through two-flop synchronizers; one core period bounds the skew between bits
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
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
