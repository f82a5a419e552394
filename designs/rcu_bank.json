{
 "top": "rcu_bank",
 "files": [
  "rtl/rcu_fp32_add.sv",
  "rtl/rcu_sram_128x64.sv",
  "rtl/rcu_bank_queue.sv",
  "rtl/rcu_bank_tags.sv",
  "rtl/rcu_bank_pipe.sv",
  "rtl/rcu_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rcu_tb",
  "files": [
   "rtl/rcu_sram_64x64.sv",
   "rtl/rcu_ingress.sv",
   "rtl/rcu_drain.sv",
   "rtl/rcu_regs.sv",
   "rtl/rcu.sv",
   "tb/rcu_tb_pkg.sv",
   "tb/rcu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/fp32_add_vectors.hex",
   "tests/cases/fp32_max_vectors.hex"
  ],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=random_banks +seed=2",
   "+test=probe +seed=3",
   "+test=hazards +seed=4",
   "+test=set_thrash+victim_rounds+third_miss_rounds+probe_rounds +seed=5",
   "+test=age_hot +seed=6",
   "+test=backpressure +seed=7",
   "+test=opcodes+opcode_change +seed=8",
   "+test=axi +seed=9",
   "+test=resets +seed=10",
   "+test=fp_special+max_values +seed=11",
   "+test=model_cases +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rcu_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rcu_bank/config.mk",
  "sdc": [
   "constraints/rcu_bank_flow.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
