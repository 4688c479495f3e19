{
 "top": "lstm_lane",
 "files": [
  "rtl/lstm_pkg.sv",
  "rtl/lstm_clock_gate.sv",
  "rtl/lstm_fp32_add.sv",
  "rtl/lstm_fp32_mul.sv",
  "rtl/lstm_int_to_fp32.sv",
  "rtl/lstm_lane.sv",
  "rtl/lstm_lane_affine.sv",
  "rtl/lstm_lane_hidden.sv",
  "rtl/lstm_lane_sequencer.sv",
  "rtl/lstm_lane_tree.sv",
  "rtl/lstm_sram_128x64.sv",
  "rtl/lstm_sram_256x128.sv",
  "rtl/lstm_sram_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lstm_engine_tb",
  "files": [
   "rtl/lstm_table_pkg.sv",
   "rtl/lstm_egress.sv",
   "rtl/lstm_engine.sv",
   "rtl/lstm_exp_table.sv",
   "rtl/lstm_forward_stage.sv",
   "rtl/lstm_fp32_exp.sv",
   "rtl/lstm_fp32_recip.sv",
   "rtl/lstm_fp32_rsqrt.sv",
   "rtl/lstm_fp32_tanh_sigmoid.sv",
   "rtl/lstm_fp32_to_bf16.sv",
   "rtl/lstm_fp32_to_hq.sv",
   "rtl/lstm_gate.sv",
   "rtl/lstm_gate_delay.sv",
   "rtl/lstm_gate_fetch.sv",
   "rtl/lstm_gate_norm.sv",
   "rtl/lstm_gate_register.sv",
   "rtl/lstm_gate_update.sv",
   "rtl/lstm_ingress.sv",
   "rtl/lstm_net_stage.sv",
   "rtl/lstm_quadratic.sv",
   "rtl/lstm_recip_table.sv",
   "rtl/lstm_register_bank.sv",
   "rtl/lstm_registers.sv",
   "rtl/lstm_return_stage.sv",
   "rtl/lstm_rsqrt_table.sv",
   "rtl/lstm_sequencer.sv",
   "rtl/lstm_skid_buffer.sv",
   "rtl/lstm_sram_256x64.sv",
   "rtl/lstm_sync2.sv",
   "rtl/lstm_tanh_index.sv",
   "rtl/lstm_tanh_table.sv",
   "tb/lstm_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/bench"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=single",
   "+test=loads",
   "+test=backpressure",
   "+test=projection",
   "+test=resets",
   "+test=numeric"
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/lstm_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/lane.sdc"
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
