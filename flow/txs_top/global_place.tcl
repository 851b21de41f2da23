# global placement of the top, run in place of the library's stage: that stage makes each block's chains port to
# port, while every chain of the top passes through a bank, and the top's own flops join the chains behind them
source flow/lib/openroad.tcl

open_stage $out/pdn.odb $place_corner
read_constraints $sdc_func
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the mapper's buffers are placed and sized again by the resizer
remove_buffers

# wirelength-driven only: with the regions, the timing- and routability-driven modes did not converge (overflow
# still 0.34 after 2,860 iterations, at seven times the wirelength of the plain run), so timing is left to
# the repair of the detailed placement stage
global_placement -density $place_density

# scan chains, stitched by location
# the scan flops form one serpentine of columns from west to east, cut into as many equal segments as there are
# chains; the chains are taken in the order of their banks' columns, and segment k follows the bank in chain k,
# from the bank's scan output to the chain's output port
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set column_width [expr {round($scan_column_width * $dbu)}]
set columns {}
foreach inst [$top getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $x $y $inst]
  }
}
set serpentine {}
set upward 1
foreach column [lsort -integer [dict keys $columns]] {
  set members [lsort -integer -index 1 [dict get $columns $column]]
  if {!$upward} {
    set members [lreverse $members]
  }
  lappend serpentine {*}$members
  set upward [expr {!$upward}]
}

# the bank pin that drives a net, looking back through buffers
proc bank_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return $iterm
    }
    if {[string match BUF* [$master getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [bank_driver [$input getNet]]
        }
      }
    }
  }
  return ""
}

# the clock port behind a flop, looking back through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set net [[$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# chains in the order of their bank's x, each with the bank pin that ends its pass through the bank
set chains {}
foreach scan_out $scan_out_ports {
  set port [$top findBTerm $scan_out]
  set bank_pin [bank_driver [$port getNet]]
  if {$bank_pin eq ""} {
    error "scan: $scan_out is not driven by a bank"
  }
  lappend chains [list [lindex [[$bank_pin getInst] getLocation] 0] $scan_out $bank_pin]
}
set chains [lsort -integer -index 0 $chains]

# every chain leaves its last flop for a driver of its own in the spine, at the upper row's edge below the middle
# channel, where the test ports stand: the run from the chain's end then lies along the spine, whose horizontal
# layers are free, and the short one up the channel. Left to the resizer, the nets from chains ending in the end
# strips were buffered in a straight line to the port through the channels between the upper banks, where the banks
# leave no horizontal layer free, and global routing left 1,010 gcells over on two of them
set bank_west [[[$top findInst u_bank_5] getBBox] xMax]
set bank_east [[[$top findInst u_bank_6] getBBox] xMin]
set spine_top [[[$top findInst u_bank_5] getBBox] yMin]
set driver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set driver_step [expr {($bank_east - $bank_west) / [llength $chains]}]

set count [llength $chains]
set total [llength $serpentine]
set first 0
foreach chain $chains {
  lassign $chain - scan_out bank_pin
  set index [lsearch -exact $chains $chain]
  set last [expr {($index + 1) * $total / $count - 1}]
  # the configuration block's flops close their chain, so that it changes clock once, from clk to cfg_clk, whose
  # small tree clocks them before the engine's registers: shift hold holds across the change with no lockup latch
  set engine_flops {}
  set configuration_flops {}
  foreach flop [lrange $serpentine $first $last] {
    if {[clock_port [lindex $flop 2]] eq "cfg_clk"} {
      lappend configuration_flops $flop
    } else {
      lappend engine_flops $flop
    }
  }
  # shift.sdc budgets scan_out[2] from cfg_clk's arrival, as the one chain that ends on cfg_clk's flops
  if {[llength $configuration_flops] && $scan_out ne "scan_out\[2\]"} {
    error "scan: cfg_clk's flops fall in the chain of $scan_out, and shift.sdc budgets only scan_out\[2\] from cfg_clk"
  }
  set driver_x [expr {$bank_west + round(($index + 0.5) * $driver_step)}]
  set driver_y [expr {$spine_top - round(2.0 * $dbu)}]
  # the segment runs towards the driver: its end nearer the driver comes last
  if {[llength $engine_flops] > 1} {
    lassign [lindex $engine_flops 0] x_first y_first
    lassign [lindex $engine_flops end] x_last y_last
    if {abs($x_first - $driver_x) + abs($y_first - $driver_y) < abs($x_last - $driver_x) + abs($y_last - $driver_y)} {
      set engine_flops [lreverse $engine_flops]
    }
  }
  set previous [$bank_pin getNet]
  foreach flop [concat $engine_flops $configuration_flops] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set driver [odb::dbInst_create $top $driver_master "scan_out_driver_$index"]
  $driver setLocation [expr {$driver_x - [$driver_master getWidth] / 2}] [expr {$driver_y - [$driver_master getHeight]}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous
  set driven [odb::dbNet_create $top "scan_out_driven_$index"]
  [$driver findITerm Y] connect $driven
  # the net that the port leaves keeps the port's name, which the written netlist would tie back to the port
  set port [$top findBTerm $scan_out]
  set port_net [$port getNet]
  $port disconnect
  $port connect $driven
  if {[$port_net getName] eq $scan_out} {
    $port_net rename "bank_$scan_out"
  }
  puts "scan: $scan_out after [[$bank_pin getInst] getName]/[[$bank_pin getMTerm] getName], [expr {$last - $first + 1}] flops,\
    [llength $configuration_flops] on cfg_clk"
  set first [expr {$last + 1}]
}

# the regions have placed their units; they are released now, since repair buffers join no group and the
# legalizer finds no place for them inside a region (1,297 cells failed when the regions were kept)
foreach group [$top getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$top getRegions] {
  odb::dbRegion_destroy $region
}

# each load of a tie cell gets a tie cell of its own beside it: synthesis leaves one tie-high cell whose 38 loads, the
# set and data pins of the reset synchronizers, lie across the die, and the repairs left that net as it was: the
# fourth run's global route read up to 1.18 ns of slew on them against 320 ps (runs/top_route_4.rst)
foreach {cell pin} {TIEHIx1 H TIELOx1 L} {
  set lib_cell [lindex [get_lib_cells */[kit_cell $cell]] 0]
  repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/[kit_cell $cell]/$pin
}

# electrical repair at the placed wire lengths, every port that switches meeting a buffer first; the test controls
# are constants in every mode's constraints, which would leave their nets unbuffered, yet they switch between
# shift and capture
estimate_parasitics -placement
set test_controls [get_ports $test_control_buffered]
unset_case_analysis $test_controls
buffer_ports
repair_design
set_case_analysis 0 $test_controls

report_stage_timing global_place
save_stage global_place
