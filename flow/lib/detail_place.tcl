source flow/lib/openroad.tcl

open_stage $out/global_place.odb $place_corner
read_constraints $sdc_func
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# setup repair at the placed wire lengths, then legal rows
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_limits
source flow/$block_name/eco.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing detail_place
report_design_area
save_stage detail_place

# congestion estimate from a global route that is not kept
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $out/detail_place.congestion.rpt

save_layout_image detail_place
