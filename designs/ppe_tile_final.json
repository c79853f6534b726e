{
 "top": "ppe_tile",
 "files": [
  "build/final-source/rtl/ppe_pkg.sv",
  "build/final-source/rtl/ppe_sram_2p_128x64.sv",
  "build/final-source/rtl/ppe_sram_1p_64x256.sv",
  "build/final-source/rtl/ppe_map_way_select.sv",
  "build/final-source/rtl/ppe_map_value.sv",
  "build/final-source/rtl/ppe_tile_map.sv",
  "build/final-source/rtl/ppe_tile_select.sv",
  "build/final-source/rtl/ppe_tile_load.sv",
  "build/final-source/rtl/ppe_tile_operand.sv",
  "build/final-source/rtl/ppe_tile_store_mask.sv",
  "build/final-source/rtl/ppe_tile_alu.sv",
  "build/final-source/rtl/ppe_tile_store.sv",
  "build/final-source/rtl/ppe_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.84,
   "target_ns": 0.84
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ppe_tb",
  "files": [
   "macros/fakeregfile_64x64.sv",
   "build/final-source/rtl/ppe_sync.sv",
   "build/final-source/rtl/ppe_reset_sync.sv",
   "build/final-source/rtl/ppe_csr_port.sv",
   "build/final-source/rtl/ppe_csr_core.sv",
   "build/final-source/rtl/ppe_csr.sv",
   "build/final-source/rtl/ppe_sram_2p_64x64.sv",
   "build/final-source/rtl/ppe_carry_save.sv",
   "build/final-source/rtl/ppe_extract.sv",
   "build/final-source/rtl/ppe_inflight.sv",
   "build/final-source/rtl/ppe_head.sv",
   "build/final-source/rtl/ppe_dispatch.sv",
   "build/final-source/rtl/ppe_recirc_queue.sv",
   "build/final-source/rtl/ppe_exit.sv",
   "build/final-source/rtl/ppe_verdict.sv",
   "build/final-source/rtl/ppe_vout_fifo.sv",
   "build/final-source/rtl/ppe.sv",
   "build/final-source/model/ppe_model_pkg.sv",
   "build/final-source/tb/ppe_tb.sv"
  ],
  "inc": [
   "build/final-source/tb"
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
   "+test=reset_csr,reset_min",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=atomics"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_tile0"
 },
 "spec": "doc/interface.rst",
 "model": "build/final-source/model/ppe_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile/config.mk",
  "sdc": [
   "constraints/ppe_tile_func.sdc"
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