# sourced by the power grid stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set spine_bottom [lindex $bank_size 1]
set spine_top [expr {[[[$top findInst u_bank_4] getBBox] yMin] / double($dbu)}]
set die_height [expr {[[$top getDieArea] yMax] / double($dbu)}]

# rails on M1 and M2 in the spine, channels and end strips, lifted by M5 straps; M6 straps join those in the
# spine, few of them, since the spine's M4 and M6 carry its east-west wiring, and in the rows' logic bands and
# along the north and south edges; M7 straps over the whole die
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the thin M5 pairs end short of the east edge's spine pins: on the first make signoff the last pair stood over them
# (x 627.4 to 627.7 um) and its via stacks filled M3 and M4 there, the routing ECO's router found cmp_key[69] and
# cmp_key[77] without access ("pin not visited", DRT-0206), and LVS read them shorted to VDD and VSS
# (runs/release_1.rst); the east strip's rails reach the mesh through its wide straps.
# They begin one pitch in from the west edge for the same reason: the first pair (x 0.94 to 1.25 um) stood over the
# west edge's ingress pins and their input buffers, and every detailed route of 0a49d5b left M4 spacing and end-of-line
# violations there (x 0.2 to 0.5 um, runs/release_1_2.rst); the west strip's rails reach the mesh through its wide straps
set die_width [expr {[[$top getDieArea] xMax] / double($dbu)}]
set m5_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set m5_first [expr {[dict get $m5_strap offset] + [dict get $m5_strap pitch]}]
set m5_count [expr {int(($die_width - $pin_length - 0.3 - $m5_first - $m5_pair) / [dict get $m5_strap pitch]) + 1}]
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset $m5_first -number_of_straps $m5_count
set m6_count [expr {int(($spine_top - $spine_bottom - 2 * [dict get $m6_strap offset]) / [dict get $m6_strap pitch]) + 1}]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [expr {$spine_bottom + [dict get $m6_strap offset]}] -number_of_straps $m6_count
# keep-outs for pdngen alone; the grid stage removes them after pdngen
set grid_keepouts {}
proc grid_keepout {layer x_min y_min x_max y_max} {
  global top dbu grid_keepouts
  lappend grid_keepouts [odb::dbObstruction_create $top [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]]
}

