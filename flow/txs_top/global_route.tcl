# sourced by the global route stage

# overflow passes for now. Nearly all of it (about 1,010 of 1,049 gcells on a trial) lies on the two long nets that
# lead scan_out[0] and scan_out[14] from their chains' last flops, record-lane registers in the west and east end
# strips, to their ports on the north edge:
# placement's repair buffered them in a straight line through the channels between the upper banks, and the banks
# leave no horizontal layer free, so the global router cannot join channel to channel. The detailed router then
# routes them round or leaves them open, and sign-off reports it; the cure, ports or chain ends that meet in the
# spine, waits for the next floorplan. Ten rounds, since the rest cannot clear those nets.
set global_route_options {-allow_congestion -congestion_iterations 10}

# the tree builder gave double spacing to the root net of each of the 137 gated branches and of the trunk; with
# overflow left, the global router took those rules off one net at a time, with rounds of its own after each
# (about a minute a net on the trial)
set rules_removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "global_route: non-default rules taken off $rules_removed clock nets"

# no repairs at the routed wire lengths for this pass: with the overflow left, the resizer routed each net that it
# buffered again in the congested global route, and repair_design had not finished its first round after 25
# minutes, whether the repaired nets were rerouted as it went or all together after it. The misses that the routed
# wires add (-122.6 ps of setup on a trial, on the engine reset's fanout across the die) stand in the sign-off report
set global_route_repairs 0
