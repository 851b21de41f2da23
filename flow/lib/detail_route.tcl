source flow/lib/openroad.tcl

# the router is the longest step: it takes more threads, pinned so that the result repeats
set_thread_count $route_threads
open_stage $out/global_route.odb $place_corner
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the kit's technology file states no antenna rules, so the repair and the check find nothing to do here; they
# stay in the stage for a technology file that does
repair_antennas
# a level may bound the router's rounds, or set its own thread count, in its own detail_route.tcl, with its reason
set detail_route_options {}
if {[file exists flow/$block_name/detail_route.tcl]} {
  source flow/$block_name/detail_route.tcl
}
detailed_route -output_drc $out/detail_route.drc.rpt -output_maze $out/detail_route.maze.log -verbose 1 \
  {*}$detail_route_options
check_antennas -report_file $out/detail_route.antenna.rpt
save_stage detail_route

# the routed wires extracted for the routing ECO, after the database is saved, since extraction drops the router's
# patches; one set of extraction rules serves every corner of the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/detail_route.spef
