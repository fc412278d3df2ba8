{
 "top": "rmp_bank",
 "files": [
  "rtl/rmp_pkg.sv",
  "rtl/rmp_clock_gate.sv",
  "rtl/rmp_collar_sp.sv",
  "rtl/rmp_sram_tag.sv",
  "rtl/rmp_sram_bitmap.sv",
  "rtl/rmp_bank_pub.sv",
  "rtl/rmp_bank_lookup.sv",
  "rtl/rmp_bank_engine.sv",
  "rtl/rmp_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "bist_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "linosa_rmp_tb",
  "files": [
   "rtl/rmp_sync.sv",
   "rtl/rmp_reset_sync.sv",
   "rtl/rmp_collar_tp.sv",
   "rtl/rmp_regfile_payload.sv",
   "rtl/rmp_regfile_backlog.sv",
   "rtl/rmp_ingress.sv",
   "rtl/rmp_egress.sv",
   "rtl/rmp_router.sv",
   "rtl/rmp_config.sv",
   "rtl/rmp_rsp_queue.sv",
   "rtl/rmp_tracker.sv",
   "rtl/rmp_backlog.sv",
   "rtl/rmp_tap.sv",
   "rtl/rmp_mbist.sv",
   "rtl/linosa_rmp.sv",
   "tb/linosa_rmp_tb_pkg.sv",
   "tb/linosa_rmp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=mbist",
   "+test=reset",
   "+test=egress",
   "+test=outcomes",
   "+test=credits",
   "+test=vectors",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=random +seed=4"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rmp_ref.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bank/config.mk",
  "sdc": [
   "flow/constraints/rmp_bank_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}