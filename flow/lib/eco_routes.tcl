# procedures of a timing ECO on a routed database: the repairs' helpers, the legalization of the changed cells alone,
# and the routing of every signal net again from the guides

# the violations in a detailed router's report
proc eco_violation_count {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  # a violation against an obstruction is one against the strips along the banks' edges, which go once the route is
  # done (eco_bank_edge_strips); the top has no obstruction of its own
  set count 0
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:[^\n]*obstruction:} $entry]} {
      incr count
    }
  }
  return $count
}

# the ports that carry data in functional mode: no clock source, no test control
proc eco_data_ports {ports} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $sources || $name in $::test_control_ports || $name eq "test_mode"} continue
    lappend found $port
  }
  return $found
}

# the clock pins of the registers whose hold from a data input is under the margin, in ps, by name
proc eco_input_hold_pins {margin} {
  set held {}
  foreach path [sta::find_timing_paths -from [eco_data_ports [all_inputs]] -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    set end [$path pin]
    if {[$end is_top_level_port]} continue
    set clock_pin [get_pins -quiet "[get_full_name [$end instance]]/CLK"]
    if {[llength $clock_pin] == 1} {
      dict set held [get_full_name $clock_pin] $clock_pin
    }
  }
  return $held
}

# a buffer's net whose loads miss slew: its loads farther from the driver than the median move behind a buffer of the
# driver's master, placed at their centre, since the electrical repair leaves a net that the strongest buffer drives
# (the slot entry gates' test enable). Returns the number of loads moved
proc eco_split_slew_nets {tag} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    dict set nets [get_full_name $net] 1
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set index 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [port_net $net]} continue
    set driver [$net getFirstOutput]
    # a gate's net is the electrical repair's, which buffers it
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [$term getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term $x $y]
    }
    if {[llength $loads] < 4} continue
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign $load distance term x y
      lappend pins [get_pins "[string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [[$driver getInst] getMaster]
    set x [expr {$sum_x / [llength $far] / double($dbu)}]
    set y [expr {$sum_y / [llength $far] / double($dbu)}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_${tag}_split_$index -net_name eco_${tag}_split_net_$index
    puts [format "eco: %s, %d of %d loads behind a %s at (%.1f, %.1f) um" $name [llength $far] [llength $loads] \
      [$master getName] $x $y]
    incr moved [llength $far]
    incr index
  }
  return $moved
}

# the cells on the port nets keep their masters, so that the port nets keep their wires
proc eco_restore_port_masters {masters} {
  set restored 0
  foreach term [[ord::get_db_block] getBTerms] {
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
  return $restored
}

# only the new and resized cells move while the rows are legalized, a site clear of their neighbours; returns them
proc eco_legalize {masters} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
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
  return $changed
}

# the cells that are new, resized or moved since the masters and places were taken
proc eco_moved_cells {masters places} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] \
        || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    }
  }
  return $moved
}

