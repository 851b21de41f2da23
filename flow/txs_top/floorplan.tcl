# sourced by the floorplan stage once the outline stands

set die_box [$top getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]

# banks
# lower row u_bank_0 to u_bank_3 mirrored about x and upper row u_bank_4 to u_bank_7 as drawn, so that every
# bank's spine-side edge faces the spine; the upper row sits at the top of the core on the M6 pitch, which keeps
# its record bus pins on the top's tracks (the bank's height does the same for the mirrored row)
set banks {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $bank_cell} {
    lappend banks [$inst getName]
  }
}
if {[lsort $banks] ne [lsort $bank_instances]} {
  error "floorplan: banks found are [lsort $banks], expected $bank_instances"
}
lassign $bank_size bank_width bank_height
set core_top [expr {[[$top getCoreArea] yMax] / double($dbu)}]
set upper_bottom [expr {floor(($core_top - $bank_height) / 0.064) * 0.064}]
foreach name $bank_instances {
  set index [string range $name end end]
  set column [expr {$index % 4}]
  set x [expr {$end_strip + $column * $bank_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $upper_bottom] -orientation R0 -exact
  }
}
set spine_bottom $bank_height
set spine_top $upper_bottom
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "floorplan: die %.3f x %.3f um, banks %.3f apart, channels %.3f um, spine %.3f um, end strips %.3f and %.3f um" \
  $die_width $die_height $bank_pitch $channel [expr {$spine_top - $spine_bottom}] $end_strip \
  [expr {$die_width - $end_strip - 3 * $bank_pitch - $bank_width}]]

# the lowest row's ground rail lies on the die edge, where the grid can place no via, so the row is dropped
foreach row [$top getRows] {
  if {[lindex [$row getOrigin] 1] == 0} {
    odb::dbRow_destroy $row
  }
}

