source flow/lib/openroad.tcl

open_stage $out/pdn.odb $place_corner
read_constraints $sdc_func
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the mapper's buffers are placed and sized again by the resizer
remove_buffers

global_placement -timing_driven -routability_driven -density $place_density

# scan chains, stitched by location: the scan flops split at the median x into one chain a side, each chain a
# serpentine of columns so that every link is short
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set flops {}
foreach inst [$top getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[$inst getLocation] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set sides [list [lrange $flops 0 $half-1] [lrange $flops $half end]]
set column_width [expr {round($scan_column_width * $dbu)}]
foreach side $sides scan_in $scan_in_ports scan_out $scan_out_ports {
  set columns {}
  foreach flop $side {
    dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
  }
  set chain {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend chain {*}$members
    set upward [expr {!$upward}]
  }
  set previous [[$top findBTerm $scan_in] getNet]
  foreach flop $chain {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # the port was tied low until the chain reached it
  set port [$top findBTerm $scan_out]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
  puts "scan: chain $scan_in to $scan_out, [llength $chain] flops"
}

# electrical repair at the placed wire lengths; the test controls are constants in every mode's constraints, which
# would leave their nets unbuffered, yet they switch between shift and capture
estimate_parasitics -placement
set test_controls [get_ports -quiet [expr {[info exists test_control_ports] ? $test_control_ports : {}}]]
if {[llength $test_controls]} {
  unset_case_analysis $test_controls
}
# every port that switches meets a buffer first, so that its load and drive are the buffer's alone; an input port's
# buffer whose loads lie in a fenced group joins the group, since the legalizer keeps other cells out of a fence and
# would push the buffers of the record lane's 261 input pins far from them
set before {}
foreach inst [$top getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
foreach inst [$top getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set input_net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  if {[llength [$input_net getBTerms]] == 0} continue
  set groups {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] ne $inst && $group ne "NULL"} {
        dict set groups [$group getName] $group
      }
    }
  }
  if {[dict size $groups] == 1} {
    [lindex [dict values $groups] 0] addInst $inst
  }
}
repair_design
if {[llength $test_controls]} {
  set_case_analysis 0 $test_controls
}

report_stage_timing global_place
save_stage global_place
