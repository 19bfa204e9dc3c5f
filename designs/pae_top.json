{
 "top": "pae_top",
 "files": [
  "rtl/pae_sync_bit.sv",
  "rtl/pae_clock_gate.sv",
  "rtl/pae_queue.sv",
  "rtl/pae_sram_64x256.sv",
  "rtl/pae_sram_128x64.sv",
  "rtl/pae_sram_256x128.sv",
  "rtl/pae_sha_core.sv",
  "rtl/pae_mbist.sv",
  "rtl/pae_parser.sv",
  "rtl/pae_msg_buffer.sv",
  "rtl/pae_emit.sv",
  "rtl/pae_sa_check.sv",
  "rtl/pae_cfg.sv",
  "rtl/pae_assembler.sv",
  "rtl/pae_dispatch.sv",
  "rtl/pae_port.sv",
  "rtl/pae_reset_sync.sv",
  "rtl/pae_cdc_handshake.sv",
  "rtl/pae_keygen.sv",
  "rtl/pae_ahb_regs.sv",
  "rtl/pae_scheduler.sv",
  "rtl/pae_distribute.sv",
  "rtl/pae_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.352,
   "target_ns": 2.352
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pae_tb",
  "files": [
   "tb/pae_tb_pkg.sv",
   "tb/pae_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=replay",
   "+test=errors",
   "+test=keys",
   "+test=review",
   "+test=bist",
   "+test=reset_core +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
   "+test=reset_fabric +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
   "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=stream_hold",
   "+test=key_status +seed=4"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/pae_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_128x64",
  "fakeram_256x128",
  "pae_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pae_top/config.mk",
  "sdc": [
   "flow/pae_top/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
