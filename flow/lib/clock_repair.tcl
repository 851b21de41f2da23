source flow/lib/openroad.tcl

# timing repair against the built tree, setup and hold at the slow and fast corners together, with the constraints
# read afresh, so that every port budget counts from a register at the mean arrival of the tree as it now stands
# (read before the clock gates and macros moved, the top's budgets counted from a register 40 ps early at SS)
open_stage_corners $out/clock_tree.odb $repair_corners
read_constraints_built $sdc_func
release_test_controls
set_parasitics_model
set_dont_use $dont_use_cells
estimate_parasitics -placement
apply_port_budgets
report_stage_timing clock_repair_before

# a level may let hold repair insert more buffers than the resizer's default share of the cells, in its own
# clock_repair.tcl
if {[file exists flow/$block_name/clock_repair.tcl]} {
  source flow/$block_name/clock_repair.tcl
}
set hold_buffer_limit {}
if {[info exists hold_max_buffer_percent]} {
  set hold_buffer_limit [list -max_buffer_percent $hold_max_buffer_percent]
}
hold_port_nets 1
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_limits
repair_timing -hold -hold_margin $hold_margin {*}$hold_buffer_limit
hold_port_nets 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing clock_repair
report_design_area
save_stage clock_repair
