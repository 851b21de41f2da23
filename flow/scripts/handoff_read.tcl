source flow/lib/kit.tcl
set vt_list {LVT RVT SLVT}
set macro_cells {fakeregfile_128x64}
set failed 0
suppress_msg 1212

proc verdict {file ok text} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts "readback: [expr {$ok ? "PASS" : "FAIL"}] $file: $text"
}

# each view is read in a catch, so that every view gets its line
proc attempt {file script} {
  if {![file isfile $file]} {
    verdict $file 0 "missing"
    return 0
  }
  if {[file size $file] == 0} {
    verdict $file 0 "empty"
    return 0
  }
  if {[catch {uplevel 1 $script} message]} {
    verdict $file 0 "not read: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

proc missing_from {names others} {
  set missing {}
  foreach name $names {
    if {$name ni $others} {
      lappend missing $name
    }
  }
  return $missing
}

# lef and liberty of one block
if {$::env(READ) eq "views"} {
  set cell $::env(CELL)
  read_lef $kit_tech_lef
  set lef $::env(LEF)
  set lef_pins {}
  if {[attempt $lef {read_lef $lef}]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      verdict $lef 0 "no macro $cell"
    } else {
      foreach term [$master getMTerms] {
        lappend lef_pins [$term getName]
      }
      set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
      set size [format "%.3f x %.3f um" [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
      verdict $lef [expr {[$master getType] eq "BLOCK" && [llength $lef_pins]}] \
        "macro $cell, class [$master getType], $size, [llength $lef_pins] pins"
    }
  }

  foreach liberty $::env(LIBERTY) {
    set before [get_libs -quiet *]
    if {![attempt $liberty {read_liberty $liberty}]} continue
    set added [missing_from [get_libs -quiet *] $before]
    if {[llength $added] != 1} {
      verdict $liberty 0 "[llength $added] libraries read"
      continue
    }
    set library [get_name [lindex $added 0]]
    if {![llength [get_lib_cells -quiet $library/$cell]]} {
      verdict $liberty 0 "library $library has no cell $cell"
      continue
    }
    # bus names stand beside their bits in liberty
    set names {}
    foreach pin [get_lib_pins $library/$cell/*] {
      lappend names [get_name $pin]
    }
    set pins {}
    foreach name $names {
      if {[lsearch -glob $names "$name\\\[*"] < 0} {
        lappend pins $name
      }
    }
    if {![llength $lef_pins]} {
      verdict $liberty 1 "library $library, cell $cell, [llength $pins] pins, not compared without the LEF"
      continue
    }
    set lef_only [missing_from $lef_pins $pins]
    set liberty_only [missing_from $pins $lef_pins]
    if {[llength $lef_only] || [llength $liberty_only]} {
      verdict $liberty 0 "pins differ from the LEF's: [llength $lef_only] in the LEF alone ([lindex $lef_only 0]),\
        [llength $liberty_only] in the Liberty alone ([lindex $liberty_only 0])"
      continue
    }
    verdict $liberty 1 "library $library, cell $cell, [llength $pins] pins as in the LEF"
  }
  puts "readback: end"
  exit $failed
}

# netlist of one level, then its constraints and parasitics on it
set level $::env(LEVEL)
set netlist $::env(NETLIST)
foreach lef [concat [kit_lefs] $::env(LEFS)] {
  read_lef $lef
}
foreach liberty [concat [kit_cell_liberty slow] [kit_macro_liberty] $::env(LIBERTY)] {
  read_liberty $liberty
}
if {![attempt $netlist {read_verilog $netlist; link_design $level}]} {
  puts "readback: end"
  exit 1
}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict incr macros [[$inst getMaster] getName]
  }
}
verdict $netlist [expr {[$block getName] eq $level}] "$level linked, [llength [$block getInsts]] instances, macros: $macros"

foreach sdc $::env(SDC) {
  sta::redirect_string_begin
  set read [attempt $sdc {read_sdc $sdc}]
  set log [sta::redirect_string_end]
  if {!$read} continue
  # a name that matches nothing is only a warning
  if {[regexp -line {^Warning.*$} $log warning]} {
    verdict $sdc 0 $warning
    continue
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks "[get_name $clock] [format %g [get_property $clock period]] ps"
  }
  verdict $sdc 1 "clocks: [join $clocks {, }]"
}

# drivers without a load, such as the tree's dummy loads and unused macro outputs, have no parasitics
proc loaded {name} {
  set block [ord::get_db_block]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  # a name that cannot be found again counts as loaded
  if {$term eq "NULL"} {
    return 1
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      return 1
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

foreach spef $::env(SPEF) {
  if {![attempt $spef {read_spef $spef}]} continue
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name] && [loaded $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    verdict $spef 0 "[llength $missing] drivers with loads lack parasitics, the first: [lindex $missing 0]"
  } else {
    verdict $spef 1 "every driver with loads annotated"
  }
}
puts "readback: end"
exit $failed
