# outline, cell masters and block outlines of one database as JSON, for check_utilization.py, check_vt_share.py and
# check_bank_master.py; run with DB at the database and SUMMARY at the file to write
set_thread_count 4
read_db $::env(DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_json {box} {
  global micron
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# instances by master
set counts {}
set unplaced 0
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

set masters {}
set found {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![dict exists $counts $name] || [dict exists $found $name]} continue
    dict set found $name 1
    set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
    lappend masters [format {"%s": {"count": %d, "area_um2": %.6f, "type": "%s"}} $name [dict get $counts $name] \
      $area [$master getType]]
  }
}

# block outlines as placed, for the channels between them
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ \\\\ \" \\\"} [$inst getName]]
  lappend blocks [format {{"name": "%s", "master": "%s", "library": "%s", "box_um": %s, "orient": "%s", "placed": %s}} \
    $name [[$inst getMaster] getName] [[[$inst getMaster] getLib] getName] [box_json [$inst getBBox]] [$inst getOrient] \
    [expr {[$inst isPlaced] ? "true" : "false"}]]
}

if {[dict size $found] != [dict size $counts]} {
  error "[expr {[dict size $counts] - [dict size $found]}] masters of the block lie in no library"
}

set handle [open $::env(SUMMARY) w]
puts $handle "{"
puts $handle "  \"database\": \"$::env(DB)\","
puts $handle "  \"design\": \"[$block getName]\","
puts $handle "  \"die_um\": [box_json [$block getDieArea]],"
puts $handle "  \"core_um\": [box_json [$block getCoreArea]],"
puts $handle "  \"unplaced\": $unplaced,"
puts $handle "  \"masters\": {\n    [join $masters ",\n    "]\n  },"
puts $handle "  \"blocks\": \[\n    [join $blocks ",\n    "]\n  \]"
puts $handle "}"
close $handle
puts "summary of [$block getName]: [llength [$block getInsts]] instances of [llength $masters] masters"
