source flow/lib/openroad.tcl

open_stage $out/scan.odb $place_corner
read_constraints $sdc_func

# outline: a fixed core size once set, else the cells and macros at the utilization and aspect ratio
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set cell_area 0
set macro_area 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![info exists core_size]} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_size [list [expr {sqrt($core_area * $aspect_ratio)}] [expr {sqrt($core_area / $aspect_ratio)}]]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area {*}$core_size]

# sizes in database units: the core on whole sites and rows; the die height keeps M6 tracks
# on the same pitch after a mirror about x, so an MX copy lands on track too
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $kit_site]] ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr {round($core_margin * $dbu / $row_height) * $row_height}]
set core_width [expr {round([lindex $core_size 0] * $dbu / $site_width) * $site_width}]
set core_height [expr {round([lindex $core_size 1] * $dbu / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set m6_pitch [expr {round(0.064 * $dbu)}]
set m6_offset [expr {round(0.016 * $dbu)}]
while {($die_height - 2 * $m6_offset) % $m6_pitch} {
  incr die_height
}
set die [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set core [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
  [expr {($margin + $core_width) / double($dbu)}] [expr {($margin + $core_height) / double($dbu)}]]
initialize_floorplan -site $kit_site -die_area $die -core_area $core
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%%" [lindex $die 2] [lindex $die 3] \
  [expr {100 * ($cell_area + $macro_area) * $dbu * $dbu / ($core_width * double($core_height))}]]
source $kit_dir/openRoad/make_tracks.tcl

# macros, pins and regions
source flow/$block_name/floorplan.tcl

# keep-outs: each macro's halo, which global placement honours, and rows cut around it
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap [kit_cell TAPCELL]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap

report_design_area
save_stage floorplan
