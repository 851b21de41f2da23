source flow/lib/openroad.tcl

read_views
read_timing slow
read_verilog $out/synth.v
link_design $design

# scan_replace crashes on this kit, so each DFFHQNxN is rebuilt as the SDFHxN of its threshold voltage; both store D
# and drive QN, the scan enable is joined now and the scan input after placement
set db [ord::get_db]
set top [ord::get_db_block]
set scan_enable [[$top findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$top getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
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

set remaining [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan: $swapped flops swapped, $remaining non-scan flops left"
if {$remaining} {
  error "scan: flops without a scan twin remain"
}
save_stage scan
