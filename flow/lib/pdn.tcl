source flow/lib/openroad.tcl

open_stage $out/floorplan.odb $place_corner
source flow/$block_name/pdn.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
