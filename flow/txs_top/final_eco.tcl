# the top's last ECO, on the routing ECO's database and its extracted wires, before the final stage fills it. On the
# make signoff of 7f35d2d the routed top met setup and hold but failed sign-off on what the routing ECO does not
# touch (runs/release_1_3.rst):
# - port skew at SS, 69.0 ps against 55.6: the gated branches of the west lanes and of the ingress port stood 58 to
#   69 ps before the mean arrival, with 1,078 port registers, and four of the window's slot gates 50 to 65 ps after
#   it; the clock repair trims the gates on estimated wires, and the routed clock came out otherwise;
# - clock slew at TT on 2 pins of a slot gate's leaf, 68.4 ps against 60;
# - hold at the top's own input cmp_key[102], -0.5 ps in flat timing where the top alone read +4.1 ps, since flat
#   timing counts the input budgets from another register near the mean;
# - router violations between the west edge's ingress pins, where cells stood under the pins.
# The first round trims the clock of those groups, mends the slew's leaf and clears the west edge's pins of cells
# (flow/txs_top/final_eco_trims.tcl); every round repairs hold at the input registers with a margin, repairs setup,
# hold and slew as the routing ECO does, and routes again.
source flow/lib/openroad.tcl
set_thread_count $route_threads

# in rounds: the first works on the routing ECO's database, a later one on the last round's, with its extracted wires,
# and stops at once where those show no timing miss
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "route_eco" : "final_eco"}]
set eco_corners {slow typical fast}
open_stage_corners $out/$source.odb $eco_corners
read_constraints_built $sdc_func
release_test_controls
set_parasitics_model
# the end strips' legalizer reach and the test controls' repair, as in the routing ECO; its hold cells stay barred
source flow/txs_top/end_strips.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
foreach corner $eco_corners {
  read_spef -corner $corner $out/$source.spef
}
apply_port_budgets
report_stage_timing final_eco_before_$round
if {$round > 1 && [worst_slack -min] >= 0 && [worst_slack -max] >= 0} {
  puts "final_eco: round $round: no timing miss on the last round's routed wires, nothing to do"
  exit
}
set top [ord::get_db_block]
# the global router follows every change from here on, for the nets routed again at the end
global_route -start_incremental
set dbu [$top getDbUnitsPerMicron]

# every cell as it stands, so that the ECO's new, resized and moved cells can be told apart
set masters {}
set places {}
foreach inst [$top getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# ---- port registers -------------------------------------------------------------------------------------------------

# the ports that carry data in functional mode, as the own clock-tree check counts them
proc eco_data_ports {ports} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found {}
  foreach port $ports {
    if {[get_full_name $port] in $sources} continue
    if {[get_full_name $port] in $::test_control_ports || [get_full_name $port] eq "test_mode"} continue
    lappend found $port
  }
  return $found
}
set port_cells {}
foreach cell [sta::get_fanout -from [eco_data_ports [all_inputs]] -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [sta::get_fanin -to [eco_data_ports [all_outputs]] -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}

# the pin through which a register's clock can be delayed without moving other groups: the clock input of the first
# clock gate above it, or else the input of its leaf buffer
proc clock_entry {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [[$net getFirstOutput] getInst]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell findITerm CLK]
    }
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  return [$leaf findITerm A]
}

# each group's port registers' distance from the mean at each corner, lowest and highest, in ps
proc port_groups {} {
  global top port_cells eco_corners
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set cell [get_full_name [$pin instance]]
    if {![dict exists $port_cells $cell]} continue
    set entry [clock_entry [sta::sta_to_db_inst [$pin instance]]]
    set key "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
    foreach corner $eco_corners {
      set distance [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      if {![dict exists $groups $key $corner]} {
        dict set groups $key $corner [list $distance $distance]
      } else {
        lassign [dict get $groups $key $corner] low high
        dict set groups $key $corner [list [expr {min($low, $distance)}] [expr {max($high, $distance)}]]
      }
    }
    dict set groups $key entry $entry
    dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
  }
  return $groups
}

proc report_port_skew {title} {
  global eco_corners
  set groups [port_groups]
  set line "final_eco: $title: port registers from the mean"
  foreach corner $eco_corners {
    set low 1e9
    set high -1e9
    dict for {key group} $groups {
      lassign [dict get $group $corner] group_low group_high
      set low [expr {min($low, $group_low)}]
      set high [expr {max($high, $group_high)}]
    }
    append line [format " %s %+.1f to %+.1f ps" $corner $low $high]
  }
  puts $line
  return $groups
}

set changed_clock_nets {}
set held_cells {}
set edge_cells {}
if {$round == 1} {
  source flow/txs_top/final_eco_trims.tcl
}

# ---- repairs --------------------------------------------------------------------------------------------------------

