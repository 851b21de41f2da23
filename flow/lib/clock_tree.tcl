source flow/lib/openroad.tcl

open_stage_corners $out/detail_place.odb $repair_corners
read_constraints $sdc_func
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set top [ord::get_db_block]

# the macros' clock pins leave the clock net while the tree is built, so that the builder gives them no branch of
# their own clocked early against the flops
set held_pins {}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $clock_macro_pins {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend held_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# a level may cluster the builder's macro sinks (clock gates among them) as it clusters registers
set macro_clustering {}
if {[info exists clock_macro_cluster_size]} {
  set macro_clustering [list -macro_clustering_size $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  {*}$macro_clustering

# each macro's held pins get a buffer of their own beside them, fed from the net that feeds the nearest leaf buffer of
# the tree that grew from their net: the macro is then clocked with the flops, and no leaf carries the macro's
# large clock pins (hung on leaves, they took the leaves' slew to 125 ps at TT)
proc tree_leaves {net} {
  set leaves {}
  set below 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {![string match clkbuf* [$inst getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$out getNet]]
        set below 1
      }
    }
  }
  if {!$below} {
    return [list $net]
  }
  return $leaves
}
set macro_pins {}
foreach held $held_pins {
  lassign $held pin root_name
  dict lappend macro_pins [[$pin getInst] getName] [list $pin $root_name]
}
set macro_buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
dict for {macro pins} $macro_pins {
  lassign [lindex $pins 0] pin root_name
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$top findNet $root_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set index [lsearch -exact [dict keys $macro_pins] $macro]
  set buffer [odb::dbInst_create $top $macro_buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $top clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach held $pins {
    [lindex $held 0] connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock: $macro on its own buffer, fed from [$feed getName] beside [$leaf_buffer getName]"
}

# a gate fenced with its registers takes the buffers of its branch into the fence, which the legalizer would
# otherwise push out of it, away from the sinks
proc clock_buffers_below {net} {
  set buffers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match clkbuf* [$inst getName]]} {
      lappend buffers $inst {*}[clock_buffers_below [[$inst getFirstOutput] getNet]]
    }
  }
  return $buffers
}
foreach gate [$top getInsts] {
  set group [$gate getGroup]
  if {![string match ICG* [[$gate getMaster] getName]] || $group eq "NULL"} continue
  foreach buffer [clock_buffers_below [[$gate findITerm GCLK] getNet]] {
    $group addInst $buffer
  }
}
detailed_placement

read_constraints_built $sdc_func
release_test_controls
estimate_parasitics -placement
apply_port_budgets

# the builder hangs each clock gate on a leaf of the register tree and balances the branch below it only coarsely,
# so a gated branch comes late or early; each gate moves to the net of the tree whose arrival brings its registers'
# mean arrival nearest the other registers', at the slow and fast corners together
proc clock_net_arrival {net clock} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set pin [get_pins -quiet "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    return ""
  }
  set sum 0.0
  dict for {corner seconds} [dict get $arrivals $clock] {
    set sum [expr {$sum + $seconds}]
  }
  return [expr {$sum / [dict size [dict get $arrivals $clock]] * 1e12}]
}
proc clock_sinks_below {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks_below [$output getNet]]
      }
    } else {
      # the database escapes the brackets of flattened names, the timer's names do not
      lappend sinks [string map {\\ ""} [$inst getName]]
    }
  }
  return $sinks
}
# each register's arrival, the mean over the corners, with its clock
proc register_arrivals {} {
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
# a gate's registers' mean arrival less that of the other registers of their clock, and the clock
proc gate_lateness {arrivals gated} {
  set clock ""
  set inside {}
  dict for {name entry} $arrivals {
    if {[dict exists $gated $name]} {
      lassign $entry clock arrival
      lappend inside $arrival
    }
  }
  if {![llength $inside]} {
    return {}
  }
  set outside {}
  dict for {name entry} $arrivals {
    if {![dict exists $gated $name] && [lindex $entry 0] eq $clock} {
      lappend outside [lindex $entry 1]
    }
  }
  set mean_inside [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
  set mean_outside [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
  return [list [expr {$mean_inside - $mean_outside}] $clock]
}
# the candidates are the nets of each clock's ungated tree: a gate hung below another gate would pass no edge
# while the other is shut
proc ungated_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets {*}[ungated_nets [$output getNet]]
    }
  }
  return $nets
}
set tree_nets {}
foreach port [$top getBTerms] {
  if {[$port getSigType] eq "CLOCK" || [get_clocks -quiet [$port getName]] ne ""} {
    lappend tree_nets {*}[ungated_nets [$port getNet]]
  }
}

