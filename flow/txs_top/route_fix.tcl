# the top's routing fix after the timing ECO: the nets that the timing ECO's router report names are routed again
# alone on its routed database, with the M3 strips along the banks' edges (flow/lib/eco_routes.tcl), and no cell
# moves or changes. The timing ECO's round 3 on release 1.5's routed top kept setup +4.1 ps and hold +1.7 ps in
# sign-off with 4 router violations on three nets: M3 line ends of _04252_ 15 nm from u_bank_3's outline, and an M4
# spacing between the ports ing_key[38] and ing_key[63] on the west edge (runs/release_1_6.rst); another full round
# of the timing ECO changed its timing as well. A trial outside the chain: on that top the router moved the neighbouring
# port nets ing_key[30], [32] and [40] and stopped at DRT-0206 (runs/release_1_6.rst)
source flow/lib/openroad.tcl
source flow/lib/eco_routes.tcl
set_thread_count $route_threads

open_stage $out/timing_eco.odb $place_corner
set top [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set names [eco_violation_nets $out/timing_eco.drc.rpt]
set nets {}
foreach name $names {
  set net [$top findNet $name]
  if {$net eq "NULL"} {
    error "route_fix: the router report names $name, which the database does not hold"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {![llength [$net getGuides]]} {
    error "route_fix: $name has no route guides to route it again from"
  }
  lappend nets $net
}
puts "route_fix: [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] {, }]"
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set strips [eco_bank_edge_strips]
  eco_detailed_route $out/route_fix.drc.rpt {-droute_end_iter 12}
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
} else {
  file copy -force $out/timing_eco.drc.rpt $out/route_fix.drc.rpt
}
puts "route_fix: [eco_violation_count $out/route_fix.drc.rpt] router violations left"
save_stage route_fix
