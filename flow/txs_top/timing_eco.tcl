# the top's timing ECO, in rounds on the routing ECO's database and its extracted wires, before the final stage fills
# it. The routing ECO repairs the nets that it changes without parasitics, so its last round can read setup met where
# the routed wires miss. Here a changed net is estimated from its placement while every other net keeps its
# extracted wires, and a round runs again while the extracted wires show a miss, as long as each round does better
# than the one before; the best round's database is the stage's. Each round routes every signal net again from the
# guides, as the routing ECO does, because the changed nets routed again alone can stop the router at DRT-0206.
# Before its repairs the first round mends what the routing ECO leaves alone:
# - a register clock pin on a tree's upper net, far from its driver, gets a buffer beside it (clock slew at TT);
# - a net whose loads still miss slew after the electrical repair has its farther loads moved behind a buffer of
#   its driver's master (a test enable of 72 loads on the strongest buffer);
# - the inputs' hold is repaired with a margin, since flat timing counts each input's budget from the register
#   nearest the mean of the whole design, banks included.
source flow/lib/openroad.tcl
source flow/lib/eco_routes.tcl
set_thread_count $route_threads

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "route_eco" : "timing_eco"}]
set eco_corners {slow typical fast}
open_stage_corners $out/$source.odb $eco_corners
read_constraints_built $sdc_func
release_test_controls
set_parasitics_model
# the end strips' legalizer reach and hold cells, as in the routing ECO
source flow/txs_top/end_strips.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# a net that a repair changes is estimated from its placement, and every other net keeps its extracted wires: with the
# extracted wires alone, a changed net has no parasitics at all (EST-0027)
estimate_parasitics -placement
foreach corner $eco_corners {
  read_spef -corner $corner $out/$source.spef
}
apply_port_budgets
report_stage_timing timing_eco_before_$round
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]

file delete $out/timing_eco.done
# every cell as it stands, so that the ECO's new, resized and moved cells can be told apart
set masters {}
set places {}
foreach inst [$top getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# ---- clock pins on the upper nets ------------------------------------------------------------------------------------

# a register on an upper net of a tree, one that also feeds the tree's buffers, farther from the net's driver than this
# many um, gets a buffer of its own beside it; the leaves, the gates and the delay chains of the clock repair are left
# as they are, so that no group's arrival moves. The clock cells are held since the clock repair, so the buffer is
# placed by hand
set clock_pin_reach 20.0
set clock_buffer_master [lindex [get_lib_cells */[kit_cell BUFx4f]] 0]
set clock_buffers 0
if {$round == 1} {
  foreach net [$top getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set feeds_buffers 0
    set far {}
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[string match clkbuf_* [[$term getInst] getName]]} {
        set feeds_buffers 1
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lassign [$term getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_pin_reach * $dbu} {
          lappend far [list $term $x $y]
        }
      }
    }
    if {!$feeds_buffers} continue
    foreach entry $far {
      lassign $entry term x y
      set pin [get_pins "[string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
      insert_buffer -buffer_cell $clock_buffer_master -load_pins $pin -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name clkbuf_eco_pin_$clock_buffers -net_name clknet_eco_pin_$clock_buffers
      [$term getNet] setSigType CLOCK
      puts [format "timing_eco: %s on %s, %.1f um from its driver, a buffer beside it" [get_full_name $pin] \
        [$net getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
      incr clock_buffers
    }
  }
}

# ---- repairs ----------------------------------------------------------------------------------------------------------

# insert_buffer estimates the wires of nets that it does not change, and the repairs would then work against that
# reading. The extracted wires are read again after each such step; the nets that it changed keep their estimates
proc reread_extracted {} {
  global out source eco_corners
  foreach corner $eco_corners {
    read_spef -corner $corner $out/$source.spef
  }
}
reread_extracted
# the slew misses that the electrical repair would leave: a test enable of 72 loads on the strongest buffer
set split_loads [eco_split_slew_nets timing]
if {$split_loads} {
  reread_extracted
}

# ---- input captures' clock --------------------------------------------------------------------------------------------

# a register that captures a data input near a setup miss and is clocked before the mean arrival gets a delay buffer
# at its clock pin, up to three in a chain, while its own paths keep the repairs' setup margin and it stays within
# 30 ps of the mean arrival. An input's budget counts from the register nearest the mean with the late derate, and
# its capture takes the early one with no common path credited, so a capture clocked early loses that difference.
# The repairs then mend the hold that the later clock costs
set capture_margin 15.0
set captures {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set delayed [eco_delay_captures $capture_margin 25.0 30.0 25.0 $clock_buffer_master \
    clkbuf_eco_capture_${round}_$pass]
  if {![dict size $delayed]} break
  reread_extracted
  dict for {pin count} $delayed {
    dict incr captures $pin $count
  }
}
puts "timing_eco: [dict size $captures] input captures' clock delayed, [tcl::mathop::+ 0 {*}[dict values $captures]]\
  buffers"

# then the registers that capture a near miss from another register, on the same terms: a late launch, such as the
# pick's slot registers into the dispatch payload, is met by the capture's clock where its own paths have room
set register_captures {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set delayed [eco_delay_captures $capture_margin 25.0 30.0 25.0 $clock_buffer_master \
    clkbuf_eco_register_${round}_$pass [all_registers -clock_pins]]
  if {![dict size $delayed]} break
  reread_extracted
  dict for {pin count} $delayed {
    dict incr captures $pin $count
    dict incr register_captures $pin $count
  }
}
puts "timing_eco: [dict size $register_captures] register captures' clock delayed,\
  [tcl::mathop::+ 0 {*}[dict values $register_captures]] buffers"

# hold at the input registers with a margin: each register whose hold from an input is under it is held, in this
# session alone, to that much more hold uncertainty at its clock pin
set input_hold_margin 10.0
set hold_uncertainty 8.0
set held_pins [eco_input_hold_pins $input_hold_margin]
foreach {name clock_pin} $held_pins {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $input_hold_margin}] $clock_pin
}
puts "timing_eco: [dict size $held_pins] input registers under $input_hold_margin ps of hold, held to the margin"

