# the bank's abstract for the top, written from the bank's database of the stage named in STAGE: a LEF and one
# Liberty file of the corner named in CORNER; run with BLOCK=txs_bank, OUT at the bank's build folder and VIEWS
# where the views go. The final stage gives views with the built tree and extracted wires; the placed stage
# (ideal clocks, estimated wires) lets the top start early.
source flow/lib/openroad.tcl

# one corner a session: with several loaded, every view takes the slow corner's clock-to-output
set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views
set stage $::env(STAGE)
open_stage $out/$stage.odb $corner

# the bank's constraints without set_driving_cell, since the model would count the port's driver into every arc
set handle [open $sdc_func]
set lines [split [read $handle] \n]
close $handle
set handle [open $views/txs_bank_views.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
set_parasitics_model
if {$stage eq "final"} {
  read_constraints_built $views/txs_bank_views.sdc
  read_spef $out/final.spef
} else {
  read_constraints $views/txs_bank_views.sdc
  estimate_parasitics -placement
}

# the model counts the clock's own source latency into its arcs
set_clock_latency -source 0 [all_clocks]
set tag [dict get $kit_corner_tag $corner]
# the model is written before the register arrivals are measured: written after them, in the same session, every
# clock-to-output arc came out about 14 ps longer (u_bank_4's scan_out[0] at the fast corner: 175.8 against
# 162.1 ps at 11.52 fF, where the bank's own timing gave 162.6 ps late), and the top read +7.1 ps of hold on the scan
# link into append_key[135] that flat timing read at -13.9 ps (runs/release_1_2.rst). A second model written in a
# session that has written one comes out as the first, so the measurement leaves the timer in a state that only the
# first model reads; the global derates change neither
write_timing_model -library_name txs_bank_$tag $views/txs_bank_$tag.lib

# the mean arrival of the bank's registers behind its clock pin, by which the top's tree starts each bank early;
# none before the bank's tree is built
set insertion 0.0
set registers 0
if {$stage eq "final"} {
  # one corner is loaded, under the timer's default name
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "bank views: no single mean register arrival on clk at the $corner corner: $means"
  }
  set insertion [expr {[lindex [dict values $means] 0] * 1e12}]
  set registers [dict size $pins]
}
set handle [open $views/txs_bank_clock_$tag.tcl w]
puts $handle "# written by flow/txs_top/bank_views.tcl from the bank's $stage database: the mean arrival of the\
  $registers registers of clk behind the bank's clock pin at the $corner corner, in ps"
puts $handle "dict set clock_macro_insertion $corner [format %.1f $insertion]"
close $handle

# the model gives the pins no slew limit, so the top neither checked nor repaired the slew into a bank: on the first
# make signoff app_slot reached the far banks' pins at up to 1.85 ns. Every bank input meets a buffer first, so the
# view takes the kit cells' limit of 320 ps
set handle [open $views/txs_bank_$tag.lib]
set model [read $handle]
close $handle
if {![regsub {(\n\s*nom_voltage[^\n]*\n)} $model "\\1  default_max_transition : 320;\n" model]} {
  error "bank views: no nom_voltage line in the written model"
}
set handle [open $views/txs_bank_$tag.lib w]
puts -nonewline $handle $model
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/txs_bank.lef
}