proc box_of {name} {
  global dbu
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# centre of a bank pin as placed
proc pin_centre {instance pin} {
  global dbu
  set box [[[[ord::get_db_block] findInst $instance] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc place_edge_pin {name layer edge slot} {
  global die_width die_height pin_length
  set half [expr {$pin_length / 2}]
  switch $edge {
    north { set location [list $slot [expr {$die_height - $half}]] ; set size [list 0.032 $pin_length] }
    west { set location [list $half $slot] ; set size [list $pin_length 0.032] }
    east { set location [list [expr {$die_width - $half}] $slot] ; set size [list $pin_length 0.032] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# supply straps of one layer as {low high} spans, from the grid's settings, with room for their vias
proc strap_spans {strap first last} {
  set spans {}
  set pair [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  for {set position [dict get $strap offset]} {$position < $last} {set position [expr {$position + [dict get $strap pitch]}]} {
    if {$position + $pair > $first} {
      lappend spans [expr {$position - 0.5}] [expr {$position + $pair + 0.5}]
    }
  }
  return $spans
}

# track positions between first and last, every stride tracks, clear of the blocked spans
proc free_tracks {first last offset pitch stride blocked} {
  set slots {}
  set track [expr {int(ceil(($first - $offset) / $pitch))}]
  while {[set position [expr {$offset + $track * $pitch}]] <= $last} {
    set clear 1
    foreach {low high} $blocked {
      if {$position > $low && $position < $high} { set clear 0 }
    }
    if {$clear} {
      lappend slots $position
      incr track $stride
    } else {
      incr track
    }
  }
  return $slots
}

# record bus: each bit at the height of the bank pin that it meets, in on the west edge, out on the east edge;
# the upper row carries data [255:0] and tag [3:0], the lower row data [511:256] and tag [7:4]
set lane_bits [expr {[llength [get_ports {rb_in_data[*]}]] / 2}]
set tag_bits [expr {[llength [get_ports {rb_in_tag[*]}]] / 2}]
foreach {edge direction row_first row_last} {west in u_bank_4 u_bank_0 east out u_bank_7 u_bank_3} {
  for {set bit 0} {$bit < 2 * $lane_bits} {incr bit} {
    set bank [expr {$bit < $lane_bits ? $row_first : $row_last}]
    set slot [lindex [pin_centre $bank "rb_${direction}_data\[[expr {$bit % $lane_bits}]\]"] 1]
    place_edge_pin "rb_${direction}_data\[$bit\]" M6 $edge $slot
  }
  for {set bit 0} {$bit < 2 * $tag_bits} {incr bit} {
    set bank [expr {$bit < $tag_bits ? $row_first : $row_last}]
    set slot [lindex [pin_centre $bank "rb_${direction}_tag\[[expr {$bit % $tag_bits}]\]"] 1]
    place_edge_pin "rb_${direction}_tag\[$bit\]" M6 $edge $slot
  }
  # one valid serves both rows; it enters at the upper row's valid height
  place_edge_pin "rb_${direction}_valid" M6 $edge [lindex [pin_centre $row_first "rb_${direction}_valid"] 1]
}

# spine edges: ingress west with the clock and reset in its middle, dispatch and completion east,
# alternating between M4 and M6 on every fourth and third track
proc place_spine_pins {names edge} {
  global spine_middle
  set count [llength $names]
  set m4_count [expr {($count + 1) / 2}]
  set m4_slots [free_tracks [expr {$spine_middle - $m4_count * 0.096}] $spine_middle 0.012 0.048 4 {}]
  lappend m4_slots {*}[free_tracks [expr {$spine_middle + 0.192}] [expr {$spine_middle + $m4_count * 0.096 + 0.2}] 0.012 0.048 4 {}]
  set m6_slots [free_tracks [expr {$spine_middle - $m4_count * 0.096}] [expr {$spine_middle + $m4_count * 0.096 + 0.2}] 0.016 0.064 3 {}]
  set index 0
  foreach name $names {
    if {$index % 2} {
      place_edge_pin $name M6 $edge [lindex $m6_slots [expr {$index / 2}]]
    } else {
      place_edge_pin $name M4 $edge [lindex $m4_slots [expr {$index / 2}]]
    }
    incr index
  }
}
set ingress [port_names {ing_valid ing_ready ing_tag[*] ing_key_valid[*] ing_key_write[*]}]
set ingress_keys [port_names {ing_key[*]}]
set half [expr {[llength $ingress_keys] / 2}]
place_spine_pins [concat [lrange $ingress_keys 0 $half-1] $ingress rst_n clk [lrange $ingress_keys $half end]] west
place_spine_pins [port_names {dsp_valid dsp_ready dsp_slot[*] dsp_gen dsp_tag[*]
  cmp_valid cmp_ready cmp_slot[*] cmp_gen cmp_key_valid[*] cmp_status[*] cmp_key[*]}] east

# configuration and test: north, in the middle channel of the upper row, on M5 and M7 between the top's straps
lassign [box_of u_bank_5] - - channel_left
lassign [box_of u_bank_6] channel_right
set north [port_names {cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*]
  scan_en test_mode scan_in[*] scan_out[*]}]
set m5_slots [free_tracks [expr {$channel_left + 0.3}] [expr {$channel_right - 0.3}] 0.012 0.048 2 \
  [strap_spans $m5_strap $channel_left $channel_right]]
set m7_slots [free_tracks [expr {$channel_left + 0.3}] [expr {$channel_right - 0.3}] 0.016 0.064 3 \
  [strap_spans $m7_strap $channel_left $channel_right]]
if {[llength $m5_slots] + [llength $m7_slots] < [llength $north]} {
  error "floorplan: [llength $north] north pins, [llength $m5_slots] M5 and [llength $m7_slots] M7 slots in the channel"
}
set index 0
foreach name $north {
  if {$index % 2 && [expr {$index / 2}] < [llength $m7_slots]} {
    place_edge_pin $name M7 north [lindex $m7_slots [expr {$index / 2}]]
  } else {
    place_edge_pin $name M5 north [lindex $m5_slots 0]
    set m5_slots [lrange $m5_slots 1 end]
  }
  incr index
}
puts "floorplan: [llength $north] north pins in the channel from x [format %.3f $channel_left] to [format %.3f $channel_right]"

# placement regions for the spine units, found by connectivity and by the RTL's instance names
proc add_region {name boxes cells} {
  global dbu
  set top [ord::get_db_block]
  set region [odb::dbRegion_create $top $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
      [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: region $name holds $count cells"
}

proc registers_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# registers that drive a net, looking back through buffers and inverters
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$input getNet]]
        }
      }
    }
  }
  return $found
}

# registers that a net loads, looking ahead through buffers and inverters
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet]]
        }
      }
    }
  }
  return $found
}