# a first round that finds nothing to mend keeps the routing ECO's database as it is, since routing every net again
# could only add router violations
if {$round == 1 && $clock_buffers == 0 && !$split_loads && ![dict size $captures] && ![dict size $held_pins]} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set violations [eco_violation_count $out/route_eco.drc.rpt]
  if {$setup >= 0 && $hold >= 0 && $slew == 0 && $violations == 0} {
    foreach suffix {odb v spef drc.rpt} {
      file copy -force $out/route_eco.$suffix $out/timing_eco.$suffix
    }
    puts [format "timing_eco: round 1 finds no miss (setup %.1f ps, hold %.1f ps) and nothing to mend,\
      the routing ECO's database kept" $setup $hold]
    set handle [open $out/timing_eco.done w]
    close $handle
    exit
  }
}

# the routing ECO's repairs and margins (flow/txs_top/route_eco.tcl): slew 20% under the limit, setup 25 ps over
# zero, hold 5 ps; the port nets take no repair buffers and the clock cells stay as they are
hold_clock_cells
hold_port_nets 1
repair_design -slew_margin 20 -cap_margin 20
# ten passes, since the routing ECO's four stop short of the margin here. No pin swaps: a swapped pin is not in its
# net's extracted network, so the session reads the swap far better than the routed wires give it
repair_timing -setup -setup_margin 25 {*}$repair_timing_limits -max_passes 10 -skip_pin_swap \
  {*}$incremental_repair_options
repair_timing -hold -hold_margin 5
hold_port_nets 0
foreach {name clock_pin} $held_pins {
  set_clock_uncertainty -hold $hold_uncertainty $clock_pin
}
puts "timing_eco: [eco_restore_port_masters $masters] resized cells on port nets restored"

# ---- placement and routes ---------------------------------------------------------------------------------------------

set changed [eco_legalize $masters]
set rerouted [eco_destroy_all [eco_moved_cells $masters $places]]
puts "timing_eco: round $round, [llength $changed] new or resized cells, $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations 10
# while the router works, a strip of M3 obstruction 40 nm high lies along each bank's upper and lower edges outside
# its outline. Without it the router can put the M3 line end of a via on the first M2 track beside a bank's edge,
# 15 nm from the outline, which it then reads as a spacing violation to the bank and does not mend. The strips go
# once the route is done
set edge_strips [eco_bank_edge_strips]
puts "timing_eco: [llength $edge_strips] M3 strips along the banks' edges while routing"
eco_detailed_route $out/timing_eco_round.drc.rpt {-droute_end_iter 12}
foreach strip $edge_strips {
  odb::dbObstruction_destroy $strip
}

# ---- the result -------------------------------------------------------------------------------------------------------

# the round's database, extracted and timed; it becomes the stage's if it does better than the last round's. A
# round that does no better, or leaves no miss, is the last
save_stage timing_eco_round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/timing_eco_round.spef
foreach corner $eco_corners {
  read_spef -corner $corner $out/timing_eco_round.spef
}
report_stage_timing timing_eco_$round
set setup [worst_slack -max]
set hold [worst_slack -min]
set slew [sta::max_slew_violation_count]
set violations [eco_violation_count $out/timing_eco_round.drc.rpt]
set misses {}
if {$hold < 0} {
  lappend misses "hold [format %.1f $hold] ps"
}
if {$setup < 0} {
  lappend misses "setup [format %.1f $setup] ps"
}
if {$slew > 0} {
  lappend misses "$slew slew misses"
}
# a router violation is a miss too: another round routes every signal net again
if {$violations > 0} {
  lappend misses "$violations router violations"
}
# timing first, then the router's violations
set score [list [expr {min($setup, 0) + min($hold, 0) - $slew}] [expr {-$violations}]]
set best_file $out/timing_eco.best
set better 1
if {$round > 1} {
  set handle [open $best_file]
  set best [read -nonewline $handle]
  close $handle
  set better [expr {[lindex $score 0] > [lindex $best 0] \
    || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])}]
}
puts "timing_eco: round $round on the routed wires: [expr {[llength $misses] ? [join $misses {, }] : {no miss}}],\
  [expr {$better ? {kept} : {no better than the last round, dropped}}]"
if {$better} {
  foreach suffix {odb v spef drc.rpt} {
    file rename -force $out/timing_eco_round.$suffix $out/timing_eco.$suffix
  }
  set handle [open $best_file w]
  puts $handle $score
  close $handle
}
# the last round leaves a mark for the target's loop; the handle is closed by name, since "close [open ...]" stopped
# the first round that reached here with "invalid command name file4"
if {!$better || [llength $misses] == 0} {
  set handle [open $out/timing_eco.done w]
  close $handle
}
