-f tests/unit/crypto_rtl.f
rtl/mrg_sram_64x256.sv
rtl/mrg_clock_gate.sv
rtl/mrg_sram_port.sv
rtl/mrg_merge_buffer.sv
rtl/mrg_key_table.sv
rtl/mrg_intake.sv
rtl/mrg_hazard_table.sv
rtl/mrg_line_proc.sv
rtl/mrg_mac_ctrl.sv
rtl/mrg_link_read.sv
rtl/mrg_link_write.sv
rtl/mrg_return_link.sv
rtl/mrg_mbist.sv
rtl/mrg_slice.sv
sim/fakeram7_64x256.sv
sim/ICGx1_ASAP7_75t_R.sv
