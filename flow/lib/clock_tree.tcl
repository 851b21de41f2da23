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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter

# each held pin joins the nearest leaf of the tree that grew from its own net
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
foreach held $held_pins {
  lassign $held pin root_name
  set root [$top findNet $root_name]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "clock: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName],\
    [format %.1f [expr {double($best_distance) / [$top getDbUnitsPerMicron]}]] um from its driver"
}

read_constraints_built $sdc_func
release_test_controls
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out/clock_tree.latency.rpt

# timing repair against the built tree, setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_limits
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing clock_tree
report_design_area
save_stage clock_tree
