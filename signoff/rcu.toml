include = "signoff/rcu.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/rcu/synth/rcu.v"
def = "build/rcu/final/rcu.def"
gds = "build/rcu/final/rcu.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcu_func.sdc"]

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
lef = "build/rcu_bank/views/rcu_bank.lef"
gds = "build/rcu_bank/final/rcu_bank.gds"
lib = { slow = "build/rcu_bank/views/rcu_bank_slow.lib", typical = "build/rcu_bank/views/rcu_bank_typical.lib", fast = "build/rcu_bank/views/rcu_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after the floorplan and the first global placement"
