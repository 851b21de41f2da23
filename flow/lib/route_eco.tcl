source flow/lib/openroad.tcl

# the last timing misses, mended on the routed database against its extracted wires: repairs at SS and FF in one
# session, then only the nets that they touched are routed again
set_thread_count $route_threads
open_stage_corners $out/detail_route.odb $repair_corners
read_constraints_built $sdc_func
release_test_controls
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the routed wires as extracted after the routing stage saved them; extraction here would drop the router's patches
# from the database that is routed again below
foreach corner $repair_corners {
  read_spef -corner $corner $out/detail_route.spef
}
report_stage_timing route_eco_before

# every cell as it stands, so that the repairs' new and resized cells can be told apart
set top [ord::get_db_block]
set masters {}
set locked {}
foreach inst [$top getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 {*}$repair_timing_limits
repair_timing -hold -hold_margin $hold_margin

# only the new and resized cells move while the rows are legalized
set changed {}
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a changed cell are routed again; the rest keep theirs
set rerouted 0
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "route_eco: [llength $changed] new or resized cells, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/route_eco.drc.rpt -verbose 1
save_stage route_eco
