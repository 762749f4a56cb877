# Final views of niltava_me
source flow/common.tcl
set ::clock_tree_built 1
load_stage_scenes 5_3_eco

save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc -mode func $build/6_final.sdc
