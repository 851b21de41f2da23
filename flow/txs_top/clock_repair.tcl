# sourced by the clock repair stage, before the repairs

# hold repair may insert buffers up to 40% of the cells: on the first full tree, with budgets still counted from a
# register 40 ps early, it reached the resizer's default share at 9,476 buffers (+0.9% of area) with 5,352 endpoints
# to mend, 935 of them scan links between the window's gated branches
set hold_max_buffer_percent 40

# registers that the tree builder hung on a leaf buffer far from them move to the nearest leaf of the same branch
# (below the same gate, or the ungated tree): on the third run the builder put completion.rest_bank[1] on a leaf
# 76 um away from the leaf's other 19 registers, and it and 16 more clock pins read up to 82.6 ps of slew at TT
# against 60 (runs/top_route_3.rst)
set leaf_reach 25.0
set leaf_top [ord::get_db_block]
set leaf_dbu [$leaf_top getDbUnitsPerMicron]
proc leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# the first driver above a net that is no buffer: a clock gate, or the clock port
proc leaf_branch {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves {}
foreach net [$leaf_top getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  dict lappend leaves [leaf_branch $net] [list $net [leaf_centre [$driver getInst]]]
}
set leaf_moves 0
dict for {branch nets} $leaves {
  foreach entry $nets {
    lassign $entry net centre
    lassign $centre x y
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set sink [$term getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} continue
      lassign [leaf_centre $sink] sink_x sink_y
      set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($leaf_dbu)}]
      if {$distance <= $leaf_reach} continue
      set best ""
      set best_distance $distance
      foreach other $nets {
        lassign $other other_net other_centre
        lassign $other_centre other_x other_y
        set other_distance [expr {(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / double($leaf_dbu)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $best_distance > $distance / 2} continue
      $term disconnect
      $term connect $best
      incr leaf_moves
      puts "clock leaves: [$sink getName] from [$net getName] ([format %.1f $distance] um) to [$best getName]\
        ([format %.1f $best_distance] um)"
    }
  }
}
puts "clock leaves: $leaf_moves registers moved to a nearer leaf"
if {$leaf_moves} {
  estimate_parasitics -placement
}

# the clock gates' branches, trimmed to the other registers' mean arrival. The tree stage moves each gate to the tree
# net whose arrival suits it best, but the nets' arrivals are coarse steps: on the third routed run the gates'
# registers still stood from -72 to +38 ps off the mean at SS after the tree (lower_east's lane gate early, the
# completion block's gates late), and the completion block's late gate became the worst setup path of the routed
# top (-160.1 ps, runs/top_route_3.rst). In rounds, an early gate gets delay buffers in front of its clock pin, and
# a late gate sheds the last of its own delay buffers
set gate_tolerance 8.0
set gate_buffer_delay 12.0
set gate_buffer_master [[ord::get_db] findMaster [kit_cell BUFx4f]]
set gate_top [ord::get_db_block]

# registers below a net, through the tree's buffers, by the timer's names
proc gate_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[gate_registers [$output getNet]]
      }
    } else {
      lappend found [string map {\\ ""} [$inst getName]]
    }
  }
  return $found
}

# each register's arrival, the mean over the loaded corners, in ps, with its clock
proc gate_register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set sum 0.0
      dict for {corner seconds} $corners {
        set sum [expr {$sum + $seconds}]
      }
      dict set arrivals [get_name [$pin instance]] [list $clock [expr {$sum / [dict size $corners] * 1e12}]]
    }
  }
  return $arrivals
}

