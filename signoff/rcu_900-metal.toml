include = "signoff/rcu_900.limits.toml"
design = "designs/rcu_900-metal.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/metal/synth/rcu.v"
def = "build/rcu_900_metal/final/rcu.def"
gds = "build/rcu_900_metal/final/rcu.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcu_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rcu_bank"
lef = "build/rcu_bank_900/views/rcu_bank.lef"
gds = "build/rcu_bank_900/final/rcu_bank.gds"
lib = { slow = "build/rcu_bank_900/views/rcu_bank_slow.lib", typical = "build/rcu_bank_900/views/rcu_bank_typical.lib", fast = "build/rcu_bank_900/views/rcu_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after the floorplan and the first global placement"

[[allow]]
what = "constant_output"
names = ["drain_addr[0]", "drain_addr[1]", "drain_addr[2]", "drain_addr[3]", "drain_addr[4]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "drain_addr[4:0] is the byte offset within a 32-byte sector, always zero; the register port answers only OKAY (00) and SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["req0_addr[0]", "req0_addr[1]", "req0_addr[2]", "req0_addr[3]", "req0_addr[4]",
         "req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[3]", "req1_addr[4]",
         "probe_addr[0]", "probe_addr[1]", "probe_addr[2]", "probe_addr[3]", "probe_addr[4]", "probe_addr[5]", "probe_addr[6]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
         "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "request addresses are sector aligned and probe addresses line aligned, so their low bits are zero by the crossbar's protocol; every writable register field lies in byte 0"

[[mutants.keep]]
module = "rcu_bank"
reason = "the bank partition, with its submodules, has its own mutants drawn and judged at its level, by signoff/rcu_bank_900.toml, whose layout both tops share"

# The change is made in metal on the signed-off top: one spare gate takes the place of a tie and
# four nets change their pins (the gate's two inputs, its output and its group's tie net).
[frozen]
start = "build/rcu_900/final/rcu.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4
