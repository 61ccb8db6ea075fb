{
 "top": "mrg_top",
 "files": [
  "rtl/mrg_pkg.sv",
  "rtl/mrg_sram_64x256.sv",
  "rtl/mrg_sram_port.sv",
  "rtl/mrg_clock_gate.sv",
  "rtl/mrg_gf16_mul.sv",
  "rtl/mrg_gf16_inv.sv",
  "rtl/mrg_gf256_inv.sv",
  "rtl/mrg_sbox_map_in.sv",
  "rtl/mrg_sbox_map_out.sv",
  "rtl/mrg_mix_columns.sv",
  "rtl/mrg_key_step.sv",
  "rtl/mrg_round_unit.sv",
  "rtl/mrg_tweak_alpha.sv",
  "rtl/mrg_ghash64.sv",
  "rtl/mrg_tag_cipher.sv",
  "rtl/mrg_intake.sv",
  "rtl/mrg_hazard_table.sv",
  "rtl/mrg_line_proc.sv",
  "rtl/mrg_mac_ctrl.sv",
  "rtl/mrg_merge_buffer.sv",
  "rtl/mrg_key_table.sv",
  "rtl/mrg_link_read.sv",
  "rtl/mrg_link_write.sv",
  "rtl/mrg_return_link.sv",
  "rtl/mrg_mbist.sv",
  "rtl/mrg_slice.sv",
  "rtl/mrg_sync2.sv",
  "rtl/mrg_lockup_latch.sv",
  "rtl/mrg_skid_buffer.sv",
  "rtl/mrg_reset_ctrl.sv",
  "rtl/mrg_mbist_sync.sv",
  "rtl/mrg_tap.sv",
  "rtl/mrg_fabric_if.sv",
  "rtl/mrg_distributor.sv",
  "rtl/mrg_config_decoder.sv",
  "rtl/mrg_return_arbiter.sv",
  "rtl/mrg_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mrg_tb",
  "files": [
   "sim/fakeram7_64x256.sv",
   "tb/mrg_tb_pkg.sv",
   "tb/mrg_tb_ports.sv",
   "tb/mrg_tb_bench.sv",
   "tb/mrg_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/generated"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hazard+late_beat",
   "+test=chain+writeback_order",
   "+test=poll_chain+starve",
   "+test=forward_stall+backpressure",
   "+test=mac_fail+entry_reuse+mac_order",
   "+test=hash_collision+completion_order",
   "+test=keys+key_reads",
   "+test=reset_core",
   "+test=reset_all",
   "+test=mbist+mbist_rst_n",
   "+test=tap"
  ]
 },
 "macros": [
  "fakeram7_64x256",
  "mrg_slice"
 ],
 "flow": {
  "config": "flow/mrg_top/config.mk",
  "sdc": [
   "constraints/mrg_top/func.sdc"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "refmodel/mrg_ref/merge.py",
 "platform": "asap7",
 "goal": {
  "figure": "write_interval_x_lanes",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}