set block_name $::env(BLOCK)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$block_name/setup.tcl
set_thread_count 4
# a block may limit setup repair to part of its failing endpoints
if {![info exists repair_timing_limits]} {
  set repair_timing_limits {}
}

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
  read_timing $corner
  read_db $database
}

# slow and fast corners in one session, for the repairs of setup and hold together; every view and report that
# a later level reads is written with one corner alone
proc open_stage_corners {database corners} {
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

# a warning while the SDC is read (a name that matches nothing, say) stops the stage
proc read_constraints {sdc} {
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

# worst paths and totals into the stage's report
proc report_stage_timing {name} {
  global out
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
