create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift mode with scan_en left free: its paths to every scan enable and clock gate test enable are
# timed at the shift period, and with them both the scan and the functional input of every flop.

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

# port delays, half the shift period; the chain ends take 500 ps more for the top wire to the scan_out ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input && name != clk && name != scan_en && name !~ scan_in*" *]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en, and scan_in, which reaches u_bank0 through the top's gate with scan_en: the top's 5 ns
# on scan_en and its buffer chain along the spine, which took 1.11 ns to the pins of u_bank0 at the
# slow corner in flat timing. The min delays stay the top's 0, as the chain only adds to them.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 6250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