# M6 pairs in the rows' logic bands, between the spine and the record bus pins, join the end strips' M5 to their M7 pair.
# The fifth route's west strip corner, fed through 58 um of M5 from the spine, dropped 3.12%
# (runs/top_route_5.rst); no signal used M6 in these bands
set bus_low $die_height
set bus_high 0.0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne $bank_cell} continue
  foreach iterm [$inst getITerms] {
    if {![string match rb_* [[$iterm getMTerm] getName]]} continue
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
    if {$y > $spine_top} {
      set bus_low [expr {min($bus_low, $y)}]
    } else {
      set bus_high [expr {max($bus_high, $y)}]
    }
  }
}
set m6_pair [expr {2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
set band_pitch 5.4
set band_count [expr {int((min($bus_low - $spine_top, $spine_bottom - $bus_high) - 2.0) / $band_pitch)}]
puts [format "pdn: logic bands %.3f to %.3f um and %.3f to %.3f um, %d M6 pairs each" \
  $bus_high $spine_bottom $spine_top $bus_low $band_count]
set lower_band [expr {$spine_bottom - 1.0 - $m6_pair - ($band_count - 1) * $band_pitch}]
set upper_band [expr {$spine_top + 1.0}]
foreach bottom [list $lower_band $upper_band] {
  add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
    -pitch $band_pitch -offset [expr {$bottom + [dict get $m6_strap width] / 2}] -number_of_straps $band_count
}
# M6 pairs along the north and south edges for the strips' outer rows, 33 um of M5 from the bands;
# none at the middle channel's north edge, where the configuration pins are reached
foreach bottom [list 0.256 [expr {$die_height - 0.256 - $m6_pair}]] {
  add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
    -pitch $band_pitch -offset [expr {$bottom + [dict get $m6_strap width] / 2}] -number_of_straps 1
}
grid_keepout M6 [expr {[[[$top findInst u_bank_5] getBBox] xMax] / double($dbu)}] [expr {$die_height - 1.2}] \
  [expr {[[[$top findInst u_bank_6] getBBox] xMin] / double($dbu)}] $die_height
# wide M5 straps in the end strips, two pairs in each beside the thin ones. The record bus's edge registers fill the
# strips, and their rails reach the mesh only through M5 down to the spine's M6 straps, since the bus's wires take
# every M6 track over the strips' outer parts: the third run read 18.0% of drop on VDD and 18.2% on VSS at the top
# rows of the west strip (runs/top_route_3.rst). The width is the widest of the technology's M5 widths within the
# deck's widest M5 (0.48 um)
set strip_strap {width 0.408 spacing 0.072 pitch 2.0}
set core_width [expr {[[$top getCoreArea] xMax] / double($dbu)}]
foreach offset [list [expr {$end_strip - 6.64}] [expr {$core_width - $end_strip + 3.84}]] {
  # clear of the thin straps on either side
  for {set index 0} {$index < 2} {incr index} {
    set low [expr {$offset + $index * [dict get $strip_strap pitch]}]
    set high [expr {$low + 2 * [dict get $strip_strap width] + [dict get $strip_strap spacing]}]
    set thin [expr {floor(($low - [dict get $m5_strap offset]) / [dict get $m5_strap pitch])}]
    set thin_low [expr {[dict get $m5_strap offset] + $thin * [dict get $m5_strap pitch]}]
    set thin_high [expr {$thin_low + 2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
    set next_low [expr {$thin_low + [dict get $m5_strap pitch]}]
    if {$low < $thin_high + 0.1 || $high > $next_low - 0.1} {
      error "pdn: the end strip's wide M5 strap at $low um meets a thin one"
    }
  }
  add_pdn_stripe -grid core -layer M5 -width [dict get $strip_strap width] -spacing [dict get $strip_strap spacing] \
    -pitch [dict get $strip_strap pitch] -offset $offset -number_of_straps 2
}
# M7 over the whole die, with a VDD strap over every bank's centre column and its VSS strap west of it
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
  -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
# VSS beside the pattern's last strap (VDD) in the east strip, as the west strip's pair
set west_strip_vss [dict get $m7_strap offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -pitch [dict get $m7_strap pitch] \
  -offset [expr {$die_width - $west_strip_vss}] -number_of_straps 1 -nets VSS
# a second VSS strap east of each bank's centre, over the banks only. Sign-off's load sits at the centre of
# each M6 pin, 0.736 um of pin (0.97 ohm) from the west VSS strap
set centre_strap [expr {$bank_centre_x + [dict get $m7_strap width] + [dict get $m7_strap spacing]}]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -pitch $bank_pitch -offset $centre_strap \
  -number_of_straps 4 -nets VSS
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$centre_strap + $column * $bank_pitch}]
  grid_keepout M7 [expr {$x - [dict get $m7_strap width] / 2}] $spine_bottom [expr {$x + [dict get $m7_strap width] / 2}] \
    $spine_top
}

# M8 pairs over every supply row of the banks' M6 pins, taken from the bank view. M7 is 0.74 ohm/um, so only
# the rows under an M8 strap carried current: with a pair every 20.7 um, three of the ten VSS rows took over
# half of a bank's (fifth route). The lower row's pattern runs on over the spine
set bank_master [[$top findInst u_bank_0] getMaster]
set bank_middle [expr {[$bank_master getHeight] / 2.0 / $dbu}]
set vss_rows {}
foreach mpin [[$bank_master findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend vss_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $bank_middle}]
  }
}
set vss_rows [lsort -real $vss_rows]
set row_pitch [expr {[lindex $vss_rows 1] - [lindex $vss_rows 0]}]
set m8_width [dict get $m8_strap width]
set m8_spacing [expr {$row_pitch / 2 - $m8_width}]
set lower_centre [expr {([[[$top findInst u_bank_0] getBBox] yMin] + [[[$top findInst u_bank_0] getBBox] yMax]) / 2.0 / $dbu}]
set upper_centre [expr {([[[$top findInst u_bank_4] getBBox] yMin] + [[[$top findInst u_bank_4] getBBox] yMax]) / 2.0 / $dbu}]
set lower_first [expr {$lower_centre + [lindex $vss_rows 0]}]
set upper_first [expr {$upper_centre + [lindex $vss_rows 0]}]
# 1 um, the deck's wide M8 spacing, below the upper pattern
set lower_count [expr {int(($upper_first - $lower_first - $row_pitch / 2 - 2 * $m8_width - 1.0) / $row_pitch) + 1}]
puts [format "pdn: M7 pitch %.3f um, M8 pairs on %.3f um from %.3f and %.3f um, M9 pitch %.3f um" \
  [dict get $m7_strap pitch] $row_pitch $lower_first $upper_first [dict get $m9_strap pitch]]
foreach first [list $lower_first $upper_first] count [list $lower_count [llength $vss_rows]] {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $row_pitch -offset $first \
    -number_of_straps $count
}

add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset]

# cut pitches keep the via arrays above M5 clear of the deck's spacing rules
add_pdn_connect -grid core -layers {M1 M2}
# at most three cuts a column from the rails to M5: the end strips' wide straps took eleven, and their 0.4 um landings
# on M3 at every rail left the cells beneath no M3 track; every detailed route of 0a49d5b read M3 spacing violations
# and shorts to VDD and VSS there (x 1.8 to 4.7 um and 623 to 625 um, runs/release_1_2.rst). The thin straps take
# three already
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: their grid ends in M6 straps, which the M7 straps cross and drop onto
define_pdn_grid -name banks -voltage_domains Core -macro -cells $bank_cell
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

