{
 "top": "rcu",
 "files": [
  "rtl/rcu_fp32_add.sv",
  "rtl/rcu_sram_128x64.sv",
  "rtl/rcu_bank_queue.sv",
  "rtl/rcu_bank_tags.sv",
  "rtl/rcu_bank_pipe.sv",
  "rtl/rcu_bank.sv",
  "rtl/rcu_sram_64x64.sv",
  "rtl/rcu_ingress.sv",
  "rtl/rcu_drain.sv",
  "rtl/rcu_regs.sv",
  "rtl/rcu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "aclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "arst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "rcu_tb",
  "files": [
   "tb/rcu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/fp32_add_vectors.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rcu_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "rcu_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rcu/config.mk",
  "sdc": [
   "constraints/rcu_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