# bank stops: the registers that drive each bank's spine-side pins, in a band at the middle of its spine-side edge
set stop_half_width 20.0
set stop_depth 10.8
foreach name $bank_instances {
  lassign [pin_centre $name clk] pin_x pin_y
  set stop {}
  foreach iterm [[$top findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match rb_* $pin]} {
      lappend stop {*}[registers_behind [$iterm getNet]]
    }
  }
  if {$pin_y < $spine_middle} {
    set band [list [expr {$pin_x - $stop_half_width}] $spine_bottom [expr {$pin_x + $stop_half_width}] [expr {$spine_bottom + $stop_depth}]]
  } else {
    set band [list [expr {$pin_x - $stop_half_width}] [expr {$spine_top - $stop_depth}] [expr {$pin_x + $stop_half_width}] $spine_top]
  }
  add_region stop_$name [list $band] $stop
}

# record bus edge registers in the end strips, across both rows' bus bands. The edge units' own registers are
# taken by name as well, since the output valid reaches its port through an AND with the other row's valid and the
# reset, where the search through buffers stops: on the first make signoff lower_east.out_valid and its gate stood
# at x 145 um, and the lane's valid from u_bank_3 ran to them along the lower row through the bank, the global
# route's 253 gcells over and the detailed router's 128 violations on that one net (runs/release_1.rst)
set west_edge [registers_named {lower_west.* upper_west.*}]
set east_edge [registers_named {lower_east.* upper_east.*}]
foreach bterm [$top getBTerms] {
  if {[string match rb_in_* [$bterm getName]]} {
    lappend west_edge {*}[registers_after [$bterm getNet]]
  } elseif {[string match rb_out_* [$bterm getName]]} {
    lappend east_edge {*}[registers_behind [$bterm getNet]]
  }
}
add_region record_west [list [list 0 0 $end_strip $spine_bottom] [list 0 $spine_top $end_strip $die_height]] $west_edge
set east_strip [expr {$end_strip + 3 * $bank_pitch + $bank_width}]
add_region record_east [list [list $east_strip 0 $die_width $spine_bottom] [list $east_strip $spine_top $die_width $die_height]] $east_edge

# west end: ingress, key merge, hashes and slot assignment, around the stops of the first column
set first_stop_left [expr {[lindex [pin_centre u_bank_0 clk] 0] - $stop_half_width}]
set first_stop_right [expr {[lindex [pin_centre u_bank_0 clk] 0] + $stop_half_width}]
add_region west_units [list \
  [list 0 $spine_bottom $first_stop_left $spine_top] \
  [list $first_stop_left [expr {$spine_bottom + $stop_depth}] $first_stop_right [expr {$spine_top - $stop_depth}]]] \
  [registers_named {ingress.* append_*}]

# east end: completion check and hashes, window, pending counts, pick and dispatch, around the last column's stops
set last_stop_left [expr {[lindex [pin_centre u_bank_3 clk] 0] - $stop_half_width}]
set last_stop_right [expr {[lindex [pin_centre u_bank_3 clk] 0] + $stop_half_width}]
set east_start [expr {$last_stop_left - 100.0}]
add_region east_units [list \
  [list $east_start $spine_bottom $last_stop_left $spine_top] \
  [list $last_stop_left [expr {$spine_bottom + $stop_depth}] $last_stop_right [expr {$spine_top - $stop_depth}]] \
  [list $last_stop_right $spine_bottom $die_width $spine_top]] \
  [registers_named {completion.* window.* dispatch.* release_* dsp_*}]

# configuration block at the middle, under the channel that its pins come down
set middle [expr {($channel_left + $channel_right) / 2}]
# the engine reset's copied third stages stay out: each belongs beside the block that it resets
set configuration_registers {}
foreach inst [registers_named {register_file.* config_* cfg_* *reset*sync*}] {
  if {![string match *.stage_3* [$inst getName]]} {
    lappend configuration_registers $inst
  }
}
add_region configuration [list [list [expr {$middle - 25.0}] [expr {$spine_middle - 10.0}] [expr {$middle + 25.0}] $spine_top]] \
  $configuration_registers

# each region also takes the logic that serves its registers alone: a cell joins a group when every register
# or grouped cell on its signal nets belongs to that group, pass by pass through the logic levels; the global
# placer does not converge while the logic of a region is kept out of it
proc grow_groups {passes fanout_limit} {
  set top [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joining {}
    foreach inst [$top getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [$master isSequential]} continue
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} continue
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict set groups [$group getName] 1
          }
        }
      }
      if {[dict size $groups] == 1} {
        lappend joining $inst [dict keys $groups]
      }
    }
    foreach {inst name} $joining {
      [$top findGroup $name] addInst $inst
    }
    if {![llength $joining]} break
  }
  foreach group [$top getGroups] {
    puts "floorplan: region [$group getName] holds [llength [$group getInsts]] cells with its logic"
  }
}
grow_groups 6 24

