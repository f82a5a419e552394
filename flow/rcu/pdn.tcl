add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, and the mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The drop analysis feeds each bank's whole current in at the middle of each of its M6 pin
# straps. The M7 pitch of 10.848 um is 1/18 of the distance between the bank middles, so one VSS
# and VDD pair stands astride the middle of every bank, on the 32 nm grid of M7 edges, and no strap
# lies half over a bank edge.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.848 -offset 4.432
# M8 and M9 carry no signals at this level. M9, where the supply enters, lies over the M7 straps,
# and M8 joins them every 5.4 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 0.544 -spacing 0.64 -pitch 10.848 -offset 4.432

# The default via arrays above M6 break the cut spacing rules, so V6 and V8
# get explicit cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# bank partitions: their M6 straps meet the M7 straps of the mesh
define_pdn_grid -name bank -macro -cells rcu_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# staging FIFO SRAMs: M5 straps of their own, 1.08 um apart, take each M4 rail of the SRAM up to
# the M6 straps of the spine. With only the spine's M5 straps, 5.4 um apart, an 8.36 um wide SRAM
# met one strap, and all of its current passed through one via on each rail.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
