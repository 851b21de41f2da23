source flow/lib/openroad.tcl

open_stage $out/floorplan.odb $place_corner
source flow/$block_name/pdn.tcl
pdngen
# blockages that a block's grid script set for pdngen alone
if {[info exists grid_keepouts]} {
  foreach keepout $grid_keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
