source flow/lib/openroad.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
if {[info exists ::env(SDC)]} {
  set sdc_$mode $::env(SDC)
}
open_stage $out/$stage.odb $place_corner
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set failures {}

# constraints: every name matches, every endpoint is constrained and clocked
if {[catch {read_constraints [set sdc_$mode]} message]} {
  lappend failures $message
}
# OpenSTA passes no edge through a clock gate whose test enable is held at 1 by case analysis, though the gate is
# then open (sign-off times those registers); released, and timed from the clock, the test enable lets the clock
# through to them here
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_input_delay 0 -clock clk [get_ports test_mode]
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  lappend failures "check_setup: [lindex [split $setup_log \n] 0]"
}

# macros: fixed, inside the core, apart
set core [$top getCoreArea]
set macros {}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on a net of its kind, and each grid connected
foreach inst [$top getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
# before legalization the cells stand off their rails, so the grid alone is checked
set grid_options [expr {$stage in {floorplan pdn global_place} ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net {*}$grid_options} message]
  set grid_log [utl::teeStringEnd]
  if {$failed || [regexp {WARNING|ERROR} $grid_log]} {
    lappend failures "grid $net: [lindex [split [string trim $grid_log] \n] end] $message"
  }
}

foreach failure $failures {
  puts "check: FAIL $failure"
}
puts "check: $mode, $stage: [llength $failures] failures"
if {$mode ne "func"} {
  exit [expr {[llength $failures] > 0}]
}

# floorplan report; after global placement the cells are legalized in this session alone, so that keep-outs are
# measured at the sites the cells will take
if {$stage eq "global_place"} {
  detailed_placement
}
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc json_list {items} {
  return "\[[join $items ,\n]\]"
}

set cell_area 0
set macro_area 0
set cells {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match *TAPCELL* [$master getName]]} {
      lappend cells [$inst getBBox]
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]

set macro_items {}
foreach inst $macros {
  set box [$inst getBBox]
  set nearest 1e9
  foreach cell $cells {
    set gap_x [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0)}]
    set gap_y [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
    set nearest [expr {min($nearest, max($gap_x, $gap_y))}]
  }
  lappend macro_items [format {{"name": "%s", "master": "%s", "orientation": "%s", "box": [%s, %s, %s, %s], "nearest_cell": %s}} \
    [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [microns $nearest]]
}

set pin_items {}
set supply_items {}
foreach bterm [$top getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set item [format {{"name": "%s", "layer": "%s", "box": [%s, %s, %s, %s]}} [$bterm getName] \
        [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_items $item
      } else {
        lappend pin_items $item
      }
    }
  }
}

# chains, traced from each scan input through SI and QN
set scan_flops 0
foreach inst [$top getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# nets that a net reaches through buffers and inverters, the net itself first
proc through_buffers {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}
set chain_items {}
foreach scan_in $scan_in_ports {
  set net [[$top findBTerm $scan_in] getNet]
  set flops {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set next "NULL"
    foreach reached [through_buffers $net] {
      foreach bterm [$reached getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          set end [$bterm getName]
        }
      }
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop [$iterm getInst]
          lappend flops "\"[string map {\\ {} \" {}} [$flop getName]]\""
          set next [[$flop findITerm QN] getNet]
        }
      }
    }
    set net $next
  }
  lappend chain_items [format {{"scan_in": "%s", "scan_out": "%s", "flops": %s}} $scan_in $end [json_list $flops]]
}

set die [$top getDieArea]
set roles {}
if {[info exists macro_row]} {
  foreach {role name} $macro_row {
    lappend roles "\"$role\": \"$name\""
  }
}
foreach {setting default} {utilization null aspect_ratio null supply_pins_layer M6} {
  if {![info exists $setting]} {
    set $setting $default
  }
}
set report [open $out/$stage.floorplan.json w]
puts $report "\{"
puts $report [format {"stage": "%s",} $stage]
puts $report [format {"settings": {"utilization": %s, "aspect_ratio": %s, "macro_halo": %s, "scan_chains": %s, "signal_layers": ["%s", "%s"], "supply_layer": "%s", "macro_row": {%s}},} \
  $utilization $aspect_ratio $macro_halo $scan_chains {*}$signal_layers $supply_pins_layer [join $roles ", "]]
puts $report [format {"die": [0, 0, %s, %s],} [microns [$die xMax]] [microns [$die yMax]]]
puts $report [format {"core": [%s, %s, %s, %s],} [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts $report [format {"utilization": %.4f,} [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format {"scan_flops": %d,} $scan_flops]
puts $report "\"macros\": [json_list $macro_items],"
puts $report "\"pins\": [json_list $pin_items],"
puts $report "\"supply_pins\": [json_list $supply_items],"
puts $report "\"chains\": [json_list $chain_items]"
puts $report "\}"
close $report

exit [expr {[llength $failures] > 0}]