# every gate with registers behind it: its registers' mean arrival less the mean of the ungated registers of
# their clock
proc gate_offsets {} {
  global gate_top
  set arrivals [gate_register_arrivals]
  set gated {}
  set members {}
  foreach gate [$gate_top getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set names {}
    foreach name [gate_registers $net] {
      if {[dict exists $arrivals $name]} {
        lappend names $name
        dict set gated $name 1
      }
    }
    if {[llength $names]} {
      dict set members [$gate getName] $names
    }
  }
  set sums {}
  dict for {name entry} $arrivals {
    if {[dict exists $gated $name]} continue
    lassign $entry clock arrival
    dict incr counts $clock
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $arrival}]
  }
  set offsets {}
  dict for {gate names} $members {
    set clock [lindex [dict get $arrivals [lindex $names 0]] 0]
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [lindex [dict get $arrivals $name] 1]}]
    }
    set mean_outside [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    dict set offsets $gate [expr {$sum / [llength $names] - $mean_outside}]
  }
  return $offsets
}

# the ungated tree's nets, each with its mean arrival over the loaded corners, in ps: a late gate's candidates
proc gate_tree_nets {net clock} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins -quiet "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
    if {[llength $pin] == 1} {
      set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
      if {[dict exists $arrivals $clock]} {
        set sum 0.0
        dict for {corner seconds} [dict get $arrivals $clock] {
          set sum [expr {$sum + $seconds}]
        }
        lappend found [list $net [expr {$sum / [dict size [dict get $arrivals $clock]] * 1e12}]]
      }
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[gate_tree_nets [$output getNet] $clock]
    }
  }
  return $found
}
# the timer's arrivals are brought up to date first, as the register arrivals do for themselves
sta::worst_slack_cmd max
set gate_candidates [gate_tree_nets [[$gate_top findBTerm clk] getNet] clk]
set gate_candidate_loads {}
puts "clock gates: [llength $gate_candidates] ungated tree nets with an arrival"

set gate_buffers 0
for {set round 1} {$round <= 5} {incr round} {
  set offsets [gate_offsets]
  set worst 0.0
  set changed 0
  dict for {name offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $gate_tolerance} continue
    set gate [$gate_top findInst $name]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    if {$offset < 0} {
      # early: a chain of delay buffers beside the gate, in its fence if it has one
      set count [expr {max(1, int(round(-$offset / $gate_buffer_delay)))}]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $gate_top $gate_buffer_master clkbuf_gate_delay_$gate_buffers]
        set net [odb::dbNet_create $gate_top clknet_gate_delay_$gate_buffers]
        incr gate_buffers
        $net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        set feed $net
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        if {[$gate getGroup] ne "NULL"} {
          [$gate getGroup] addInst $buffer
        }
      }
      incr changed
      continue
    }
    # late: a delay buffer of this stage's own comes out. Else, in the first round alone, the gate moves to the
    # ungated tree's net that brings it nearest the mark from the early side, within 120 ps and 250 um (a fifth of
    # a ps per um counted against a net), at most two gates a net, so that the next rounds' delay buffers finish
    # the trim. Moved one tree level up instead, the gates loaded the upper nets until every branch shifted: on a
    # trial on the third run's tree the worst gate went from 22 to 164 ps off the mean, and on the fourth run's
    # tree one round of such moves (116 gates) left the window's gates up to 153.5 ps late
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    if {![string match clkbuf_gate_delay_* [$driver getName]] || [llength [$feed getITerms]] != 1} {
      if {$round > 1} continue
      set at_feed ""
      foreach candidate $gate_candidates {
        if {[lindex $candidate 0] eq $feed} {
          set at_feed [lindex $candidate 1]
        }
      }
      if {$at_feed eq ""} {
        puts "clock gates: $name [format %+.1f $offset] ps late on [$feed getName], which is no ungated tree net"
        continue
      }
      set target [expr {$at_feed - $offset}]
      set best ""
      set best_cost ""
      foreach candidate $gate_candidates {
        lassign $candidate net arrival
        if {$arrival > $target || $arrival < $target - 120.0} continue
        if {[dict exists $gate_candidate_loads [$net getName]] && [dict get $gate_candidate_loads [$net getName]] >= 2} continue
        set box [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double([$gate_top getDbUnitsPerMicron])}]
        if {$distance > 250.0} continue
        set cost [expr {$target - $arrival + 0.2 * $distance}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        puts "clock gates: $name [format %+.1f $offset] ps late on [$feed getName], no net within reach"
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $best
      dict incr gate_candidate_loads [$best getName]
      puts "clock gates: $name [format %+.1f $offset] ps late on [$feed getName], moves to [$best getName]"
      incr changed
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    incr changed
  }
  puts "clock gates: round $round, worst [format %.1f $worst] ps off the mean, $changed gates changed"
  if {!$changed} break
  estimate_parasitics -placement
}
dict for {name offset} [gate_offsets] {
  puts "clock gates: $name [format %+.1f $offset] ps from the mean"
}
puts "clock gates: $gate_buffers delay buffers inserted"