# hold at the input registers with a margin: flat timing counts each input's budget from the register nearest the
# mean of the whole design, banks included, and read cmp_key[102] into completion.spare_key[102] 4.6 ps worse than the
# top alone did. Each register whose hold from an input is under the margin is held, in this session alone, to that
# much more hold uncertainty at its clock pin
set input_hold_margin 10.0
set hold_uncertainty 8.0
set held_pins {}
foreach path [sta::find_timing_paths -from [eco_data_ports [all_inputs]] -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $input_hold_margin] {
  set end [$path pin]
  if {[$end is_top_level_port]} continue
  set clock_pin [get_pins -quiet "[get_full_name [$end instance]]/CLK"]
  if {[llength $clock_pin] == 1} {
    dict set held_pins [get_full_name $clock_pin] $clock_pin
  }
}
foreach {name clock_pin} $held_pins {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $input_hold_margin}] $clock_pin
}
puts "final_eco: [dict size $held_pins] input registers under $input_hold_margin ps of hold, held to the margin"

# the repairs of the routing ECO, with its margins and their reasons (flow/txs_top/route_eco.tcl): setup at 25 ps,
# hold at 5, slew 20% under the limit. The port nets take no repair buffers
# the clock cells, the trims' among them, stay as they are through the repairs
hold_clock_cells
foreach name $held_cells {
  set inst [$top findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
hold_port_nets 1
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 {*}$repair_timing_limits -max_passes 4
repair_timing -hold -hold_margin 5
hold_port_nets 0
foreach {name clock_pin} $held_pins {
  set_clock_uncertainty -hold $hold_uncertainty $clock_pin
}

# cells on the port nets keep their masters, as in the routing ECO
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
puts "final_eco: $restored resized cells on port nets restored"

# only the new, resized and edge cells move while the rows are legalized, a site clear of their neighbours
set changed {}
set locked {}
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || $inst in $edge_cells} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded {}
foreach inst $changed {
  if {[[$inst getMaster] isCore]} {
    lappend padded [sta::find_instance [$inst getName]]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set left 0
foreach inst $edge_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $keepout_x && [$box yMax] > $keepout_low && [$box yMin] < $keepout_high} {
    incr left
  }
}
if {$left} {
  error "final_eco: $left cells still within $west_keepout um of the west edge after legalization"
}
if {[info exists blockage]} {
  odb::dbBlockage_destroy $blockage
}

# ---- routes ---------------------------------------------------------------------------------------------------------

# the cells that the round added, resized or moved, and the clock nets that they are on
set moved {}
foreach inst [$top getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] \
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set changed_clock_nets [$net getName] $net
      }
    }
    lappend moved $inst
  }
}
# every signal net from the guides; the clock nets keep their wires but those that the trims changed or that a
# changed cell is on
proc destroy_all_wires {} {
  global top changed_clock_nets
  set destroyed 0
  foreach net [$top getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_clock_nets [$net getName]] && ![port_net $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}
set route_all [expr {$round == 1}]
if {$route_all} {
  # the first round routes every signal net again, as the routing ECO does: routed again alone, the changed nets and
  # their neighbours' stopped the top's router at DRT-0206 on port nets at the edges in every trial on dce249d and
  # 0a49d5b (runs/release_1_2.rst), and the first round moves the cells at the west edge's port nets
  set destroyed [destroy_all_wires]
} else {
  # a later round changes cells inside the die, hold and setup repairs on the last round's routed wires: only the
  # nets of each changed cell and of the cells beside it in its row are routed again, the port nets' wires kept.
  # Should the router stop, every signal net is routed again from the guides as in the first round
  set reach [expr {round(1.0 * $dbu)}]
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
  foreach inst $moved {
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
  set destroyed 0
  dict for {name inst} $touched {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [port_net $net]} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_clock_nets [$net getName]]} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "final_eco: round $round, [llength $moved] new, resized or moved cells, $destroyed nets to route again"
global_route -end_incremental
if {[catch {detailed_route -output_drc $out/final_eco.drc.rpt -verbose 1 -droute_end_iter 5} message]} {
  if {$route_all} {
    error "final_eco: the router stopped: $message"
  }
  puts "final_eco: round $round: the router stopped ($message); every signal net is routed again"
  puts "final_eco: round $round, [destroy_all_wires] nets to route again"
  detailed_route -output_drc $out/final_eco.drc.rpt -verbose 1 -droute_end_iter 5
}

# ---- the result -----------------------------------------------------------------------------------------------------

save_stage final_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final_eco.spef
foreach corner $eco_corners {
  read_spef -corner $corner $out/final_eco.spef
}
report_stage_timing final_eco_$round
report_port_skew "on the routed wires"
set misses {}
if {[worst_slack -min] < 0} {
  lappend misses "hold [format %.1f [worst_slack -min]] ps"
}
if {[worst_slack -max] < 0} {
  lappend misses "setup [format %.1f [worst_slack -max]] ps"
}
puts "final_eco: on the routed wires [expr {[llength $misses] ? [join $misses {, }] : {no timing miss}}]"
