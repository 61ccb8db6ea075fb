{
 "top": "mrg_top",
 "files": [
  "build/eco/src/rtl/mrg_pkg.sv",
  "build/eco/src/rtl/mrg_sram_64x256.sv",
  "build/eco/src/rtl/mrg_sram_port.sv",
  "build/eco/src/rtl/mrg_clock_gate.sv",
  "build/eco/src/rtl/mrg_gf16_mul.sv",
  "build/eco/src/rtl/mrg_gf16_inv.sv",
  "build/eco/src/rtl/mrg_gf256_inv.sv",
  "build/eco/src/rtl/mrg_sbox_map_in.sv",
  "build/eco/src/rtl/mrg_sbox_map_out.sv",
  "build/eco/src/rtl/mrg_mix_columns.sv",
  "build/eco/src/rtl/mrg_key_step.sv",
  "build/eco/src/rtl/mrg_round_unit.sv",
  "build/eco/src/rtl/mrg_tweak_alpha.sv",
  "build/eco/src/rtl/mrg_ghash64.sv",
  "build/eco/src/rtl/mrg_tag_cipher.sv",
  "build/eco/src/rtl/mrg_intake.sv",
  "build/eco/src/rtl/mrg_hazard_table.sv",
  "build/eco/src/rtl/mrg_line_proc.sv",
  "build/eco/src/rtl/mrg_mac_ctrl.sv",
  "build/eco/src/rtl/mrg_merge_buffer.sv",
  "build/eco/src/rtl/mrg_key_table.sv",
  "build/eco/src/rtl/mrg_link_read.sv",
  "build/eco/src/rtl/mrg_link_write.sv",
  "build/eco/src/rtl/mrg_return_link.sv",
  "build/eco/src/rtl/mrg_mbist.sv",
  "build/eco/src/rtl/mrg_slice.sv",
  "build/eco/src/rtl/mrg_sync2.sv",
  "build/eco/src/rtl/mrg_lockup_latch.sv",
  "build/eco/src/rtl/mrg_skid_buffer.sv",
  "build/eco/src/rtl/mrg_reset_ctrl.sv",
  "build/eco/src/rtl/mrg_mbist_sync.sv",
  "build/eco/src/rtl/mrg_tap.sv",
  "build/eco/src/rtl/mrg_fabric_if.sv",
  "build/eco/src/rtl/mrg_distributor.sv",
  "build/eco/src/rtl/mrg_config_decoder.sv",
  "build/eco/src/rtl/mrg_return_arbiter.sv",
  "build/eco/src/rtl/mrg_top.sv"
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
   "build/eco/src/tb/mrg_tb_pkg.sv",
   "build/eco/src/tb/mrg_tb_ports.sv",
   "build/eco/src/tb/mrg_tb_bench.sv",
   "build/eco/src/tb/mrg_tb.sv"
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
   "+test=mbist",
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
