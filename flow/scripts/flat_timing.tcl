# flat timing of one corner and one mode in OpenSTA, run by flat_timing.py: the top's netlist with every bank instance
# linked to the bank's netlist, each level's parasitics (the bank's once per instance) and the top's constraints.
# With SCOPE=bank the bank is timed alone with its own constraints. Environment: SCOPE (top or bank), CORNER, MODE,
# TOP_NETLIST, TOP_SPEF, BANK_NETLIST, BANK_SPEF, RESULT (prefix of the files written), FLOW_HOME.
set scope $::env(SCOPE)
set corner $::env(CORNER)
set mode $::env(MODE)
set result $::env(RESULT)
set start [clock seconds]
proc elapsed {step} {
  puts "flat timing: $step after [expr {[clock seconds] - $::start}] s"
}

source flow/lib/kit.tcl
source flow/txs_bank/setup.tcl
set bank_design $design
set bank_vt_list $vt_list
set bank_macros $macro_cells
set bank_sdc [set sdc_$mode]
set out build/txs_top
source flow/txs_top/setup.tcl
set top_sdc [set sdc_$mode]

# kit cells of every threshold voltage that either level uses, and the SRAM's typical view at every corner
set vt_list [lsort -unique [concat $bank_vt_list $vt_list]]
suppress_msg 1212
# the kit's clock gates condition their clock arcs on the enables, and OpenSTA passes no clock edge through a gate
# whose test enable is held at 1, which would leave the record lane registers unclocked in shift mode; the
# sequential views are therefore read from copies without those conditions
set liberty_copies ${result}_liberty
file mkdir $liberty_copies
foreach file [kit_cell_liberty_of_kit $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set copy $liberty_copies/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $handle
    set file $copy
  }
  read_liberty $file
}
foreach cell $bank_macros {
  read_liberty $kit_dir/lib/NLDM/$cell.lib
}

read_verilog $::env(BANK_NETLIST)
if {$scope eq "top"} {
  read_verilog $::env(TOP_NETLIST)
  link_design txs_top
} else {
  link_design $bank_design
}

elapsed linked

# bank instances, found by their module
set banks {}
if {$scope eq "top"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $bank_design} {
      lappend banks [get_full_name $cell]
    }
  }
  if {![llength $banks]} {
    error "the top holds no instance of $bank_design"
  }
}

proc read_parasitics {} {
  global scope banks
  if {$scope eq "top"} {
    read_spef $::env(TOP_SPEF)
    foreach bank $banks {
      read_spef -path $bank $::env(BANK_SPEF)
    }
  } else {
    read_spef $::env(BANK_SPEF)
  }
}
read_parasitics
elapsed "parasitics read"

# constraints as read once the tree is built; a warning (a name that matches nothing) stops the run
set ::clock_tree_built 1
set sdc [expr {$scope eq "top" ? $top_sdc : $bank_sdc}]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts $log
if {$failed} {
  error "$sdc: $message"
}
if {[regexp -line {^Warning.*$} $log warning]} {
  error "$sdc: $warning"
}
set_propagated_clock [all_clocks]
# the bank's constraints derate its typical-only SRAMs by 10%, which the top's constraints cannot name
if {$scope eq "top"} {
  foreach cell $bank_macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$cell]
  }
}
# loads set after the parasitics are timed only once the parasitics are read again
read_parasitics
elapsed "constraints read"

# nets left without parasitics, those whose driver has no load aside
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $result.annotation.txt w]
puts $handle $annotation
close $handle
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [sta::find_port [sta::top_instance] $name]
    set pin [expr {$port eq "NULL" ? "NULL" : [sta::get_port_pin $port]}]
  }
  # a name that cannot be found again counts as unannotated
  set loads [expr {$pin eq "NULL" ? -1 : 0}]
  if {$pin ne "NULL"} {
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$loads != 0} {
    lappend unannotated "$section $name"
  }
}
puts "annotation: [llength $unannotated] drivers with loads lack parasitics"
set handle [open $result.unannotated.txt w]
puts $handle [join $unannotated \n]
close $handle
elapsed "annotation reported"

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.1f $value]
}

# worst slack through a set of leaf pins, each given with its boundary pin
proc worst_pin {pins property} {
  set best ""
  foreach {pin boundary} $pins {
    set slack [get_property $pin $property]
    if {[slack_text $slack] eq ""} continue
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack "[get_full_name $boundary] at [get_full_name $pin]"]
    }
  }
  if {$best eq ""} {
    return {"" ""}
  }
  return [list [slack_text [lindex $best 0]] [lindex $best 1]]
}

# port groups of the bank, as its constraints and its sign-off budgets group them; every port but the clock is in
# exactly one
set port_groups {
  spine_in {rst_n app_valid app_key[*] app_bucket[*] app_slot[*] app_write rel_valid rel_key[*] rel_bucket[*]}
  spine_out {app_credit rel_credit gnt_valid gnt_slot[*] rel_error swept}
  record_in {rb_in_valid rb_in_tag[*] rb_in_data[*]}
  record_out {rb_out_valid rb_out_tag[*] rb_out_data[*]}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
  test_control {scan_en test_mode}
}

