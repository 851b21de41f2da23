set design txs_bank
set sdc_func constraints/txs_bank/func.sdc
set sdc_shift constraints/txs_bank/shift.sdc
set macro_cells {fakeregfile_128x64}

# the first threshold voltage gives the flops and clock buffers, RVT serves off the critical paths
set vt_list {LVT RVT}

# synthesis
set clock_period 1111
set synth_corner slow
# DFFHQx4 has no scan twin, the rest follow the platform's list of weak and special cells
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHL* DLL*}
# load that ABC assumes at every output, about four inputs and a short wire
set synth_abc_load 4.0

# scan
set scan_chains 2
set scan_in_ports {scan_in[0] scan_in[1]}
set scan_out_ports {scan_out[0] scan_out[1]}
set scan_enable_port scan_en
set test_control_ports {scan_en test_mode}
# chains are stitched as serpentines of columns this wide
set scan_column_width 10

# floorplan
set utilization 0.52
set aspect_ratio 2.5
# fixed from the first synthesis of the bank RTL, 1,935 um2 of cells with scan and 2,247 um2 of macros at the
# utilization and aspect ratio above, so that the top's floorplan can rely on it
set core_size {141.8 56.7}
set core_margin 1.08
set macro_halo 1.08
set tap_distance 25
# macro row, west to east, in facing pairs: key 0|1, key 2|3, metadata 0|1, link|own
set macro_row {
  key_0 {g_key[0].u_key.u_macro}
  key_1 {g_key[1].u_key.u_macro}
  key_2 {g_key[2].u_key.u_macro}
  key_3 {g_key[3].u_key.u_macro}
  metadata_0 {g_meta[0].u_meta.u_macro}
  metadata_1 {g_meta[1].u_meta.u_macro}
  link {u_link.u_macro}
  own {u_own.u_macro}
}
# record lane register column west of the macro row
set lane_column_width 8.1
# spine pins on every fourth M5 track
set spine_pin_pitch 0.192
set pin_length 0.48

# power grid
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 pitch 5.4}
set supply_pins_layer M6

# the M6 straps' centres: VDD on the die's horizontal centre line, the nets alternating every half pitch outward,
# and VDD outermost on both sides
proc m6_strap_centres {die_height core_bottom core_top} {
  global m6_strap
  set half [expr {[dict get $m6_strap pitch] / 2.0}]
  set reach [expr {[dict get $m6_strap width] / 2.0 + 0.5}]
  set centre [expr {$die_height / 2.0}]
  set room [expr {min($centre - $core_bottom, $core_top - $centre) - $reach}]
  set steps [expr {int($room / $half) / 2 * 2}]
  set straps {}
  for {set step [expr {-$steps}]} {$step <= $steps} {incr step} {
    lappend straps [expr {$centre + $step * $half}] [expr {$step % 2 ? "VSS" : "VDD"}]
  }
  return $straps
}

# placement
set place_corner slow
set place_density 0.55
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DHL* DLL*}
set signal_layers {M2 M6}
set clock_layers {M4 M6}
# setup repair aims this far past zero, since the clock tree and extracted wires take some slack back
set setup_margin 40
# the platform's share of each layer held back from global routing; less on M5 and M6, which cross the macros
# with no cells or pins beneath, and on which the record lane's 261 wires pass every macro, M6 being the only
# horizontal layer that the macros leave free
set route_layer_adjustments {M2-M4 0.25 M5-M6 0.10}

# clock tree and routing: setup and hold repaired together at the slow and fast corners
set repair_corners {slow fast}
set route_setup_margin 10
set route_threads 8
