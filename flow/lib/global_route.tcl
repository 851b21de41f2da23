source flow/lib/openroad.tcl

open_stage_corners $out/clock_repair.odb $repair_corners
read_constraints_built $sdc_func
release_test_controls
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# an overflow stops the stage, unless the level's own global_route.tcl, with its reason, lets it pass; there a level
# may also route again in full after the repairs rather than rerouting each repaired net as the repairs go
set global_route_options {}
set global_route_incremental 1
set global_route_repairs 1
if {[file exists flow/$block_name/global_route.tcl]} {
  source flow/$block_name/global_route.tcl
}
global_route -verbose -congestion_report_file $out/global_route.congestion.rpt {*}$global_route_options

# repair at the routed wire lengths, rerouting only what the repairs touch
estimate_parasitics -global_routing
apply_port_budgets
report_stage_timing global_route_before_repair
if {$global_route_repairs} {
  if {$global_route_incremental} {
    global_route -start_incremental
  }
  # slew and load with a margin, since routed wires come out longer than the global route's
  hold_port_nets 1
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $route_setup_margin {*}$repair_timing_limits \
    {*}[expr {$global_route_incremental ? $incremental_repair_options : {}}]
  repair_timing -hold -hold_margin $hold_margin
  hold_port_nets 0
  detailed_placement
  if {$global_route_incremental} {
    global_route -end_incremental -congestion_report_file $out/global_route.incremental.rpt {*}$global_route_options
  } else {
    global_route -verbose -congestion_report_file $out/global_route.incremental.rpt {*}$global_route_options
  }
}

estimate_parasitics -global_routing
report_stage_timing global_route
report_design_area
save_stage global_route
