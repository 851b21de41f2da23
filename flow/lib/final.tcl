source flow/lib/openroad.tcl

# the routing ECO's database, or that of a later ECO stage that the level names in FINAL_FROM
set source [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route_eco"}]
open_stage $out/$source.odb $place_corner
read_constraints_built $sdc_func

# every row filled, the taps kept: the plain fillers of every threshold voltage in use, since the placer fills each
# gap with the implant of its neighbours; they hold only the rails, so that no decap metal comes near a routed wire
set fillers {}
foreach vt $vt_list {
  set suffix [dict get $kit_vt_suffix $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose
global_connect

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