# the wires of every signal net, the port nets' among them, for the router to route again from the guides; a clock
# net keeps its wires unless one of the given cells is on it, so that the tree stays as it was routed. Returns the
# nets destroyed
proc eco_destroy_all {changed} {
  set changed_clock_nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set changed_clock_nets [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" && ![port_net $net] && ![dict exists $changed_clock_nets [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# the detailed route; a pin whose access point a new neighbour took stops the router (DRT-1231), and its net is then
# routed again too, up to three times. The error that the router raises is the message's number alone, so the pin is
# read from the router's output
proc eco_detailed_route {report options} {
  set block [ord::get_db_block]
  set attempts 0
  set router_output ""
  while {[catch {tee -variable router_output [list detailed_route -output_drc $report -verbose 1 {*}$options]} message]} {
    if {[incr attempts] > 3} {
      error "eco: the router still stops after [expr {$attempts - 1}] retries: $message"
    }
    if {![regexp {Pin (\S+) does not have access point} $router_output -> pin_name]} {
      error "eco: the router stopped: $message"
    }
    set slash [string last / $pin_name]
    set pin_term [string range $pin_name [expr {$slash + 1}] end]
    set pin "NULL"
    foreach inst_name [list [string range $pin_name 0 [expr {$slash - 1}]] \
        [string map {\\ ""} [string range $pin_name 0 [expr {$slash - 1}]]]] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set pin [$inst findITerm $pin_term]
        break
      }
    }
    if {$pin eq "NULL"} {
      error "eco: $pin_name not found after: $message"
    }
    puts "eco: $pin_name has no access point, its net [[$pin getNet] getName] is routed again"
    set net [$pin getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set router_output ""
  }
}

# the registers that capture a path from the starts (the data inputs unless given) within the margin of a setup miss,
# in ps, while their clock comes before the mean arrival at the slow corner: a buffer of the master at each one's
# clock pin, beside it, where the register's own paths keep the setup margin after the step and its arrival stays
# within the aim of the mean. The step is the most that one buffer is taken to add at the slow corner. A clock gate
# is left, since its own paths are its branch's. Returns the registers' clock pins and their number of buffers
proc eco_delay_captures {margin setup_margin aim step master tag {starts {}}} {
  if {![llength $starts]} {
    set starts [eco_data_ports [all_inputs]]
  }
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    error "eco: no mean arrival of clk at the slow corner"
  }
  set mean [expr {[dict get $means slow] * 1e12}]
  # the paths first, by name: an inserted buffer leaves the found paths stale
  set captures {}
  foreach path [sta::find_timing_paths -from $starts -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    set end [$path pin]
    if {[$end is_top_level_port]} continue
    set end_master [[sta::sta_to_db_inst [$end instance]] getMaster]
    if {![$end_master isSequential] || [string match ICG* [$end_master getName]]} continue
    dict set captures [get_full_name [$end instance]] [expr {[$path slack] * 1e12}]
  }
  set delayed {}
  dict for {register slack} $captures {
    set clock_pin [get_pins -quiet "$register/CLK"]
    if {[llength $clock_pin] != 1} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk slow]} continue
    set distance [expr {[dict get $arrivals clk slow] * 1e12 - $mean}]
    set own [sta::find_timing_paths -from $clock_pin -path_delay max]
    set own_slack [expr {[llength $own] ? [[lindex $own 0] slack] * 1e12 : 1e6}]
    if {$distance + $step > $aim || $own_slack - $step < $setup_margin} {
      puts [format "eco: %s captures at %+.1f ps, %+.1f ps from the mean, its own paths at %+.1f ps: left" \
        $register $slack $distance $own_slack]
      continue
    }
    set inst [sta::sta_to_db_inst [sta::find_instance $register]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name eco_${tag}_[dict size $delayed] -net_name eco_${tag}_net_[dict size $delayed]
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    puts [format "eco: %s captures at %+.1f ps, %+.1f ps from the mean, its own paths at %+.1f ps: a\
      delay buffer at its clock pin" $register $slack $distance $own_slack]
    dict incr delayed [get_full_name $clock_pin]
  }
  return $delayed
}

# a strip of M3 obstruction 40 nm high along each hardened block's upper and lower edges, outside its outline, for the
# router to keep the line ends of its vias off the first M2 track there; returns the strips, which the caller destroys
# once the route is done
proc eco_bank_edge_strips {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M3]
  set die [$block getDieArea]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax]} {
      lappend strips [odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + 40 * $dbu / 1000}]]
    }
    if {[$box yMin] > [$die yMin]} {
      lappend strips [odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - 40 * $dbu / 1000}] \
        [$box xMax] [$box yMin]]
    }
  }
  return $strips
}

# the nets that a detailed router's report names as sources of its violations
proc eco_violation_nets {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # by words, not as a list, which would drop the backslashes of an escaped name
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  return [dict keys $nets]
}
