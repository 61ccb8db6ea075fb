rtl/mrg_pkg.sv
rtl/mrg_gf16_mul.sv
rtl/mrg_gf16_inv.sv
rtl/mrg_gf256_inv.sv
rtl/mrg_sbox_map_in.sv
rtl/mrg_sbox_map_out.sv
rtl/mrg_sbox.sv
rtl/mrg_mix_columns.sv
rtl/mrg_key_step.sv
rtl/mrg_round_unit.sv
rtl/mrg_tag_cipher.sv
rtl/mrg_ghash64.sv
rtl/mrg_tweak_alpha.sv
