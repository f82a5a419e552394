# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift mode with scan_en left free: its paths to every scan enable and clock gate test enable are
# timed at the shift period, and with them both the scan and the functional input of every flop.

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the staging SRAM has a typical view only, so it takes twice the derate
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival aclk]

# port delays, half the shift period; the scan and register ports and the aclk reset on aclk
set aclk_in [get_ports -filter "direction == input" {s_axi_* arst_n scan_in[8]}]
set aclk_out [get_ports -filter "direction == output" {s_axi_* scan_out[8]}]
set clk_in [get_ports -filter "direction == input" {req0_* req1_* probe_* drain_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_out [get_ports -filter "direction == output" {req0_* req1_* probe_* drain_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5000 $clk_in
set_input_delay {*}$core -min 0 $clk_in
set_output_delay {*}$core -max 5000 $clk_out
set_output_delay {*}$core -min 0 $clk_out
set_input_delay {*}$register_port -max 5000 $aclk_in
set_input_delay {*}$register_port -min 0 $aclk_in
set_output_delay {*}$register_port -max 5000 $aclk_out
set_output_delay {*}$register_port -min 0 $aclk_out

# scan_en is launched from the shift clock's edge and is held only until that edge reaches the
# unit's registers, like every port in this mode, so its min delay is 0. Hold on its tree at the
# fast corner takes no credit for a switch later in the cycle.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
