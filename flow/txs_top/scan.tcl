# scan swap of the top's own flops, run in place of the library's scan stage: that stage stops at any flop left
# without a scan twin, and the top keeps its synchronizers out of the chains
source flow/lib/openroad.tcl

read_views
read_timing slow
read_verilog $out/synth.v
link_design $design

# synchronizers: both stages of each txs_sync and txs_reset_sync, and a reset synchronizer's copied third stages,
# found by the wrappers' register names; where synthesis named the second stage after its output, it is the flop
# that the first stage reaches through its reset gating
proc flops_reached {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential]} {
      lappend found [$load getName]
    } elseif {$depth > 0} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_reached [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set db [ord::get_db]
set top [ord::get_db_block]
set synchronizer {}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[string match *.stage_2* [$inst getName]] || [string match *.stage_3* [$inst getName]]} {
    dict set synchronizer [$inst getName] 1
  }
  if {![string match *.stage_1* [$inst getName]]} continue
  dict set synchronizer [$inst getName] 1
  foreach name [flops_reached [[$inst findITerm QN] getNet] 2] {
    dict set synchronizer $name 1
  }
}

# each DFFHQNxN becomes SDFHxN of its threshold voltage: both store D and drive QN; SE joins the scan enable
# now, SI is stitched after placement
set scan_enable [[$top findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$top getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[dict exists $synchronizer $name]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $top [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# only synchronizer stages may stay plain
set plain {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]] && ![$master isBlock]} {
    if {![dict exists $synchronizer [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
}
puts "scan: $swapped flops swapped, [dict size $synchronizer] synchronizer stages kept plain"
if {[llength $plain]} {
  error "scan: flops without a scan twin remain: [lrange $plain 0 9]"
}
save_stage scan
