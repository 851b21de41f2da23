add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set core_bottom [expr {[[$top getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$top getCoreArea] yMax] / double($dbu)}]
set die_height [expr {[[$top getDieArea] yMax] / double($dbu)}]

# rails on M1 and M2, straps on M5 and M6, block pins on the M6 straps
define_pdn_grid -name core -voltage_domains Core -pins $supply_pins_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]

# M6 in two sets, one a net, so that the pattern mirrors onto itself about the horizontal centre line
set m6_width [dict get $m6_strap width]
foreach net {VDD VSS} {
  set centres {}
  foreach {centre strap_net} [m6_strap_centres $die_height $core_bottom $core_top] {
    if {$strap_net eq $net} {
      lappend centres $centre
    }
  }
  add_pdn_stripe -grid core -layer M6 -nets $net -width $m6_width -pitch [dict get $m6_strap pitch] \
    -offset [expr {[lindex $centres 0] - $core_bottom}] -number_of_straps [llength $centres]
}

# V5 cuts spaced well past the 33 nm rule, as on the grids above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}

# the macros' supply pins are M4 bars across their width, reached from the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_cells -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
