# sourced by the power grid stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set spine_bottom [lindex $bank_size 1]
set spine_top [expr {[[[$top findInst u_bank_4] getBBox] yMin] / double($dbu)}]

# rails on M1 and M2 in the spine, channels and end strips, lifted by M5 straps; M6 straps join those in the
# spine only, few of them, since the spine's M4 and M6 carry its east-west wiring; M7 straps over the whole die
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the thin M5 pairs end short of the east edge's spine pins: on the first make signoff the last pair stood over them
# (x 627.4 to 627.7 um) and its via stacks filled M3 and M4 there, the routing ECO's router found cmp_key[69] and
# cmp_key[77] without access ("pin not visited", DRT-0206), and LVS read them shorted to VDD and VSS
# (runs/release_1.rst); the east strip's rails reach the mesh through its wide straps
set die_width [expr {[[$top getDieArea] xMax] / double($dbu)}]
set m5_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set m5_count [expr {int(($die_width - $pin_length - 0.3 - [dict get $m5_strap offset] - $m5_pair) / [dict get $m5_strap pitch]) + 1}]
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset] -number_of_straps $m5_count
set m6_count [expr {int(($spine_top - $spine_bottom - 2 * [dict get $m6_strap offset]) / [dict get $m6_strap pitch]) + 1}]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [expr {$spine_bottom + [dict get $m6_strap offset]}] -number_of_straps $m6_count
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
# M8: a VDD strap over both rows' centre lines, on a pitch that divides the distance between them
set lower_centre [expr {([[[$top findInst u_bank_0] getBBox] yMin] + [[[$top findInst u_bank_0] getBBox] yMax]) / 2.0 / $dbu}]
set upper_centre [expr {([[[$top findInst u_bank_4] getBBox] yMin] + [[[$top findInst u_bank_4] getBBox] yMax]) / 2.0 / $dbu}]
set m8_pitch [expr {($upper_centre - $lower_centre) / round(($upper_centre - $lower_centre) / [dict get $m8_strap pitch])}]
dict set m8_strap pitch $m8_pitch
dict set m8_strap offset [expr {fmod($lower_centre - [dict get $m8_strap width] - [dict get $m8_strap spacing], $m8_pitch)}]
puts [format "pdn: M7 pitch %.3f um, M8 pitch %.3f um, M9 pitch %.3f um" [dict get $m7_strap pitch] $m8_pitch [dict get $m9_strap pitch]]
foreach layer {M7 M8 M9} strap [list $m7_strap $m8_strap $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# cut pitches keep the via arrays above M5 clear of the deck's spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: their grid ends in M6 straps, which the M7 straps cross and drop onto
define_pdn_grid -name banks -voltage_domains Core -macro -cells $bank_cell
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

