include = "signoff/rcu_bank.limits.toml"
design = "designs/rcu_bank-eco.json"

[files]
synth = "build/eco/synth/rcu_bank.v"
def = "build/rcu_bank_eco/final/rcu_bank.def"
gds = "build/rcu_bank_eco/final/rcu_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcu_bank_func.sdc"]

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

# partition budgets as for the signed-off bank (specification, section Partition port budgets)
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

# The dead gates of the changed registers' old fan-in cones go. The two opcode registers of stage
# A1 now load on every update as well as on beats, so they move from their gate to the nearest
# gate of that enable.
[frozen]
start = "build/rcu_bank/final/rcu_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_29275_", "_29282_", "_29285_", "_29286_", "_29287_", "_29304_", "_29477_", "_32750_",
  "_32754_", "_32758_", "_32759_", "_32761_", "_32762_", "_32910_", "_32913_", "_32916_",
  "_32922_", "_33076_", "_33080_", "_33088_", "_33238_", "_33240_", "_33241_", "_33247_",
  "_33394_", "_33398_", "_33401_", "_33407_", "_33517_", "_33574_", "_33578_", "_33579_",
  "_33585_", "_33731_", "_33735_", "_33736_", "_33742_", "_33877_", "_33881_", "_33885_",
  "_33886_", "_33888_", "_33889_", "_34854_", "_34863_", "_34878_", "_34887_", "_34903_",
  "_34928_", "_34929_", "_34958_", "_34960_", "_34961_", "_34987_", "_34989_", "_34990_",
  "_35015_", "_35016_", "_35017_", "_35018_", "_35044_", "_35045_", "_35062_", "_35090_",
  "_35091_", "_35092_", "_35117_", "_35118_", "_42485_", "_42519_", "_42571_", "_42605_",
  "_42691_", "_42743_", "_42777_", "_42863_", "_42915_", "_42949_", "_43001_", "_43035_",
  "_43087_", "_43124_", "rebuffer1607", "remap2661", "rebuffer4602", "remap4623", "remap4634",
  "remap4640", "remap4642",
  "u_pipe.a1_opcode[0]$_DFFE_PP_", "u_pipe.a1_opcode[1]$_DFFE_PP_"]
reason = "opcode 1 becomes FP32 maximum: the first adder stage and the tag lookup take new logic in place of gates that are removed, and the A1 opcode register changes its clock gate"

# ECO plan: 367 cells added and 804 nets rerouted in the run, with about a tenth in hand
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 900
