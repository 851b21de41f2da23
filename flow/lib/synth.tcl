yosys -import

set block $::env(BLOCK)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# cells and macros as black boxes
set liberty [concat [kit_cell_liberty $synth_corner] [kit_macro_liberty]]
foreach file $liberty {
  read_liberty -lib -overwrite $file
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
set handle [open $out/synth_files.txt]
set sources [split [string trim [read $handle]]]
close $handle
read_slang --threads 4 --top $design --ignore-assertions {*}$sources
hierarchy -check -top $design
# power-up values: the flops have none, and reset sets every register that needs one
setattr -unset init

# generic synthesis, flat
synth -top $design -flatten -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

# flops: dfflibmap reads one library, so the first threshold voltage's sequential file
set sequential [lsearch -inline -glob [kit_cell_liberty $synth_corner] *SEQ_[lindex $vt_list 0]_*]
dfflibmap -liberty $sequential {*}$dont_use_args
opt
setundef -zero

# mapping for delay at the period, or at a tighter target that leaves room for wires
if {![info exists synth_delay_target]} {
  set synth_delay_target $clock_period
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [kit_cell BUFx2]"
puts $constraints "set_load $synth_abc_load"
close $constraints
abc -D $synth_delay_target -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# constants
set tie_high [kit_cell TIEHIx1]
set tie_low [kit_cell TIELOx1]
hilomap -singleton -hicell $tie_high H -locell $tie_low L

check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
