create_clock -name clk -period 1250 [get_ports clk]

# aclk is clk divided by two outside the unit, its rising edges on every other rising edge of clk
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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

# west: requests and probe
set west_in [get_ports -filter "direction == input" {req0_* req1_* probe_*}]
set west_out [get_ports {req0_ready req1_ready probe_ready}]
set_input_delay {*}$core -max 600 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 600 $west_out
set_output_delay {*}$core -min 0 $west_out

# east: drain
set east_in [get_ports drain_ready]
set east_out [get_ports -filter "direction == output" drain_*]
set_input_delay {*}$core -max 450 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 450 $east_out
set_output_delay {*}$core -min 0 $east_out

# north: register port
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$register_port -max 1100 $axi_in
set_input_delay {*}$register_port -min 0 $axi_in
set_output_delay {*}$register_port -max 1100 $axi_out
set_output_delay {*}$register_port -min 0 $axi_out

# resets
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register_port -max 600 [get_ports arst_n]
set_input_delay {*}$register_port -min 0 [get_ports arst_n]

# scan: chains 0 to 7 on clk, chain 8 on aclk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 600 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 600 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max 600 [get_ports {scan_in[8]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_port -max 600 [get_ports {scan_out[8]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[8]}]

# scan_en is held low in functional operation and switches only between shift and capture, at the
# 10 ns shift period, where the shift mode of sign-off times it. Its setup at the functional period
# is therefore false, and only its hold paths are repaired here.
set_false_path -setup -from [get_ports scan_en]
