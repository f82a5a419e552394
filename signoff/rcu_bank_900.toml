include = "signoff/rcu_bank_900.limits.toml"
design = "designs/rcu_bank_900.json"

[files]
synth = "build/rcu_bank_900/synth/rcu_bank.v"
def = "build/rcu_bank_900/final/rcu_bank.def"
gds = "build/rcu_bank_900/final/rcu_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcu_bank_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the staging SRAM of the top level, which the bench simulates around the bank
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Partition budgets at 1.111 ns (specification, section Speed grade of 900 MHz): the top takes
# 750 ps of an input and 850 ps of an output, and 790 ps of a chain end, whose last flop lies in
# its own strip of the bank and not beside its pin.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.79]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after the floorplan and the first global placement"
