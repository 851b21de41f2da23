source flow/lib/openroad.tcl

# the last timing misses, mended on the routed database against its extracted wires: repairs at SS and FF in one
# session, then only the nets that they touched are routed again
set_thread_count $route_threads

# a later round starts from the last round's database and its extracted wires
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "detail_route" : "route_eco"}]
file delete $out/route_eco.miss
open_stage_corners $out/$source.odb $repair_corners

read_constraints_built $sdc_func
release_test_controls
set_parasitics_model

# after the clock settings, a level may leave the repairs out, or keep margins here, with its reason in its own
# route_eco.tcl
set route_eco_repairs 1
set route_eco_slew_margin 0
set route_eco_setup_margin 0
set route_eco_hold_margin 0
set route_eco_padding 0
set route_eco_full_route 0
set route_eco_route_options {}
set route_eco_global_route_options {}
if {[file exists flow/$block_name/route_eco.tcl]} {
  source flow/$block_name/route_eco.tcl
}
if {!$route_eco_repairs} {
  save_stage route_eco
  exit
}
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the routed wires as extracted after the routing stage saved them; extraction here would drop the router's patches
# from the database that is routed again below
foreach corner $repair_corners {
  read_spef -corner $corner $out/$source.spef
}
apply_port_budgets
report_stage_timing route_eco_before_$round

# the repairs judge the nets that they change on estimated wires, so the saved database is extracted and timed
# again: on the first routed bank of the leaf split, a macro input whose hold cell the slew repair had rebuilt came
# out at -13.2 ps at FF, where the repairs had read +5.1 ps (runs/bank_route_6.rst). A miss is written for the
# next round
proc save_checked {} {
  global out repair_corners kit_dir
  save_stage route_eco
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/route_eco.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $out/route_eco.spef
  }
  set misses {}
  if {[worst_slack -min] < 0} {
    lappend misses "hold [format %.1f [worst_slack -min]] ps"
  }
  if {[worst_slack -max] < 0} {
    lappend misses "setup [format %.1f [worst_slack -max]] ps"
  }
  set slew [sta::max_slew_violation_count]
  if {$slew > 0} {
    lappend misses "$slew slew misses"
  }
  puts "route_eco: on the routed wires [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"
  if {[llength $misses]} {
    set handle [open $out/route_eco.miss w]
    puts $handle [join $misses {, }]
    close $handle
  }
}

# every cell as it stands, so that the repairs' new and resized cells can be told apart
set top [ord::get_db_block]
set masters {}
set locked {}
foreach inst [$top getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
hold_port_nets 1
repair_design -slew_margin $route_eco_slew_margin -cap_margin $route_eco_slew_margin
repair_timing -setup -setup_margin $route_eco_setup_margin {*}$repair_timing_limits {*}$incremental_repair_options
# only the misses themselves, or the level's margin: every repair here costs a reroute of the whole die's markers
repair_timing -hold -hold_margin $route_eco_hold_margin
hold_port_nets 0

# the cells on the port nets keep their masters, so that the port nets keep their wires: on dce249d's routed top,
# the ECO's router left in pieces thirteen port nets whose cells at the edges stood beside a changed cell and were
# routed again (DRT-0206, runs/release_1_2.rst)
set restored 0
foreach term [$top getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
      incr restored
    }
  }
}
puts "route_eco: $restored resized cells on port nets restored"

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
# a level may keep its new and resized cells this many sites clear of their neighbours, so that none takes a pin's
# only access point
if {$route_eco_padding > 0 && [llength $changed] > 0} {
  set padded {}
  foreach inst $changed {
    lappend padded [sta::find_instance [$inst getName]]
  }
  set_placement_padding -instances $padded -left $route_eco_padding -right $route_eco_padding
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a changed cell, or on a cell beside one, are routed again, since a new neighbour can
# take a pin's access point; the rest keep theirs
set reach [expr {round(1.0 * [$top getDbUnitsPerMicron])}]
set bin_width [expr {10 * $reach}]
set bins {}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    dict lappend bins [list [$box yMin] $bin] $inst
  }
}
set touched {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
    set key [list [$box yMin] $bin]
    if {![dict exists $bins $key]} continue
    foreach near [dict get $bins $key] {
      set near_box [$near getBBox]
      if {[$near_box xMin] < $x1 && [$near_box xMax] > $x0} {
        dict set touched [$near getName] $near
      }
    }
  }
}
# the port nets keep their wires: no repair buffers them (hold_port_nets), and their cells keep their masters
proc destroy_net_wire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [port_net $net]} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}
# a clock net keeps its wires unless a changed cell is on it, so that the tree stays as the routing stage left it;
# a clock pin that loses its access point is routed again by the retry below (the clock slew misses at TT that
# first suggested this came back with the wires kept, runs/bank_route_4.rst)
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set rerouted 0
dict for {name inst} $touched {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![dict exists $changed_names $name]} continue
    incr rerouted [destroy_net_wire $net]
  }
}
# a level may route every signal net again, from the guides, in place of the changed nets alone, with its reason in
# its own route_eco.tcl, the port nets among them. The clock nets inside keep their wires but where a changed cell is
# on them, as above: routed again too, on the first round of this ECO on the routed top of 0a49d5b, they moved the
# clock arrivals under the repairs, and hold went from -19.3 ps before the round to -45.3 ps on its routed wires
# (runs/release_1_2.rst)
if {$route_eco_full_route} {
  foreach net [$top getNets] {
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" && ![port_net $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "route_eco: [llength $changed] new or resized cells, [dict size $touched] cells beside them, $rerouted nets to route again"
global_route -end_incremental {*}$route_eco_global_route_options
if {[llength $changed] == 0} {
  save_checked
  exit
}

# a pin whose access point a new neighbour took stops the router (DRT-1231): its net is routed again too. The error
# that the router raises is the message's number alone, so the pin is read from the router's output. Should the
# router still stop, the stage fails. tee runs its command as a list, without substitution, so the command is built
# as one
set attempts 0
set router_output ""
while {[catch {tee -variable router_output [list detailed_route -output_drc $out/route_eco.drc.rpt -verbose 1 \
    {*}$route_eco_route_options]} message]} {
  set failure ""
  if {[incr attempts] > 3} {
    set failure "route_eco: the router still stops after [expr {$attempts - 1}] retries: $message"
  } elseif {![regexp {Pin (\S+) does not have access point} $router_output -> pin_name]} {
    set failure "route_eco: the router stopped: $message"
  } else {
    # INSTANCE/PIN, the instance as the database names it (brackets escaped), else without the escapes
    set slash [string last / $pin_name]
    set pin_term [string range $pin_name [expr {$slash + 1}] end]
    set pin "NULL"
    foreach inst_name [list [string range $pin_name 0 [expr {$slash - 1}]] \
        [string map {\\ ""} [string range $pin_name 0 [expr {$slash - 1}]]]] {
      set inst [$top findInst $inst_name]
      if {$inst ne "NULL"} {
        set pin [$inst findITerm $pin_term]
        break
      }
    }
    if {$pin eq "NULL"} {
      set failure "route_eco: $pin_name not found after: $message"
    }
  }
  if {$failure ne ""} {
    error $failure
  }
  puts "route_eco: $pin_name has no access point, its net [[$pin getNet] getName] is routed again"
  destroy_net_wire [$pin getNet]
  set router_output ""
}
save_checked