# leaf pins on the far side of one boundary pin: inside the instance for an input, outside it for an output
proc far_pins {boundary prefix direction} {
  set found {}
  set iterator [$boundary connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_hierarchical] || ![$pin is_load]} continue
    set inside [string match $prefix* [get_full_name $pin]]
    if {$prefix eq "" && [$pin is_top_level_port]} {
      set inside 0
    }
    if {($direction eq "input") == $inside} {
      lappend found $pin $boundary
    }
  }
  $iterator finish
  return $found
}

set rows {}
proc add_row {scope group setup hold} {
  global rows
  lappend rows [list $scope $group {*}$setup {*}$hold]
}

# each instance's paths among its own cells form a path group, as do the top's among its cells and ports, so that one
# search finds the worst path of every group: from the registers and SRAMs, to every check on the cells (clock
# gate enables too)
set instances [expr {$scope eq "top" ? $banks : [list ""]}]
proc owner {name {port 0}} {
  global instances bank_design
  if {$port} {
    return [expr {[lindex $instances 0] eq "" ? "outside" : "top"}]
  }
  foreach bank $instances {
    if {$bank eq ""} {
      return $bank_design
    }
    if {[string match $bank/* $name]} {
      return $bank
    }
  }
  return top
}
set starts {}
foreach cell [all_registers -cells] {
  dict lappend starts [owner [get_full_name $cell]] $cell
}
set ends {}
foreach bank $instances {
  dict set ends [owner $bank/] [get_cells [expr {$bank eq "" ? "*" : "$bank/*"}]]
}
if {$scope eq "top"} {
  set top_cells {}
  foreach cell [get_cells *] {
    if {[get_full_name $cell] ni $banks} {
      lappend top_cells $cell
    }
  }
  dict lappend starts top {*}[all_inputs]
  dict set ends top [concat $top_cells [all_outputs]]
}
dict for {name cells} $starts {
  group_path -name $name -from $cells -to [dict get $ends $name]
}

# worst slack of every path group in one search, and where its path starts and ends
proc worst_by_group {min_max} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [get_property $path_end slack]
    set group [owner $start [$start_pin is_top_level_port]]
    if {$group ne [owner $end [$end_pin is_top_level_port]]} {
      set group crossing
    }
    foreach key [list $group design] {
      if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
        dict set found $key [list $slack "$start to $end"]
      }
    }
  }
  return $found
}
set worst_setup [worst_by_group max]
set worst_hold [worst_by_group min]
proc group_row {label group} {
  global worst_setup worst_hold
  set row {}
  foreach worst [list $worst_setup $worst_hold] {
    if {[dict exists $worst $group]} {
      lassign [dict get $worst $group] slack where
      lappend row [list [slack_text $slack] $where]
    } else {
      lappend row {"" ""}
    }
  }
  add_row $label [expr {$group eq "design" ? "design" : ($label eq "top" ? "own" : "internal")}] {*}$row
}

foreach bank $instances {
  set prefix [expr {$bank eq "" ? "" : "$bank/"}]
  set label [expr {$bank eq "" ? $bank_design : $bank}]

  # internal: start and end inside the instance
  group_row $label $label

  # crossings, by port group
  set grouped {}
  dict for {group patterns} $port_groups {
    set far {}
    foreach pattern $patterns {
      if {$bank eq ""} {
        set boundaries [get_ports -quiet $pattern]
      } else {
        set boundaries [get_pins -quiet $prefix$pattern]
      }
      if {![llength $boundaries]} {
        error "no port of $label matches $pattern"
      }
      foreach boundary $boundaries {
        set name [get_full_name $boundary]
        dict set grouped [string range $name [string length $prefix] end] 1
        set direction [get_property $boundary direction]
        if {$bank eq ""} {
          set boundary [sta::get_port_pin $boundary]
        }
        lappend far {*}[far_pins $boundary $prefix $direction]
      }
    }
    add_row $label $group [worst_pin $far slack_max] [worst_pin $far slack_min]
  }
  set boundaries [expr {$bank eq "" ? [get_ports *] : [get_pins $prefix*]}]
  foreach boundary $boundaries {
    set name [string range [get_full_name $boundary] [string length $prefix] end]
    if {$name eq "clk" || [dict exists $grouped $name]} continue
    error "port $name of $label is in no port group"
  }
}

# the top's own paths: start and end outside every bank
if {$scope eq "top"} {
  group_row top top
}
group_row all design
elapsed "paths found"

set handle [open $result.csv w]
puts $handle "scope,group,setup_ps,setup_path,hold_ps,hold_path"
foreach row $rows {
  set fields {}
  foreach field $row {
    lappend fields "\"[string map {\" \"\"} $field]\""
  }
  puts $handle [join $fields ,]
}
close $handle

# clock arrivals at every register, for the flat figures of check_clock_tree.py
if {$mode eq "func"} {
  source flow/scripts/clock_tree_latency.tcl
  write_clock_latencies $result.clock.json $bank_macros
}
puts "flat timing $scope $mode $corner: [llength $rows] rows written"