# cfg_clk's registers clocked with clk's: shift.sdc times the two as one tester clock, and with cfg_clk's short tree
# its registers stood about 0.5 ns before clk's, so that the chain that ends on them missed output hold at its
# scan_out by 0.39 ns (runs/top_route_3.rst). A chain of buffers at cfg_clk's port brings its registers' mean arrival
# to clk's; in the functional mode the two clocks are asynchronous, and cfg_clk's port budgets count from its own
# registers' mean arrival, so nothing else moves
set balance_clock cfg_clk
set balance_reference clk
set balance_tolerance 10.0
set balance_master [[ord::get_db] findMaster [kit_cell BUFx2]]
proc clock_mean {arrivals clock} {
  set sum 0.0
  set count 0
  dict for {name entry} $arrivals {
    if {[lindex $entry 0] eq $clock} {
      set sum [expr {$sum + [lindex $entry 1]}]
      incr count
    }
  }
  if {!$count} {
    error "clock balance: no register of $clock"
  }
  return [expr {$sum / $count}]
}
set balance_port [$gate_top findBTerm $balance_clock]
set balance_step 10.0
set first_behind 0.0
set balance_count 0
for {set round 1} {$round <= 4} {incr round} {
  set arrivals [gate_register_arrivals]
  set behind [expr {[clock_mean $arrivals $balance_reference] - [clock_mean $arrivals $balance_clock]}]
  puts "clock balance: round $round, $balance_clock's registers [format %.1f $behind] ps before $balance_reference's,\
    $balance_count buffers at its port"
  if {$round > 1} {
    set balance_step [expr {max(2.0, ($first_behind - $behind) / $balance_count)}]
  } else {
    set first_behind $behind
  }
  if {abs($behind) <= $balance_tolerance} break
  if {$behind < 0} {
    # past the mark: the buffers nearest the port leave the chain
    set count [expr {min($balance_count, max(1, int(round(-$behind / $balance_step))))}]
    for {set index 0} {$index < $count} {incr index} {
      set port_net [$balance_port getNet]
      set first [[lindex [$port_net getITerms] 0] getInst]
      set after [[$first findITerm Y] getNet]
      set loads {}
      foreach term [$after getITerms] {
        if {[$term getInst] ne $first} {
          lappend loads $term
        }
      }
      odb::dbInst_destroy $first
      foreach term $loads {
        $term connect $port_net
      }
      odb::dbNet_destroy $after
      incr balance_count -1
    }
    estimate_parasitics -placement
    continue
  }
  # the first round assumes a slow buffer, so that it falls short of the mark rather than past it
  set count [expr {max(1, int(round($behind / ($round == 1 ? 2 * $balance_step : $balance_step))))}]
  # the chain goes in between the port's net and its loads, beside the first load
  set port_net [$balance_port getNet]
  set loads {}
  foreach term [$port_net getITerms] {
    lappend loads $term
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  set feed $port_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $gate_top $balance_master clkbuf_balance_$balance_count]
    set net [odb::dbNet_create $gate_top clknet_balance_$balance_count]
    incr balance_count
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  foreach term $loads {
    $term disconnect
    $term connect $feed
  }
  estimate_parasitics -placement
}