# every gate is moved at once on the arrivals of the tree as built, then timed again; a gate whose registers came
# no nearer the mean goes back
set arrivals [register_arrivals]
set net_arrivals {}
foreach net $tree_nets {
  foreach clock [lsort -unique [lmap entry [dict values $arrivals] {lindex $entry 0}]] {
    set arrival [clock_net_arrival $net $clock]
    if {$arrival ne ""} {
      dict set net_arrivals $clock [$net getName] [list $net $arrival]
    }
  }
}
set dbu [$top getDbUnitsPerMicron]
set moves {}
foreach gate [$top getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated {}
  foreach name [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    dict set gated $name 1
  }
  set measured [gate_lateness $arrivals $gated]
  if {![llength $measured]} continue
  lassign $measured lateness clock
  set clock_pin [$gate findITerm CLK]
  set start_net [$clock_pin getNet]
  if {![dict exists $net_arrivals $clock [$start_net getName]]} continue
  # the net whose arrival is nearest the target, a fifth of a ps per um of distance counted against it
  set target [expr {[lindex [dict get $net_arrivals $clock [$start_net getName]] 1] - $lateness}]
  lassign [$clock_pin getAvgXY] found x y
  set best_net $start_net
  set best_cost [expr {abs($lateness)}]
  dict for {name entry} [dict get $net_arrivals $clock] {
    lassign $entry net arrival
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
    }
  }
  if {$best_net ne $start_net} {
    $clock_pin disconnect
    $clock_pin connect $best_net
    lappend moves [list $gate $gated $start_net $lateness]
  }
}
estimate_parasitics -placement
set arrivals [register_arrivals]
set reverted 0
foreach move $moves {
  lassign $move gate gated start_net lateness
  set moved [lindex [gate_lateness $arrivals $gated] 0]
  set clock_pin [$gate findITerm CLK]
  puts "clock: [$gate getName], [dict size $gated] registers, [format %+.1f $lateness] ps from the mean on\
    [$start_net getName], [format %+.1f $moved] ps on [[$clock_pin getNet] getName]"
  if {abs($moved) >= abs($lateness)} {
    $clock_pin disconnect
    $clock_pin connect $start_net
    incr reverted
  }
}
puts "clock: [llength $moves] gates moved, $reverted of them back"
if {$reverted} {
  estimate_parasitics -placement
}

