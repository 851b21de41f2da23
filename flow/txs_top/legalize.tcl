# sourced by the top's hooks of the stages that legalize after repair (clock repair, global route, routing ECO)
#
# the record bus enters and leaves at the corners of the 8.64 um end strips, where its port buffers, its edge
# registers and their hold buffers crowd the strips' outer rows: on the fourth run's second attempt, legalization
# after hold repair (17,240 buffers) found no site within the legalizer's default reach (500 sites, 100 rows) for 50
# cells at the west strip's corners, the record tags' input buffers among them (DPL-0036), while the strip's
# 20 um bins held 48% of cells or less before the repair. Here the legalizer may move a cell up to 400 rows (108 um)
# along the strip; every call that names no reach of its own gets this one.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      set args [concat {-max_displacement {500 400}} $args]
    }
    ::detailed_placement_default {*}$args
  }
}
