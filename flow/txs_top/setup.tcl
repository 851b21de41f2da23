set design txs_top
set sdc_func constraints/txs_top/func.sdc
set sdc_shift constraints/txs_top/shift.sdc
# the SRAMs sit inside the banks, so the top reads no kit macro
set macro_cells {}

# LVT first, as in the bank, so that both levels' flops and clock buffers match; SLVT is given to the resizer
# alone, for the spine's long paths, and barred from synthesis, which would spend it everywhere
set vt_list {LVT RVT SLVT}

# bank abstract: LEF and one Liberty file a corner, written from the bank into the build folder
set bank_cell txs_bank
set bank_views $out/bank
set bank_instances {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7}

# synthesis
set clock_period 1111
# the mapper fills whatever delay it is given; the spine's long runs need about 300 ps of it after placement
set synth_delay_target 800
set synth_corner slow
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* *_ASAP7_75t_SL}
set synth_abc_load 4.0

# scan: the top's own flops join the chains that pass through the banks
set scan_chains 16
set scan_in_ports {}
set scan_out_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_in_ports "scan_in\[$chain\]"
  lappend scan_out_ports "scan_out\[$chain\]"
}
set scan_enable_port scan_en
# the test controls that the clock-tree, routing and ECO repairs release, so that one repair serves functional and
# shift paths: scan_en alone at the top. Released, test_mode opens the reset synchronizers' scan bypass, and the
# functional constraints' one-cycle bound from rst_n then falls on cfg_ack's 4000 ps output budget (-3,632 ps at the
# first clock tree, a miss that no repair can mend): that path exists only in the scan modes, which shift.sdc times
set test_control_ports {scan_en}
# both controls switch between shift and capture, so each meets a port buffer
set test_control_buffered {scan_en test_mode}
set scan_column_width 10

# floorplan: two rows of four banks about the spine
# the outline follows from the bank's: four banks and three channels across, an end strip at each side for the
# record bus ports and edge registers, and the spine between the rows
set bank_size {148.0 59.04}
if {[file exists $bank_views/$bank_cell.lef]} {
  set handle [open $bank_views/$bank_cell.lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $handle] -> bank_width bank_height
  close $handle
  set bank_size [list $bank_width $bank_height]
}
# bank columns on a 1.728 um grid, the common pitch of the sites and the vertical routing tracks, so that every
# copy's pins and straps fall on the top's tracks
set column_grid 1.728
set channel_limit 12.0
set end_strip 8.64
set spine_height 44.64
set bank_pitch [expr {floor(([lindex $bank_size 0] + $channel_limit) / $column_grid) * $column_grid}]
set channel [expr {$bank_pitch - [lindex $bank_size 0]}]
set core_size [list [expr {2 * $end_strip + 3 * $bank_pitch + [lindex $bank_size 0]}] \
  [expr {2 * [lindex $bank_size 1] + $spine_height}]]
set core_margin 0
set macro_halo 0.54
set tap_distance 25
set pin_length 0.48

# placement
# repair the worst fifth of the failing endpoints: a full repair of the first placement ran past an hour
set repair_timing_limits {-repair_tns 20}
set place_corner slow
set place_density 0.45
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* ICGx*DC*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set setup_margin 10
# the platform's share of each layer held back from global routing
set route_layer_adjustments {M2-M7 0.25}

# power grid: M5 and M6 straps in the top's own rows, M7 straps over the whole die that also land on the banks'
# M6 pins, M8 and M9 as the mesh
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 3.0}
# sign-off loads each bank's power at the bank's centre, so a VDD strap of M7 runs over every bank's centre
# column with a VSS strap on either side, and the VSS strap of an M9 pair over it; the pitches divide the bank
# pitch (15 and 7 to a bank). On a pitch of 10.8 um, the first make signoff's banks with a strap over their
# centre dropped 3.5 to 5.1% and the others 6.3 to 7.6% (runs/release_1.rst). An offset places the centre line
# of a pair's first strap, which is VSS. The grid stage sets the M8 straps over the banks' supply rows
set bank_centre_x [expr {$end_strip + [lindex $bank_size 0] / 2}]
set m7_pitch [expr {$bank_pitch / 15}]
set m9_pitch [expr {$bank_pitch / 7}]
set m7_strap [list width 0.544 spacing 0.192 pitch $m7_pitch offset [expr {fmod($bank_centre_x - 0.736, $m7_pitch)}]]
set m8_strap {width 1.6}
# VSS over the centre: with VDD there, the VSS current ran 2.5 um along M8 to its M9 strap, while VDD's M8 carries
# the current of the one M7 strap at the centre alone
set m9_strap [list width 1.6 spacing 1.6 pitch $m9_pitch offset [expr {fmod($bank_centre_x, $m9_pitch)}]]

# bank views
# the library's view lists hold the kit's files alone, so the bank's abstract is added to them here: its LEF
# after the kit's, and its Liberty file of the same corner beside the cells' (synthesis reads it as a black box)
if {[info commands kit_lefs_of_kit] eq ""} {
  rename kit_lefs kit_lefs_of_kit
  rename kit_cell_liberty kit_cell_liberty_of_kit
}
proc kit_lefs {} {
  global bank_views bank_cell
  return [concat [kit_lefs_of_kit] [list $bank_views/$bank_cell.lef]]
}
proc kit_cell_liberty {corner} {
  global bank_views bank_cell kit_corner_tag
  set tag [dict get $kit_corner_tag $corner]
  return [concat [kit_cell_liberty_of_kit $corner] [list $bank_views/${bank_cell}_$tag.lib]]
}

# clock tree and routing: setup and hold repaired together at the slow and fast corners
set repair_corners {slow fast}
set route_setup_margin 10
# the router's threads, pinned so that a run repeats; twelve of the machine's fifteen cores
set route_threads 12
