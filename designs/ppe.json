{
 "top": "ppe",
 "files": [
  "rtl/ppe_pkg.sv",
  "rtl/ppe_sram_2p_128x64.sv",
  "rtl/ppe_sram_1p_64x256.sv",
  "rtl/ppe_map_way_select.sv",
  "rtl/ppe_map_value.sv",
  "rtl/ppe_tile_map.sv",
  "rtl/ppe_tile_select.sv",
  "rtl/ppe_tile_load.sv",
  "rtl/ppe_tile_operand.sv",
  "rtl/ppe_tile_store_mask.sv",
  "rtl/ppe_tile_alu.sv",
  "rtl/ppe_tile_store.sv",
  "rtl/ppe_tile.sv",
  "rtl/ppe_sync.sv",
  "rtl/ppe_reset_sync.sv",
  "rtl/ppe_csr_port.sv",
  "rtl/ppe_csr_core.sv",
  "rtl/ppe_csr.sv",
  "rtl/ppe_sram_2p_64x64.sv",
  "rtl/ppe_carry_save.sv",
  "rtl/ppe_extract.sv",
  "rtl/ppe_inflight.sv",
  "rtl/ppe_head.sv",
  "rtl/ppe_dispatch.sv",
  "rtl/ppe_recirc_queue.sv",
  "rtl/ppe_exit.sv",
  "rtl/ppe_verdict.sv",
  "rtl/ppe_vout_fifo.sv",
  "rtl/ppe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.84,
   "target_ns": 0.84
  },
  {
   "port": "csr_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "csr_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ppe_tb",
  "files": [
   "model/ppe_model_pkg.sv",
   "tb/ppe_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=maps",
   "+test=order",
   "+test=backpressure",
   "+test=abort",
   "+test=checksum",
   "+test=csr",
   "+test=reset_core",
   "+test=reset_csr",
   "+test=reset_min",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/ppe_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_64x256",
  "fakeregfile_64x64",
  "ppe_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/ppe_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mpps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}