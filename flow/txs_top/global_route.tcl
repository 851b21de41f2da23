# sourced by the global route stage

# overflow passes, with ten rounds, so that a dirty top still reaches sign-off, whose report then shows what the
# detailed router left. In the second clock tree run (runs/top_route_2.rst) about 1,010 of 1,086 gcells over lay on
# the nets that led scan_out[0] and scan_out[14] from record-lane registers in the end strips to the north edge; the
# chains now end at drivers in the spine below the middle channel (flow/txs_top/global_place.tcl)
set global_route_options {-allow_congestion -congestion_iterations 10}

# the tree builder gave double spacing to the root net of each of the 137 gated branches and of the trunk; with
# overflow left, the global router took those rules off one net at a time, with rounds of its own after each
# (about a minute a net on a trial), so they come off before the route
set rules_removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "global_route: non-default rules taken off $rules_removed clock nets"

# the repairs at the routed wire lengths run, rerouting only the nets that they touch: in the second clock tree run,
# with the overflow left, repair_design had not finished its first round after 25 minutes and the repairs were
# skipped, which left -122.6 ps of setup on the engine reset's fanout across the die
set global_route_repairs 1
# after the repairs the top routes again in full, with the overflow allowed: routing only the repaired nets
# (global_route -end_incremental) stopped the stage with GRT-0232 although -allow_congestion was given to it; the
# first route had left 72 gcells over, in the window's part of the spine
set global_route_incremental 0
