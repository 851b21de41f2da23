# a placed bank with two planted faults: the second macro moved onto the first, and one cell's ground pin cut off

read_db $::env(OUT)/global_place.odb
set top [ord::get_db_block]

set macros {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]
$moved setPlacementStatus LOCKED

foreach inst [$top getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
write_db $::env(OUT)/bad/global_place.odb
