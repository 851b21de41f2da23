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
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
set m6_count [expr {int(($spine_top - $spine_bottom - 2 * [dict get $m6_strap offset]) / [dict get $m6_strap pitch]) + 1}]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [expr {$spine_bottom + [dict get $m6_strap offset]}] -number_of_straps $m6_count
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
