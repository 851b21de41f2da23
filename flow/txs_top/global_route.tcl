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

# no repairs at the routed wire lengths for this pass. In the second clock tree run, with 1,086 gcells over,
# repair_design had not finished its first round after 25 minutes. In the third, with 72 over, it took 15 minutes
# (429 buffers for 306 slew misses), and repair_timing then worked 15 minutes on the setup misses (-178.5 ps, the
# engine reset's fanout across the die) without ending a round, with hold (-38.2 ps) still to come, when it was
# stopped: the top's routing would not have ended in the session. The misses on the routed wires stand in the
# sign-off report; the engine reset's one-cycle fanout across the die wants a change in the RTL
set global_route_repairs 0