# a macro with a clock tree of its own (a hardened partition) starts early by that tree's insertion delay, which
# the level gives per corner in clock_macro_insertion: its buffer moves to the ungated tree net whose arrival,
# with the delay from there to the pin, brings the macro's registers nearest the other registers' mean arrival at
# SS and FF together, a fifth of a ps per um of distance counted against a net
proc clock_net_corner_arrivals {net clock} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set pin [get_pins -quiet "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return {}
  }
  return [clock_pin_corner_arrivals [lindex $pin 0] $clock]
}
proc clock_pin_corner_arrivals {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $arrivals $clock] {expr {$seconds * 1e12}}]
}
# each clock's mean register arrival at each corner, in ps
proc register_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + $seconds * 1e12}]
      }
    }
    dict set means $clock [dict map {corner sum} $sums {expr {$sum / [dict size $pins]}}]
  }
  return $means
}
# a held macro's clock pin in the timer, its clock and its arrival at each corner
proc macro_clock_arrivals {pin means} {
  set timer_pin [lindex [get_pins "[string map {\\ ""} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"] 0]
  foreach clock [dict keys $means] {
    set arrivals [clock_pin_corner_arrivals $timer_pin $clock]
    if {[dict size $arrivals]} {
      return [list $clock $arrivals]
    }
  }
  error "clock: no arrival at [[$pin getInst] getName]"
}
# a feed net that lies far from the macro reaches its buffer through repeaters at most this far apart along the
# way, so that the feed's delay is the repeaters' and not that of a long clock wire: on the fifth top route the
# eastern banks' feed, one net across 211 um with 96 vias, had 4.96 kOhm routed and clocked them 119 ps later than
# the estimate at global route had it
proc macro_feed_chain {index feed} {
  global top clock_macro_buffer clock_macro_reach
  set buffer [$top findInst clkbuf_macro_$index]
  foreach inst [$top getInsts] {
    if {[string match clkrep_macro_${index}_* [$inst getName]]} {
      set net [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  [$buffer findITerm A] disconnect
  set driver [[$feed getFirstOutput] getInst]
  set from [$driver getBBox]
  set x0 [expr {([$from xMin] + [$from xMax]) / 2}]
  set y0 [expr {([$from yMin] + [$from yMax]) / 2}]
  set to [$buffer getBBox]
  set x1 [$to xMin]
  set y1 [$to yMin]
  set dbu [$top getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / ($clock_macro_reach * $dbu))) - 1}]
  set master [[ord::get_db] findMaster $clock_macro_buffer]
  set net $feed
  for {set step 1} {$step <= $count} {incr step} {
    # along the spine first, then across to the pin
    set travel [expr {double($length) * $step / ($count + 1)}]
    set run [expr {abs($x1 - $x0)}]
    if {$travel <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $travel}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($travel - $run)}]
    }
    set repeater [odb::dbInst_create $top $master clkrep_macro_${index}_$step]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $top clknet_macro_${index}_$step]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $net
  return $count
}
# the net that a macro's chain starts from
proc macro_feed {index} {
  global top
  set net [[[$top findInst clkbuf_macro_$index] findITerm A] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkrep_macro_${index}_* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# in rounds: each macro whose registers stand more than the tolerance off the mean moves on to the net that the
# arrivals as they now stand point to. The delay from the feed net's driver to the pin, repeaters and wire included,
# is taken as it stands on the present feed, so a round corrects the chain that the last move changed. Each macro
# ends on the feed of its best round
set macro_tolerance 10.0
if {![info exists clock_macro_reach]} {
  set clock_macro_reach 1e9
}
if {![info exists clock_macro_chain_delay]} {
  set clock_macro_chain_delay 0.0
}
if {[info exists clock_macro_insertion] && [dict size $macro_pins]} {
  set best_feeds {}
  set index -1
  dict for {macro pins} $macro_pins {
    set feed [macro_feed [incr index]]
    macro_feed_chain $index $feed
  }
  estimate_parasitics -placement
  for {set round 1} {$round <= 6} {incr round} {
    sta::worst_slack_cmd max
    set means [register_means]
    set moved 0
    set index -1
    dict for {macro pins} $macro_pins {
      set buffer [$top findInst clkbuf_macro_[incr index]]
      set pin [lindex $pins 0 0]
      lassign [macro_clock_arrivals $pin $means] clock at_pin
      set feed [macro_feed $index]
      set at_feed [clock_net_corner_arrivals $feed $clock]
      if {![dict size $at_feed]} {
        error "clock: no arrival on [$feed getName], which feeds $macro"
      }
      # the registers' offset from the mean, and the arrival that each corner asks of the feed net
      set want {}
      set worst 0.0
      dict for {corner arrival} $at_pin {
        set mean [dict get $means $clock $corner]
        set offset [expr {$arrival + [dict get $clock_macro_insertion $corner] - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        dict set want $corner [expr {[dict get $at_feed $corner] - $offset}]
      }
      if {![dict exists $best_feeds $index] || $worst < [lindex [dict get $best_feeds $index] 0]} {
        dict set best_feeds $index [list $worst $feed]
      }
      if {$round > 1 && $worst <= $macro_tolerance} continue
      lassign [$pin getAvgXY] found x y
      set feed_box [[[$feed getFirstOutput] getInst] getBBox]
      set feed_distance [expr {(abs(([$feed_box xMin] + [$feed_box xMax]) / 2 - $x) + abs(([$feed_box yMin] + [$feed_box yMax]) / 2 - $y)) / double($dbu)}]
      set best_net $feed
      set best_cost ""
      foreach net $tree_nets {
        # a net that a cell drives, never a macro buffer's own net nor another macro's
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match clk*_macro_* [[$driver getInst] getName]]} continue
        set arrivals [clock_net_corner_arrivals $net $clock]
        if {![dict size $arrivals]} continue
        set box [[$driver getInst] getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        # the chain's delay changes with its length; a late feed costs twice an early one, since delay buffers
        # trim an early macro afterwards and nothing trims a late one
        set cost [expr {0.05 * $distance}]
        set chain_change [expr {$clock_macro_chain_delay * ($distance - $feed_distance)}]
        dict for {corner target} $want {
          set error [expr {[dict get $arrivals $corner] + $chain_change - $target}]
          set cost [expr {$cost + ($error > 0 ? 2.0 * $error : -$error) / [dict size $want]}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best_net $net
        }
      }
      if {$best_net eq $feed} continue
      set repeaters [macro_feed_chain $index $best_net]
      incr moved
      puts "clock: round $round, $macro [format %.1f $worst] ps off the mean, moves from [$feed getName] to\
        [$best_net getName] (cost [format %.1f $best_cost] ps), $repeaters repeaters"
    }
    estimate_parasitics -placement
    if {!$moved} break
  }
  # a macro's registers' offset from the other registers' mean at each corner, by its insertion delay
  proc macro_offsets {pin means} {
    global clock_macro_insertion
    lassign [macro_clock_arrivals $pin $means] clock at_pin
    return [dict map {corner arrival} $at_pin {
      expr {$arrival + [dict get $clock_macro_insertion $corner] - [dict get $means $clock $corner]}
    }]
  }
  # a macro that the last round moved is measured once more and goes back to the feed of its best round
  sta::worst_slack_cmd max
  set means [register_means]
  set index -1
  set restored 0
  dict for {macro pins} $macro_pins {
    incr index
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values [macro_offsets [lindex $pins 0 0] $means]] {expr {abs($offset)}}]]
    lassign [dict get $best_feeds $index] best_worst best_feed
    if {$worst > $best_worst + 1.0 && [macro_feed $index] ne $best_feed} {
      macro_feed_chain $index $best_feed
      incr restored
      puts "clock: $macro [format %.1f $worst] ps off the mean, back to [$best_feed getName]\
        ([format %.1f $best_worst] ps)"
    }
  }
  if {$restored} {
    estimate_parasitics -placement
  }
  # an early macro gets delay buffers in front of its own buffer, in rounds
  set delay_master [[ord::get_db] findMaster $clock_macro_delay_buffer]
  for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set means [register_means]
    set index -1
    set trimmed 0
    dict for {macro pins} $macro_pins {
      incr index
      set offsets [dict values [macro_offsets [lindex $pins 0 0] $means]]
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$offset >= -$macro_tolerance} continue
      set count [expr {max(1, int(round(-$offset / $clock_macro_delay)))}]
      set buffer [$top findInst clkbuf_macro_$index]
      set box [$buffer getBBox]
      for {set step 0} {$step < $count} {incr step} {
        set net [[$buffer findITerm A] getNet]
        set name clkrep_macro_${index}_d${round}_$step
        set delay [odb::dbInst_create $top $delay_master $name]
        set delay_net [odb::dbNet_create $top clknet_macro_${index}_d${round}_$step]
        $delay_net setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delay_net
        [$buffer findITerm A] connect $delay_net
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
      }
      incr trimmed
      puts "clock: $macro [format %+.1f $offset] ps from the mean, $count delay buffers"
    }
    if {!$trimmed} break
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set means [register_means]
  foreach held [dict values $macro_pins] {
    set pin [lindex $held 0 0]
    lassign [macro_clock_arrivals $pin $means] clock at_pin
    set report {}
    dict for {corner arrival} $at_pin {
      set offset [expr {$arrival + [dict get $clock_macro_insertion $corner] - [dict get $means $clock $corner]}]
      lappend report "$corner [format %+.1f $offset] ps"
    }
    puts "clock: [[$pin getInst] getName] registers from the mean, by its insertion delay: [join $report {, }]"
  }
}

repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out/clock_tree.latency.rpt

# the timing repairs follow in a session of their own (clock_repair.tcl): the port budgets' reference registers are
# chosen when the constraints are read, which here came before the gates and macros moved, and the timer cannot
# read them again in one session
estimate_parasitics -placement
report_stage_timing clock_tree
save_stage clock_tree
