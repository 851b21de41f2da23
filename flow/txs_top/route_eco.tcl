# sourced by the routing ECO stage, before its repairs

# the end strips: hold cells and the legalizer's reach
source flow/txs_top/end_strips.tcl

# No horizontal layer crosses a bank: the banks take M1 to M6, and M7 runs north and south. The resizer's buffering
# at placement follows Steiner trees that ignore that, so a net can join two cells at the same height on either side
# of a bank, and the global router, finding no way across, then routes it through the bank as overflow. On the
# fourth run that was one net, from the east end strip to the channel west of the lower east bank (the global
# route's 253 gcells over on M2), and the detailed router left 95 of its 123 violations on it: M6 shorts with the
# bank and its VSS, and V6 spacing. Every net that the routing stage's report shows shorted with a bank gets two
# buffers, one beside its driver and one beside each load beyond the bank, at the spine's edge, so that it runs
# along the strip or channel, the spine and back. It is done as the stage's first repair, so that the new cells and
# their nets are placed and routed again with the rest.
proc spine_detours {} {
  global out
  set top [ord::get_db_block]
  set dbu [$top getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set report [open $out/detail_route.drc.rpt]
  set text [read $report]
  close $report
  set crossing {}
  foreach {- bank name} [regexp -all -inline {srcs: inst:(u_bank_\d+) net:(\S+)} $text] {
    dict set crossing $name 1
  }
  set die_middle [expr {([[$top getDieArea] yMin] + [[$top getDieArea] yMax]) / 2}]
  set banks {}
  set lower_top 0
  set upper_bottom [[$top getDieArea] yMax]
  foreach inst [$top getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] < $die_middle} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
  }
  set margin [expr {round(2.16 * $dbu)}]
  set index 0
  foreach name [dict keys $crossing] {
    set net [$top findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      error "route_eco: the routing report's net $name is not in the database"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "route_eco: $name, shorted with a bank, has no driving cell"
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] - load_x load_y
      # a bank lies between the two, at the height of both
      set across 0
      foreach bank $banks {
        lassign $bank x0 y0 x1 y1
        if {min($driver_x, $load_x) < $x0 && max($driver_x, $load_x) > $x1 && $driver_y > $y0 && $driver_y < $y1 &&
            $load_y > $y0 && $load_y < $y1} {
          set across 1
        }
      }
      if {!$across} continue
      set spine_y [expr {$driver_y < $die_middle ? $lower_top + $margin : $upper_bottom - $margin - [$master getHeight]}]
      set first [odb::dbInst_create $top $master "spine_detour_${index}_driver"]
      set second [odb::dbInst_create $top $master "spine_detour_${index}_load"]
      $first setLocation [expr {$driver_x - [$master getWidth] / 2}] $spine_y
      $second setLocation [expr {$load_x - [$master getWidth] / 2}] $spine_y
      $first setPlacementStatus PLACED
      $second setPlacementStatus PLACED
      set along [odb::dbNet_create $top "spine_detour_${index}_along"]
      set back [odb::dbNet_create $top "spine_detour_${index}_back"]
      [$first findITerm A] connect $net
      [$first findITerm Y] connect $along
      [$second findITerm A] connect $along
      $load disconnect
      $load connect $back
      [$second findITerm Y] connect $back
      puts "route_eco: [$net getName] to [[$load getInst] getName] crosses a bank, led along the spine by\
        [$first getName] and [$second getName]"
      incr index
    }
  }
  global_connect
  puts "route_eco: $index loads led round a bank"
}

# On the fourth run the detours alone (two cells, six nets routed again) stopped the stage's detailed route at
# DRT-1231 (no access point for dispatch.slot_tag[484]'s SE pin, on a net that the ECO routed again), whose error in
# this OpenROAD names no pin, so that the stage's retry could not act, and the routed top passed this stage unchanged.
# The retry now reads the pin from the router's output and finds it by instance and pin name. On the fourth run's
# routed database the same pin stopped the router again with the new cells a site clear of their neighbours: the
# flop lies 70 um from the nearer detour cell, so no new neighbour took its access point, and the cause is not read.
# Should the router still stop, the routed database passes on unchanged, as the stage's log then says, so that the
# top still reaches its GDS and sign-off.
set route_eco_padding 1
set route_eco_fallback 1

# The stage's repairs are left out at the top: on the fourth run, with them (248 new or resized cells, 1,650 nets
# routed again), the stage's detailed route stopped after 30 minutes at DRT-0206, a connectivity break on
# cmp_key[159] at a hold cell by the east edge, which the stage's retry does not mend. Only the detours run here, and
# the misses that the repairs would have mended stand in the sign-off report.
if {[info commands ::repair_design_default] eq ""} {
  rename ::repair_design ::repair_design_default
  proc ::repair_design {args} {
    spine_detours
  }
  rename ::repair_timing ::repair_timing_default
  proc ::repair_timing {args} {
    puts "route_eco: repair_timing $args left out at the top"
  }
}
