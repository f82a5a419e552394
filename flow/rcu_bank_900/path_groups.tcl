# Worst setup slack of the grade bank's lanes, adder stages and forwarding loop at one stage
source [file dirname [info script]]/../stage_paths.tcl

set s1 [get_pins -hierarchical u_pipe.lanes*.u_add.s1_*/D]
set result_clocks [get_pins -hierarchical u_pipe.lanes*.u_add.sum*/CLK]
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]

puts "stage $::env(PATH_STAGE), slow corner, wires from $wires"
worst "stage 1 (operand select)" max slow -to $s1
worst "stage 1 from the SRAMs" max slow -from $srams -to $s1
worst "stage 1 from the A3 result" max slow -from $result_clocks -to $s1
worst "stage 1 from the W1 copy" max slow -from [get_pins -hierarchical u_pipe.w1_result*/CLK] -to $s1
worst "stage 1 to 2" max slow -to [get_pins -hierarchical u_pipe.lanes*.u_add.s2_*/D]
worst "stage 2 to 3 (A3 result)" max slow -to [get_pins -hierarchical u_pipe.lanes*.u_add.sum*/D]
worst "W1 copy" max slow -to [get_pins -hierarchical u_pipe.w1_result*/D]
worst "SRAM write from the A3 result" max slow -from $result_clocks -to $srams
worst "whole bank" max slow
