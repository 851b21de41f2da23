# one level's clock arrivals at one corner in func mode, from its database and, where given, its extracted
# parasitics; run with BLOCK, OUT, DB, CORNER, RESULT and optionally SPEF
source flow/lib/openroad.tcl
source flow/scripts/clock_tree_latency.tcl

open_stage $::env(DB) $::env(CORNER)
set_parasitics_model
read_constraints_built $sdc_func
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# a hardened block's clock pin is started early by the block's insertion delay, so it is no register of this tree
set skip_cells $macro_cells
if {[info exists bank_cell]} {
  lappend skip_cells $bank_cell
}
write_clock_latencies $::env(RESULT) $skip_cells
puts "clock arrivals of $design at $::env(CORNER) written to $::env(RESULT)"
