# sinks far from their leaf buffer move to the nearest leaf of the same tree, if that leaf is at most half as far
proc leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the tree of a leaf: the first driver above it that is no buffer (a clock gate, or the clock port), and the root
# net that the builder named the leaf after. The builder grows the registers' tree (clk_regs) and the tree of its
# macro sinks, the clock gates among them, from the same port, and their leaves differ by the delay that the
# builder puts in front of the registers' tree, so a register never moves to a leaf of the other
proc leaf_tree {net} {
  regsub {^clknet_leaf_[0-9]+_} [$net getName] {} root
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $root]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $root]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc move_far_sinks {reach} {
  set top [ord::get_db_block]
  set dbu [$top getDbUnitsPerMicron]
  set leaves {}
  foreach net [$top getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    dict lappend leaves [leaf_tree $net] [list $net [leaf_centre [$driver getInst]]]
  }
  set moves 0
  dict for {tree nets} $leaves {
    foreach entry $nets {
      lassign $entry net centre
      lassign $centre x y
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set sink [$term getInst]
        if {[string match BUF* [[$sink getMaster] getName]]} continue
        lassign [leaf_centre $sink] sink_x sink_y
        set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
        if {$distance <= $reach} continue
        set best ""
        set best_distance $distance
        foreach other $nets {
          lassign $other other_net other_centre
          lassign $other_centre other_x other_y
          set other_distance [expr {(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / double($dbu)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best eq "" || $best_distance > $distance / 2} continue
        $term disconnect
        $term connect $best
        incr moves
        puts "clock leaves: [$sink getName] from [$net getName] ([format %.1f $distance] um) to [$best getName]\
          ([format %.1f $best_distance] um)"
      }
    }
  }
  puts "clock leaves: $moves sinks moved to a nearer leaf of their tree"
  if {$moves} {
    estimate_parasitics -placement
  }
}

# a leaf whose sinks lie in two groups further apart than the span gets a second buffer of its own kind for the
# far group, fed from the leaf buffer's own feed, so that the group keeps the leaf's level in the tree
proc split_wide_leaves {span} {
  set top [ord::get_db_block]
  set dbu [$top getDbUnitsPerMicron]
  set limit [expr {$span * $dbu}]
  set splits 0
  foreach net [$top getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set buffer [$driver getInst]
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks $term [leaf_centre [$term getInst]]
      }
    }
    if {[llength $sinks] < 4} continue

    # two groups seeded by the sinks nearest to and furthest from the buffer
    lassign [leaf_centre $buffer] x y
    set near ""
    set far ""
    foreach {term centre} $sinks {
      lassign $centre sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$near eq "" || $distance < [lindex $near 0]} { set near [list $distance $sink_x $sink_y] }
      if {$far eq "" || $distance > [lindex $far 0]} { set far [list $distance $sink_x $sink_y] }
    }
    lassign $near - near_x near_y
    lassign $far - far_x far_y
    for {set round 0} {$round < 5} {incr round} {
      set groups {near {} far {}}
      foreach {term centre} $sinks {
        lassign $centre sink_x sink_y
        set to_near [expr {abs($sink_x - $near_x) + abs($sink_y - $near_y)}]
        set to_far [expr {abs($sink_x - $far_x) + abs($sink_y - $far_y)}]
        dict lappend groups [expr {$to_near <= $to_far ? "near" : "far"}] [list $term $sink_x $sink_y]
      }
      foreach side {near far} {
        set members [dict get $groups $side]
        if {![llength $members]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          set sum_x [expr {$sum_x + [lindex $member 1]}]
          set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set ${side}_x [expr {$sum_x / [llength $members]}]
        set ${side}_y [expr {$sum_y / [llength $members]}]
      }
    }
    set far_members [dict get $groups far]
    if {![llength $far_members]} continue
    if {abs($far_x - $near_x) + abs($far_y - $near_y) <= $limit} continue

    set feed [[$buffer findITerm A] getNet]
    set split [odb::dbInst_create $top [$buffer getMaster] clkbuf_leaf_split_$splits]
    set split_net [odb::dbNet_create $top clknet_leaf_split_$splits]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $feed
    [$split findITerm Y] connect $split_net
    foreach member $far_members {
      set term [lindex $member 0]
      $term disconnect
      $term connect $split_net
    }
    $split setLocation [expr {round($far_x)}] [expr {round($far_y)}]
    $split setPlacementStatus PLACED
    if {[$buffer getGroup] ne "NULL"} {
      [$buffer getGroup] addInst $split
    }
    puts "clock leaves: [$net getName] split, [llength $far_members] of [expr {[llength $sinks] / 2}] sinks on\
      [$split getName] at ([format %.1f [expr {$far_x / $dbu}]], [format %.1f [expr {$far_y / $dbu}]]) um,\
      [format %.1f [expr {(abs($far_x - $near_x) + abs($far_y - $near_y)) / $dbu}]] um from the rest"
    incr splits
  }
  puts "clock leaves: $splits leaves split"
  if {$splits} {
    estimate_parasitics -placement
  }
}
