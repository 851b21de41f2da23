set block_name $::env(BLOCK)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$block_name/setup.tcl
set_thread_count 4
# a block may limit setup repair to part of its failing endpoints
if {![info exists repair_timing_limits]} {
  set repair_timing_limits {}
}
# setup repair while the global router is incremental never removes a buffer. OpenROAD then joins the routes of the
# buffer's two nets, and on the platform's gcd example, routed, remove_buffers stopped there at GRT-0703 (no segment
# connects to the pin position) for most buffers tried, with the routes from the database's guides or from a global
# route in the same session; repair_timing with the unbuffer move stopped at RSZ-0074, and without it ran through.
# Every stage that repairs between global_route -start_incremental and -end_incremental passes these options
set incremental_repair_options {-skip_buffer_removal}

proc read_views {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
}

# one corner a session, so that no view mixes corners
proc read_timing {corner} {
  # the kit's SIMPLE files time some arcs from output ports; the timer ignores them
  suppress_message STA 1212
  foreach file [concat [kit_cell_liberty $corner] [kit_macro_liberty]] {
    read_liberty $file
  }
}

proc open_stage {database corner} {
  set ::session_corners [list $corner]
  read_timing $corner
  read_db $database
}

# slow and fast corners in one session, for the repairs of setup and hold together; every view and report that
# a later level reads is written with one corner alone
proc open_stage_corners {database corners} {
  set ::session_corners $corners
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [kit_cell_liberty $corner] [kit_macro_liberty]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
}

# the test controls are constants in each mode's constraints; released, they let one repair serve the data paths
# of the functional mode and the scan paths of shift mode, whose hold checks the two modes split between them
proc release_test_controls {} {
  global test_control_ports
  unset_case_analysis [get_ports $test_control_ports]
}

# constraints as read once the tree is built: clocks propagated, port budgets from the registers' mean arrival
proc read_constraints_built {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# A port budget counts from the register nearest the clock's mean arrival (the sign-off helpers' at_mean_arrival).
# Sign-off times one corner a session and takes the register nearest that corner's mean; with the slow and fast
# corners loaded together the helper takes the one nearest the mean at both, which is off it at each, since the
# registers' slow to fast ratios differ. On the detailed route of the make signoff of dce249d it took head_copy[4],
# whose clock starts 38.2 ps before that of FF's own pick (dispatch.slot_tag[1620]) at FF and 66.8 ps before SS's
# (window.waiting[118]) at SS: the repair sessions padded every completion input by a hold buffer more than sign-off
# needs and saw the inputs' setup that much better than sign-off did (runs/release_1_2.rst). In a session with
# several corners, each budget with a reference pin moves by the difference between the arrival at the register that
# sign-off would take and that at the session's own: a max budget with the late arrivals at the first corner (slow,
# where setup binds), a min budget with the early arrivals at the last (fast, where hold binds); an input delay
# moves later by it, an output delay shorter
namespace eval ::port_budget {
  variable shifts {}
}

# the register clock pin nearest the clock's mean arrival at the corner, as a session with that corner alone takes it
proc ::port_budget::corner_pick {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "port budgets: no mean arrival of $clock at corner $corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port budgets: $clock reaches no register upright at corner $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# the clock edge's early (min) or late (max) arrival at the pin and corner, in seconds
proc ::port_budget::arrival {pin clock clock_edge corner side} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner $clock_edge]
  if {![dict exists $found $key]} {
    error "port budgets: no $clock_edge arrival of $clock at [sta::get_full_name $pin] at corner $corner"
  }
  return [dict get $found $key]
}

