# sourced by the clock repair stage, before the repairs

# the end strips: hold cells and the legalizer's reach
source flow/txs_top/end_strips.tcl

# hold repair may insert buffers up to 40% of the cells: on the first full tree, with budgets still counted from a
# register 40 ps early, it reached the resizer's default share at 9,476 buffers (+0.9% of area) with 5,352 endpoints
# to mend, 935 of them scan links between the window's gated branches
set hold_max_buffer_percent 40

# registers that the tree builder hung on a leaf buffer far from them move to a nearer leaf of their own tree: on
# the third run the builder put completion.rest_bank[1] on a leaf 76 um away from the leaf's other 19 registers, and
# it and 16 more clock pins read up to 82.6 ps of slew at TT against 60 (runs/top_route_3.rst)
source flow/lib/clock_leaves.tcl
move_far_sinks 25.0
# a register with no leaf of its own tree near it gets a leaf buffer of its own, fed as its leaf: on the make signoff
# of 0a49d5b the engine reset's copied third stage copies[4] stood 71 um from the other 20 registers of its leaf, with
# only gated leaves nearer, and read 84.6 ps of clock slew at TT against 60 (runs/release_1_2.rst); on that tree this
# splits four leaves, each with one or two registers 50 to 108 um from the rest
split_wide_leaves 40.0

# the clock gates' branches, trimmed to the other registers' mean arrival. The tree stage moves each gate to the tree
# net whose arrival suits it best, but the nets' arrivals are coarse steps: on the third routed run the gates'
# registers still stood from -72 to +38 ps off the mean at SS after the tree (lower_east's lane gate early, the
# completion block's gates late), and the completion block's late gate became the worst setup path of the routed
# top (-160.1 ps, runs/top_route_3.rst). In rounds, an early gate gets delay buffers in front of its clock pin, and
# a late gate sheds its own delay buffers, and otherwise stays
set gate_tolerance 8.0
set gate_buffer_delay 12.0
set gate_buffer_master [[ord::get_db] findMaster [kit_cell BUFx4f]]
set gate_top [ord::get_db_block]

# registers below a net, through the tree's buffers, by the timer's names
proc gate_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[gate_registers [$output getNet]]
      }
    } else {
      lappend found [string map {\\ ""} [$inst getName]]
    }
  }
  return $found
}

# each register's arrival, the mean over the loaded corners, in ps, with its clock
proc gate_register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set sum 0.0
      dict for {corner seconds} $corners {
        set sum [expr {$sum + $seconds}]
      }
      dict set arrivals [get_name [$pin instance]] [list $clock [expr {$sum / [dict size $corners] * 1e12}]]
    }
  }
  return $arrivals
}

# every gate with registers behind it: its registers' mean arrival less the mean of the ungated registers of
# their clock
proc gate_offsets {} {
  global gate_top
  set arrivals [gate_register_arrivals]
  set gated {}
  set members {}
  foreach gate [$gate_top getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set names {}
    foreach name [gate_registers $net] {
      if {[dict exists $arrivals $name]} {
        lappend names $name
        dict set gated $name 1
      }
    }
    if {[llength $names]} {
      dict set members [$gate getName] $names
    }
  }
  set sums {}
  dict for {name entry} $arrivals {
    if {[dict exists $gated $name]} continue
    lassign $entry clock arrival
    dict incr counts $clock
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $arrival}]
  }
  set offsets {}
  dict for {gate names} $members {
    set clock [lindex [dict get $arrivals [lindex $names 0]] 0]
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [lindex [dict get $arrivals $name] 1]}]
    }
    set mean_outside [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    dict set offsets $gate [expr {$sum / [llength $names] - $mean_outside}]
  }
  return $offsets
}

set gate_buffers 0
for {set round 1} {$round <= 5} {incr round} {
  set offsets [gate_offsets]
  set worst 0.0
  set changed 0
  dict for {name offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $gate_tolerance} continue
    set gate [$gate_top findInst $name]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    if {$offset < 0} {
      # early: a chain of delay buffers beside the gate, in its fence if it has one
      set count [expr {max(1, int(round(-$offset / $gate_buffer_delay)))}]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $gate_top $gate_buffer_master clkbuf_gate_delay_$gate_buffers]
        set net [odb::dbNet_create $gate_top clknet_gate_delay_$gate_buffers]
        incr gate_buffers
        $net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        set feed $net
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        if {[$gate getGroup] ne "NULL"} {
          [$gate getGroup] addInst $buffer
        }
      }
      incr changed
      continue
    }
    # late: a delay buffer of this stage's own comes out; a gate without one stays where the tree stage put it.
    # Moved up the tree, the gates' long wires loaded the ungated tree's nets and shifted every register on them:
    # on the fourth run's tree, one round of moves one level up (116 gates) left the window's gates up to 153.5 ps
    # late, and moves to an earlier net within 120 ps and 250 um (53 gates, at most two a net) trimmed the gates to
    # -7.9..+48.4 ps; that trial ran together with the cfg_clk chain below, hold went from -132.7 to -178.2 ps and
    # hold repair stopped at its buffer limit, and which of the two changes caused that was not established
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    if {![string match clkbuf_gate_delay_* [$driver getName]] || [llength [$feed getITerms]] != 1} continue
    set parent [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    incr changed
  }
  puts "clock gates: round $round, worst [format %.1f $worst] ps off the mean, $changed gates changed"
  if {!$changed} break
  estimate_parasitics -placement
}
dict for {name offset} [gate_offsets] {
  puts "clock gates: $name [format %+.1f $offset] ps from the mean"
}
puts "clock gates: $gate_buffers delay buffers inserted"

# cfg_clk is left as the tree builder made it. A buffer chain at its port that brought its registers to clk's mean
# arrival (474.3 ps, 35 buffers on the fourth run's tree) would have cured shift's output hold at the chain that ends
# on cfg_clk's flops, but the configuration inputs' budgets count from cfg_clk's mean arrival, so the functional
# bound from them into clk's registers (the outside budget and one engine cycle) lost as much: setup -547.6 ps at
# config_engine.read_data_held

# the tree as the repairs find it
sta::worst_slack_cmd max
puts "clock repair hook: worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"
hold_clock_cells
# the supplies' global_connect above leaves the placement parasitics stale, and the setup repair then stopped at
# EST-0104 ("inconsistent parasitics state"); estimated again, the repairs run
estimate_parasitics -placement
