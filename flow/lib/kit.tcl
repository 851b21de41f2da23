set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t

# corner name to the Liberty files' tag and the cell suffix of each threshold voltage
set kit_corner_tag {slow SS typical TT fast FF}
set kit_vt_suffix {LVT L RVT R SLVT SL}

proc kit_cell_liberty {corner} {
  global kit_dir kit_corner_tag vt_list
  set tag [dict get $kit_corner_tag $corner]
  set files {}
  foreach vt $vt_list {
    foreach group {AO OA SIMPLE} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# the macros have one typical view, used at every corner
proc kit_macro_liberty {} {
  global kit_dir macro_cells
  set files {}
  foreach cell $macro_cells {
    lappend files $kit_dir/lib/NLDM/$cell.lib
  }
  return $files
}

proc kit_lefs {} {
  global kit_dir kit_tech_lef kit_vt_suffix vt_list macro_cells
  set files [list $kit_tech_lef]
  foreach vt $vt_list {
    lappend files $kit_dir/lef/asap7sc7p5t_28_[dict get $kit_vt_suffix $vt]_1x_220121a.lef
  }
  foreach cell $macro_cells {
    lappend files $kit_dir/lef/$cell.lef
  }
  return $files
}

# cell name of a kind in the first threshold voltage, e.g. kit_cell BUFx2
proc kit_cell {kind} {
  global kit_vt_suffix vt_list
  return ${kind}_ASAP7_75t_[dict get $kit_vt_suffix [lindex $vt_list 0]]
}

# fill: the plain fillers, which hold only the rails, so that no decap metal comes near a routed wire
proc kit_filler_cells {} {
  return [list [kit_cell FILLER] [kit_cell FILLERxp5]]
}
