# sourced by the first round of the top's final ECO (flow/txs_top/final_eco.tcl), after its repairs' setup: the port
# registers' clock trimmed to the mean arrival, the clock slew at the leaves mended, and the west edge's pins cleared
# of cells, which the legalization there then moves aside

# ---- port registers' clock ----------------------------------------------------------------------------------------

# sign-off holds every register on a path from or to a data port within 5% of the period of the clock's mean
# arrival at each corner (55.6 ps); the trim aims each group's port registers within this many ps of it at SS,
# leaving the rest to the routes that change
set port_skew_aim 30.0
set clock_delay_master [[ord::get_db] findMaster [kit_cell BUFx4f]]
# a gate's clock input moves to a tree net at most this far away
set clock_move_reach 60.0

# a chain of delay buffers in front of a clock input, beside it
set clock_delays 0
proc delay_clock_entry {entry count} {
  global top clock_delay_master clock_delays
  set inst [$entry getInst]
  lassign [$entry getAvgXY] found x y
  set feed [$entry getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $top $clock_delay_master clkbuf_eco_delay_$clock_delays]
    set net [odb::dbNet_create $top clknet_eco_delay_$clock_delays]
    incr clock_delays
    $net setSigType CLOCK
    $entry disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $entry connect $net
    set feed $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $buffer
    }
  }
}

# the ungated tree's nets, driven by the tree's buffers, each with its driver's arrival at SS in ps
proc ungated_tree_nets {} {
  global top
  set nets {}
  foreach net [$top getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} continue
    # no gate above it
    set above [[$cell findITerm A] getNet]
    set gated 0
    while {$above ne "NULL"} {
      set up [$above getFirstOutput]
      if {$up eq "NULL"} break
      set up_cell [$up getInst]
      if {[string match ICG* [[$up_cell getMaster] getName]]} {
        set gated 1
        break
      }
      if {![string match BUF* [[$up_cell getMaster] getName]]} break
      set above [[$up_cell findITerm A] getNet]
    }
    if {$gated} continue
    set pin [get_pins -quiet "[string map {\\ ""} [$cell getName]]/[[$driver getMTerm] getName]"]
    if {[llength $pin] != 1} continue
    set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} continue
    lassign [leaf_centre $cell] x y
    dict set nets [$net getName] [list $net [expr {[dict get $arrivals clk slow] * 1e12}] $x $y]
  }
  return $nets
}
proc leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins -quiet "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
  return [expr {[dict get $arrivals clk slow] * 1e12}]
}

# the clock cells are held (dont_touch) since the clock repair; they are freed for the trims below and held again,
# with the trims' own cells, before the repairs
set held_cells {}
foreach inst [$top getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}

