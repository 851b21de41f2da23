# clock arrival at every register of a timed design, for check_clock_tree.py; works in openroad and in sta. Each
# register's early and late arrival of its active edge is written, and whether it lies on a path to or from a port.

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# the ports that carry data in this mode: no clock source, no constant
proc data_ports {ports} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found {}
  foreach port $ports {
    if {[get_full_name $port] in $sources} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend found $port
  }
  return $found
}

# instances of the named masters (the SRAMs) are no registers of the tree
proc write_clock_latencies {file skip_cells} {
  set port_cells {}
  set inputs [data_ports [all_inputs]]
  if {[llength $inputs]} {
    foreach cell [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  set outputs [data_ports [all_outputs]]
  if {[llength $outputs]} {
    foreach cell [sta::get_fanin -to $outputs -startpoints_only -only_cells -flat] {
      dict set port_cells [get_full_name $cell] 1
    }
  }

  set handle [open $file w]
  puts $handle "\{\"clocks\": \{"
  set clock_entries {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {[llength [all_registers -fall_clock $name -edge_triggered]]} {
      close $handle
      error "clock $name has falling-edge registers, whose latency this script does not measure"
    }
    # latency counts from the clock's rising edge
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set rows {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $skip_cells} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        close $handle
        error "[get_full_name $pin] has no arrival of $name ($early, $late)"
      }
      set on_port [dict exists $port_cells [get_full_name $cell]]
      lappend rows [format {[%s, %.3f, %.3f, %d]} [json_string [get_full_name $pin]] [expr {$early - $edge}] \
        [expr {$late - $edge}] $on_port]
    }
    set period [get_property $clock period]
    lappend clock_entries "[json_string $name]: \{\"period\": $period, \"registers\": \[\n[join $rows ",\n"]\n\]\}"
  }
  puts $handle [join $clock_entries ",\n"]
  puts $handle "\}\}"
  close $handle
}
