# sourced by the top's hooks of the stages that repair and legalize (clock repair, global route, routing ECO)
#
# The record bus and the ingress port enter at the west end strip, 8.64 um wide, and every input there needs hold
# delay: its registers are clocked at the tree's end, about 30 ps after the mean arrival from which the input budget
# counts at FF, so that with the 8 ps uncertainty and the hold time each input wanted about 45 ps. On the fourth
# run's second attempt, hold repair made that of chains of BUFx2 (13 ps each at FF): 5,328 of its 17,240 buffers stood
# in the west strip, two chains of three or four to each of the 768 inputs, and global routing then left 5,241 gcells
# over, every one of them in that strip's corners (4,320 of them vertical, along the strip).

# hold delay from the kit's slowest hold cell, HB4xp67 (34 ps at FF for 1.4 times a BUFx2's area), so that an input
# should need one or two cells in place of six or seven; the kit's flow bars every *xp* cell, and only this one is freed.
# The routing ECO stage marks its cells after its hook, so its few hold repairs stay on BUFx2
unset_dont_use [get_lib_cells {*/HB4xp67_ASAP7_75t_R}]

# legalization after the repairs found no site within the legalizer's default reach (500 sites, 100 rows) for 50
# cells at the west strip's corners (DPL-0036), while the strip's 20 um bins held 48% of cells or less before the
# repair. Here the legalizer may move a cell up to 400 rows (108 um) along the strip; every call that names no reach
# of its own gets this one.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      set args [concat {-max_displacement {500 400}} $args]
    }
    ::detailed_placement_default {*}$args
  }
}

# test_mode stays held in timing repair, yet its net is repaired for slew and load as the others are: on the first
# make signoff its buffers stood as placement had made them, and read 1.132 ns of slew at lower_east.lane_gate's
# SE pin after routing (runs/release_1.rst)
if {[info commands ::repair_design_default] eq ""} {
  rename ::repair_design ::repair_design_default
  proc ::repair_design {args} {
    global test_control_ports test_control_buffered
    set held [get_ports [lmap name $test_control_buffered {expr {$name in $test_control_ports ? [continue] : $name}}]]
    unset_case_analysis $held
    ::repair_design_default {*}$args
    set_case_analysis 0 $held
  }
}

# the built tree's cells stay as they are through the repairs, once the clock repair stage has trimmed the tree: on
# the first make signoff the setup repair after the tree swapped 13 clock cells to SLVT, among them the buffers of
# the gate tree's leaf that clocks the record bus's west lane gates, whose registers then came 82 to 86 ps before
# the mean at SS (runs/release_1.rst)
# the gates stay free: held, their enable pins took no buffer (RSZ-3006 in the slew repair at global route)
proc hold_clock_cells {} {
  # the stage's new clock cells join the supplies first, since global_connect passes over a held cell
  global_connect
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        incr held
        break
      }
    }
  }
  puts "clock tree: $held cells held through the repairs"
}