# in rounds: an early group gets delay buffers in front of its entry; a late gate moves to the ungated tree net near
# it whose arrival brings its port registers nearest the aim, or sheds a delay buffer of the clock repair's
set moved_gates {}
set changed_clock_nets {}
for {set trim_round 1} {$trim_round <= 6} {incr trim_round} {
  set groups [report_port_skew "trim $trim_round"]
  set tree_nets ""
  set changes 0
  dict for {key group} $groups {
    lassign [dict get $group slow] low high
    set entry [dict get $group entry]
    if {$low < -$port_skew_aim} {
      # a buffer beside the entry added 9 to 10 ps at SS in this session, where its short nets have no parasitics
      set count [expr {int(ceil((-$port_skew_aim - $low) / 10.0))}]
      if {$high + 10.0 * $count > $port_skew_aim} {
        set count [expr {max(0, int(floor(($port_skew_aim - $high) / 10.0)))}]
      }
      if {$count == 0} continue
      dict set changed_clock_nets [[$entry getNet] getName] [$entry getNet]
      delay_clock_entry $entry $count
      puts [format "final_eco: %s, %d port registers %+.1f to %+.1f ps at SS, %d delay buffers" $key \
        [dict get $group count] $low $high $count]
      incr changes
    } elseif {$high > $port_skew_aim && [string match ICG* [[[$entry getInst] getMaster] getName]]} {
      set gate [$entry getInst]
      set feed [$entry getNet]
      set driver [[$feed getFirstOutput] getInst]
      if {[string match clkbuf_gate_delay_* [$driver getName]] && [llength [$feed getITerms]] == 2} {
        # the clock repair's own delay buffer comes out
        set parent [[$driver findITerm A] getNet]
        $entry disconnect
        $entry connect $parent
        dict set changed_clock_nets [$parent getName] $parent
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $feed
        puts [format "final_eco: %s, %d port registers %+.1f to %+.1f ps at SS, a delay buffer out" $key \
          [dict get $group count] $low $high]
        incr changes
        continue
      }
      if {$tree_nets eq ""} {
        set tree_nets [ungated_tree_nets]
      }
      set current [net_arrival $feed]
      lassign [$entry getAvgXY] found x y
      set target [expr {$current - ($high + $low) / 2}]
      set best ""
      set best_cost [expr {abs(($high + $low) / 2)}]
      dict for {name entry_net} $tree_nets {
        lassign $entry_net net arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$distance > $clock_move_reach || $net eq $feed} continue
        # a fifth of a ps per um of wire counted against the net
        set cost [expr {abs($arrival + 0.2 * $distance - $target)}]
        if {$cost < $best_cost && $high - ($current - $arrival - 0.2 * $distance) < $port_skew_aim} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        puts [format "final_eco: %s, %d port registers %+.1f to %+.1f ps at SS, no earlier net within %.0f um" \
          $key [dict get $group count] $low $high $clock_move_reach]
        continue
      }
      $entry disconnect
      $entry connect $best
      dict set changed_clock_nets [$feed getName] $feed
      dict set changed_clock_nets [$best getName] $best
      dict set moved_gates [$gate getName] 1
      puts [format "final_eco: %s, %d port registers %+.1f to %+.1f ps at SS, from %s (%.1f ps) to %s (%.1f ps)" \
        $key [dict get $group count] $low $high [$feed getName] $current [$best getName] [net_arrival $best]]
      incr changes
    }
  }
  if {!$changes} break
}
set groups [report_port_skew "trimmed"]
set ranked {}
dict for {key group} $groups {
  lassign [dict get $group slow] low high
  lappend ranked [list [expr {max(-$low, $high)}] $key [dict get $group count] $low $high]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 7] {
  lassign $entry - key count low high
  puts [format "final_eco: trimmed: %s, %d port registers %+.1f to %+.1f ps at SS" $key $count $low $high]
}
puts "final_eco: $clock_delays clock delay buffers, [dict size $moved_gates] gates moved"

# ---- clock slew at the leaves ---------------------------------------------------------------------------------------

# sign-off holds clock pins to 60 ps of slew at TT. The session's slew is the worst corner's, SS, which read 73.2 ps at
# dispatch.slot_tag[1553] where sign-off read 68.4 at TT; a net with a clock pin over the aim gets the next stronger
# buffer as its driver, or, with the strongest already there, a second driver of its kind for its far half, fed as
# the first
set clock_slew_aim 60.0
set clock_drivers [list [kit_cell BUFx4f] [kit_cell BUFx8] [kit_cell BUFx12f]]
set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_aim} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![dict exists $slow_nets [$net getName]] || [lindex [dict get $slow_nets [$net getName]] 1] < $slew} {
      dict set slow_nets [$net getName] [list $net $slew]
    }
  }
}
# the sinks of a net in two groups about the two furthest apart, and the far group's centre
proc split_clock_net {net index} {
  global top
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [list $term {*}[leaf_centre [$term getInst]]]
    }
  }
  lassign [leaf_centre $driver] x y
  set far [lindex [lsort -real -decreasing -index 0 [lmap sink $sinks {
    list [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}] {*}[lrange $sink 1 2]}]] 0]
  lassign $far - far_x far_y
  set near_x $x
  set near_y $y
  for {set round 0} {$round < 5} {incr round} {
    set groups {near {} far {}}
    foreach sink $sinks {
      lassign $sink term sink_x sink_y
      set side [expr {abs($sink_x - $near_x) + abs($sink_y - $near_y) <= abs($sink_x - $far_x) + abs($sink_y - $far_y) ? "near" : "far"}]
      dict lappend groups $side $sink
    }
    foreach side {near far} {
      set members [dict get $groups $side]
      if {![llength $members]} continue
      set ${side}_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
      set ${side}_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
    }
  }
  set feed [[$driver findITerm A] getNet]
  set split [odb::dbInst_create $top [$driver getMaster] clkbuf_eco_split_$index]
  set split_net [odb::dbNet_create $top clknet_eco_split_$index]
  $split_net setSigType CLOCK
  [$split findITerm A] connect $feed
  [$split findITerm Y] connect $split_net
  foreach member [dict get $groups far] {
    set term [lindex $member 0]
    $term disconnect
    $term connect $split_net
  }
  $split setLocation [expr {round($far_x)}] [expr {round($far_y)}]
  $split setPlacementStatus PLACED
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst $split
  }
  return [list $split $feed [llength [dict get $groups far]] [llength $sinks]]
}
set clock_splits 0
dict for {name entry} $slow_nets {
  lassign $entry net slew
  set driver [[$net getFirstOutput] getInst]
  set index [lsearch -exact $clock_drivers [[$driver getMaster] getName]]
  if {$index < 0} {
    puts "final_eco: $name, clock slew [format %.1f $slew] ps, driven by [[$driver getMaster] getName], left"
    continue
  }
  dict set changed_clock_nets $name $net
  dict set changed_clock_nets [[[$driver findITerm A] getNet] getName] [[$driver findITerm A] getNet]
  if {$index < [llength $clock_drivers] - 1} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_drivers [expr {$index + 1}]]]
    puts "final_eco: $name, clock slew [format %.1f $slew] ps, its driver [$driver getName] now\
      [[$driver getMaster] getName]"
    continue
  }
  lassign [split_clock_net $net $clock_splits] split feed moved count
  incr clock_splits
  puts "final_eco: $name, clock slew [format %.1f $slew] ps, $moved of its $count sinks on [$split getName]"
}
puts "final_eco: [dict size $slow_nets] clock nets over [format %.0f $clock_slew_aim] ps of slew, $clock_splits split"
if {[dict size $slow_nets]} {
  report_port_skew "after the slew repairs"
}

