set core_box [$top getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set die_box [$top getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]

# macro row along the north edge
# four facing pairs, the west macro of each mirrored so that both pin edges face the pair's channel;
# the channels share what is left of the width once the lane column and the macros are placed
set macro_names {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ {}} [$inst getName]] $inst
  }
}
set macros {}
foreach {role name} $macro_row {
  if {![dict exists $macro_names $name]} {
    error "floorplan: no macro $name for $role"
  }
  lappend macros [dict get $macro_names $name]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set row_start [expr {$core_left + $lane_column_width}]
set channel [expr {($core_right - $row_start - 8 * $macro_width) / 4.0}]
set channel [expr {floor($channel / 0.054) * 0.054}]
# the bottom edge on the M4 pitch puts every macro pin on an M4 track
set macro_bottom [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set x $row_start
foreach inst $macros orientation {MY R0 MY R0 MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation $orientation -exact
  set x [expr {$x + $macro_width + ($orientation eq "MY" ? $channel : 0)}]
}
puts [format "floorplan: macro row from x %.2f, channels %.2f um, bottom %.2f um" $row_start $channel $macro_bottom]

# record lane column
# the lane's input and output pins sit at one height on opposite edges, so wire length alone would leave its registers
# anywhere along the bank; a fence keeps them, and their clock gate, at the west end of the macro band

# registers that the lane's data and tag inputs reach through buffers and inverters alone
set lane_registers {}
set nets {}
foreach port [get_ports {rb_in_data[*] rb_in_tag[*]}] {
  lappend nets [[$top findBTerm [get_full_name $port]] getNet]
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell]} {
        lappend lane_registers $inst
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
set lane_registers [lsort -unique $lane_registers]

# their clock gate
set lane_gates {}
foreach inst $lane_registers {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend lane_gates [$driver getInst]
  }
}
set lane_registers [concat $lane_registers [lsort -unique $lane_gates]]

set region [odb::dbRegion_create $top lane_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
  [expr {round(($row_start - $macro_halo) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region lane_column]
foreach inst $lane_registers {
  $group addInst $inst
}
puts "floorplan: [llength $lane_registers] record lane registers and clock gates fenced"

# pins, found by name and placed by side
proc place_edge_pins {names layer edge slots length} {
  global die_width
  foreach name $names slot $slots {
    switch $edge {
      south { set location [list $slot [expr {$length / 2}]] ; set size [list 0.024 $length] }
      west { set location [list [expr {$length / 2}] $slot] ; set size [list $length 0.032] }
      east { set location [list [expr {$die_width - $length / 2}] $slot] ; set size [list $length 0.032] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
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

# slots on a layer's tracks, skipping the supply straps that the grid will draw there
proc free_tracks {first last offset pitch stride blocked} {
  set slots {}
  set track [expr {int(ceil(($first - $offset) / $pitch))}]
  while {[set position [expr {$offset + $track * $pitch}]] <= $last} {
    set clear 1
    foreach {low high} $blocked {
      if {$position > $low && $position < $high} { set clear 0 }
    }
    if {$clear} {
      lappend slots [format %.3f $position]
      incr track $stride
    } else {
      incr track
    }
  }
  return $slots
}

# spine side: the middle of the south edge on M5, appends to the west, clock, reset and test in the middle,
# releases and grants to the east, toward the ends of the spine that they come from or go to
set spine_pins [port_names {app_valid app_write app_slot[*] app_bucket[*] app_key[*] app_credit
  scan_in[*] scan_en test_mode rst_n clk swept scan_out[*]
  rel_valid rel_bucket[*] rel_key[*] rel_credit rel_error gnt_valid gnt_slot[*]}]
set m5_blocked {}
set m5_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set x [expr {$core_left + [dict get $m5_strap offset] - [dict get $m5_strap width] / 2}]
while {$x < $core_right} {
  lappend m5_blocked [expr {$x - 0.06}] [expr {$x + $m5_pair + 0.06}]
  set x [expr {$x + [dict get $m5_strap pitch]}]
}
set spine_span [expr {[llength $spine_pins] * $spine_pin_pitch * 1.1}]
set spine_slots [free_tracks [expr {$die_width / 2 - $spine_span / 2}] $die_width 0.012 0.048 \
  [expr {round($spine_pin_pitch / 0.048)}] $m5_blocked]
if {[llength $spine_slots] < [llength $spine_pins]} {
  error "floorplan: [llength $spine_pins] spine pins, room for [llength $spine_slots]"
}
place_edge_pins $spine_pins M5 south [lrange $spine_slots 0 [llength $spine_pins]-1] $pin_length

# record lane: in on the west edge and out on the east edge, on M6 across the macro band, bit for bit at one height
set lane_in [port_names {rb_in_valid rb_in_tag[*] rb_in_data[*]}]
set lane_out [port_names {rb_out_valid rb_out_tag[*] rb_out_data[*]}]
set m6_blocked {}
foreach {centre net} [m6_strap_centres $die_height $core_bottom $core_top] {
  set reach [expr {[dict get $m6_strap width] / 2 + 0.07}]
  lappend m6_blocked [expr {$centre - $reach}] [expr {$centre + $reach}]
}
set band_tracks [free_tracks [expr {$macro_bottom + 0.3}] [expr {$core_top - 0.3}] 0.016 0.064 1 $m6_blocked]
set tracks [llength $band_tracks]
set pins [llength $lane_in]
if {$tracks < $pins} {
  error "floorplan: $pins record lane pins, $tracks free M6 tracks in the macro band"
}
set lane_slots {}
for {set index 0} {$index < $pins} {incr index} {
  lappend lane_slots [lindex $band_tracks end-[expr {round($index * ($tracks - 1.0) / ($pins - 1))}]]
}
place_edge_pins $lane_in M6 west $lane_slots $pin_length
place_edge_pins $lane_out M6 east $lane_slots $pin_length

# a port that no group names would be left for the router to guess
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "floorplan: pin [$bterm getName] belongs to no pin group"
  }
}