# the budgets with a reference pin wait, in a session with several corners, until the stage has loaded its
# parasitics: read before them, the helper and this shift would count from wireless clock arrivals, while sign-off
# counts from extracted ones
namespace eval ::port_budget {
  variable pending {}
}
proc apply_port_budgets {} {
  set count [llength $::port_budget::pending]
  foreach entry $::port_budget::pending {
    lassign $entry command pin edge clock clock_edge reference source network side add delay
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [::port_budget::moved $pin $edge $clock $clock_edge $reference $side $delay $sign]
    ::port_budget::$command $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
  set ::port_budget::pending {}
  if {$count} {
    puts "port budgets: $count budgets with a reference pin moved to sign-off's register"
  }
}

# the shift of a budget counted from the reference pin, in seconds
proc ::port_budget::spread {reference clock clock_edge side} {
  variable shifts
  set corner [expr {$side eq "max" ? [lindex $::session_corners 0] : [lindex $::session_corners end]}]
  set key [list [sta::get_full_name $reference] $clock $clock_edge $side]
  if {![dict exists $shifts $key]} {
    sta::worst_slack_cmd max
    if {![dict exists $shifts pick $clock $corner]} {
      dict set shifts pick $clock $corner [corner_pick $clock $corner]
    }
    set pick [dict get $shifts pick $clock $corner]
    set shift [expr {[arrival $pick $clock $clock_edge $corner $side] - [arrival $reference $clock $clock_edge $corner $side]}]
    puts [format "port budgets: %s at %s, %s: %s for %s, %+.1f ps" $clock $corner $side [sta::get_full_name $pick] \
      [sta::get_full_name $reference] [expr {$shift * 1e12}]]
    dict set shifts $key $shift
  }
  return [dict get $shifts $key]
}

proc ::port_budget::moved {pin edge clock clock_edge reference side delay sign} {
  if {$reference eq "NULL" || ![info exists ::session_corners] || [llength $::session_corners] < 2} {
    return $delay
  }
  if {$side eq "min_max"} {
    error "port budgets: [sta::get_full_name $pin] has one budget for min and max with a reference pin; give each"
  }
  return [expr {$delay + $sign * [spread $reference [sta::get_name $clock] $clock_edge $side]}]
}

proc ::port_budget::install {} {
  if {[info commands ::port_budget::set_input_delay] ne ""} return
  # the sign-off helpers wrap the input delay command themselves; this wraps theirs
  source /opt/signoff/sdc.tcl
  rename ::sta::set_input_delay_cmd ::port_budget::set_input_delay
  rename ::sta::set_output_delay_cmd ::port_budget::set_output_delay
  foreach command {set_input_delay set_output_delay} {
    proc ::sta::${command}_cmd {pin edge clock clock_edge reference source network side add delay} [string map \
        [list COMMAND $command] {
      if {$reference ne "NULL" && [llength $::session_corners] > 1} {
        lappend ::port_budget::pending [list COMMAND $pin $edge $clock $clock_edge $reference $source $network $side \
          $add $delay]
      } else {
        ::port_budget::COMMAND $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
      }
    }]
  }
}

# a warning while the SDC is read (a name that matches nothing, say) stops the stage
proc read_constraints {sdc} {
  if {[info exists ::session_corners] && [llength $::session_corners] > 1} {
    ::port_budget::install
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line -inline {^\[?WARNING.*$} $log]
  if {$failed} {
    error "$sdc: $message [lindex $warnings 0]"
  }
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc set_parasitics_model {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  # at global level, since the block's clock settings are read by later stages
  uplevel #0 [list source flow/$::block_name/clock.tcl]
}

proc save_stage {name} {
  global out
  # cells added since the grid was built join its supplies too
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $out/$name.odb
  write_verilog $out/$name.v
}

# the nets between the ports and their port buffers take no repair buffers: the routing ECO of the make signoff of
# dce249d put hold buffers on cmp_key[13], cmp_gen and seven more port nets at the east edge, and its router could
# then not join them (DRT-0206, runs/release_1_1.rst). A repair that a port path needs goes behind the port buffer.
# The port buffers themselves stay free: held, they stopped the bank's electrical repair at global route, which
# would buffer the net in front of an output buffer (RSZ-3006, runs/release_1_2.rst); the routing ECO undoes their
# resizing itself. On: 1 before the repairs, 0 after them, since the flag is saved with the database
proc hold_port_nets {on} {
  set nets 0
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    $net setDoNotTouch $on
    incr nets
  }
  if {$on} {
    puts "port nets: $nets held from the repairs"
  }
}

# a net that reaches a port
proc port_net {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

# worst paths and totals into the stage's report
proc report_stage_timing {name} {
  global out
  if {[llength $::port_budget::pending]} {
    error "report_stage_timing $name: [llength $::port_budget::pending] port budgets wait for apply_port_budgets"
  }
  set report $out/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "$name: worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
  puts "$name: worst hold slack [format %.1f [worst_slack -min]] ps, total [format %.1f [total_negative_slack -min]] ps"
}

# picture of the placed block: cells, macros and pins, without the supply grid
proc save_layout_image {name} {
  global out
  # no display here: Qt draws offscreen
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/$name.png
}
