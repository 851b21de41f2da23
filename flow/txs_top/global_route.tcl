# sourced by the global route stage

# the end strips: hold cells and the legalizer's reach
source flow/txs_top/end_strips.tcl
hold_clock_cells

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

# repairs at the routed wire lengths, with the whole die routed again after them, since the incremental reroute
# stopped on the overflow (GRT-0232) in the third run. There, with 72 gcells over, repair_design took 15 minutes
# (429 buffers for 306 slew misses), and repair_timing then worked 15 minutes on the setup misses (-178.5 ps, the
# engine reset's fanout across the die) without ending a round, so that it was left out and 902 slew misses and
# -160.1 ps of setup stood in the sign-off report (runs/top_route_3.rst). The engine reset now starts from a copy
# of its synchronizer's last stage beside each block, and the setup repair is bounded to a few passes
set global_route_incremental 0
set repair_timing_limits [concat $repair_timing_limits {-max_passes 4}]
# hold at the routed lengths to zero only: the clock repair stage kept its 10 ps margin on estimated wires, and
# every buffer added here crowds the spine further
set hold_margin 0