# ---- the west edge's pins -------------------------------------------------------------------------------------------

# the ingress pins alternate between M4 and M6 on the spine's west edge, a pin every 96 nm, and cells placed under
# them left the router no room: 12 of the 16 violations of 7f35d2d's routed top lay between those pins (x 0.43 to
# 0.50 um), on nets that dropped from a pin to a cell pin at x 0.19 to 0.26 um. No cell stands within this many um of
# the edge beside the spine's pins; with the same keep-out from global placement on, a trial route had 5 violations
# there in place of 13 (runs/release_1_3.rst)
set west_keepout 1.5
set pin_low 1e12
set pin_high -1e12
foreach term [$top getBTerms] {
  if {![string match ing_* [$term getName]]} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] != 0} continue
      set pin_low [expr {min($pin_low, [$box yMin])}]
      set pin_high [expr {max($pin_high, [$box yMax])}]
    }
  }
}
if {$pin_low > $pin_high} {
  error "final_eco: no ingress pin on the west edge"
}
# on the sites' grid: the legalizer leaves a cell on a site that the blockage covers in part
set site_width [[[lindex [$top getRows] 0] getSite] getWidth]
set keepout_x [expr {int(ceil($west_keepout * $dbu / double($site_width))) * $site_width}]
# the blockage starts beside the rows' fixed end cells, which it may not cover (DPL-0033, placed in rows)
set keepout_start 0
foreach inst [$top getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $keepout_x && [$box yMax] > $pin_low - $keepout_x && [$box yMin] < $pin_high + $keepout_x} {
    set keepout_start [expr {max($keepout_start, [$box xMax])}]
  }
}
# and on whole rows
set keepout_low [expr {$pin_low - $keepout_x}]
set keepout_high [expr {$pin_high + $keepout_x}]
set row_low $keepout_high
set row_high $keepout_low
foreach row [$top getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $keepout_low && [$box yMin] < $keepout_high} {
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
  }
}
set keepout_low $row_low
set keepout_high $row_high
set blockage [odb::dbBlockage_create $top $keepout_start $keepout_low $keepout_x $keepout_high]
set edge_cells {}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $keepout_start && [$box xMin] < $keepout_x && [$box yMax] > $keepout_low \
      && [$box yMin] < $keepout_high} {
    lappend edge_cells $inst
  }
}
puts "final_eco: [llength $edge_cells] cells within $west_keepout um of the west edge beside the ingress pins\
  (x [format %.3f [expr {double($keepout_start) / $dbu}]] to [format %.3f [expr {double($keepout_x) / $dbu}]] um,\
  y [format %.2f [expr {double($keepout_low) / $dbu}]] to [format %.2f [expr {double($keepout_high) / $dbu}]] um)"
