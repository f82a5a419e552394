# Worst slack of the grade top's west inputs, drain_ready paths and register port at one stage.
# The register port's write data had the least hold in release 1.0.
source [file dirname [info script]]/../stage_paths.tcl

puts "stage $::env(PATH_STAGE), wires from $wires"
worst "west inputs, setup, slow" max slow -from [get_ports -filter "direction == input" {req0_* req1_* probe_*}]
worst "drain_ready, setup, slow" max slow -from [get_ports drain_ready]
worst "register port inputs, hold, fast" min fast -from [get_ports -filter "direction == input" s_axi_*]
worst "register port write data, hold, fast" min fast -from [get_ports s_axi_wdata*]
worst "whole top, setup, slow" max slow
worst "whole top, hold, fast" min fast
