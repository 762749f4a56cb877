rtl/me_pkg.sv
rtl/me_sync.sv
rtl/me_reset_sync.sv
rtl/me_clock_gate.sv
rtl/me_skid.sv
rtl/me_sram_256x64.sv
rtl/me_sram_128x64.sv
rtl/me_regs.sv
rtl/me_cfg_core.sv
rtl/me_cmd.sv
rtl/me_src.sv
rtl/me_fetch.sv
rtl/me_sad_column.sv
rtl/me_sad.sv
rtl/me_interp.sv
rtl/me_cost.sv
rtl/me_seq.sv
rtl/me_affine_mv.sv
rtl/me_affine_accum.sv
rtl/me_affine_div.sv
rtl/me_affine_solve.sv
rtl/me_affine.sv
rtl/niltava_me.sv
