source flow/lib/openroad.tcl

open_stage $out/detail_route.odb $place_corner
read_constraints_built $sdc_func

# the database and the DEF come before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# one set of extraction rules serves every corner of the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage_timing final
report_design_area
save_layout_image final
