create_clock -name clk -period 1250 [get_ports clk]

# The timing views hold the bank's own delays only. The driving cells, port delays and clock
# uncertainty are the top level's, and a driving cell here would be counted into every arc.

# scan_en is left free, so that the view carries its checks at the scan flops and clock gates and
# the top's shift mode times it into the bank. The top's func mode holds it low at its own port.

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
