create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the partial-sum SRAM has a typical view only, so it takes twice the derate
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# partition budgets of the func mode, scan_out apart as there
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set chain_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 850 [all_outputs]
set_output_delay {*}$outside -max 790 $chain_outputs
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en is held low in functional operation and switches only between shift and capture, at the
# 10 ns shift period, where the shift mode of sign-off times it. Its setup at the functional period
# is therefore false, and only its hold paths are repaired here.
set_false_path -setup -from [get_ports scan_en]
