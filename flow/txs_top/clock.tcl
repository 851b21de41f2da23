# sourced with the parasitic model at every stage from placement on

# the clock runs along the spine, east-west, so its wires are estimated with M6's RC rather than the platform's
# clock figure, which is nearly three times as resistive
set_wire_rc -clock -layer M6

# tree: strong buffers of the first threshold voltage
set clock_buffers [list [kit_cell BUFx4f] [kit_cell BUFx8] [kit_cell BUFx12f]]
set clock_root_buffer [kit_cell BUFx12f]
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# the clock gates are the builder's macro sinks, clustered here as the registers are: with its default clusters of
# four gates up to 290 um apart, the gates' tree had 600 um of wire a sink, and the builder's balancing then took
# the registers' mean arrival to 940 ps (delay buffers on every branch); clustered so, to 490 ps, at detailed
# placement with the first bank views
set clock_macro_cluster_size 20
set clock_macro_cluster_diameter 30

# the banks' clock pins leave the tree while it is built: on it, the builder balanced them against the gates and
# registers, and their arrivals spread from 480 to 1,130 ps at SS. Each then gets a buffer of its own, moved to the
# tree net that starts the bank early by the mean arrival of its own registers, which its views give per corner
set clock_macro_pins {clk}
set clock_macro_buffer [kit_cell BUFx8]
# a bank far from its feed net is reached through repeaters this many um apart
set clock_macro_reach 50
# the chain's delay a um, for the choice of a feed, and the delay buffers that trim an early bank
set clock_macro_chain_delay 0.4
set clock_macro_delay_buffer [kit_cell BUFx4f]
set clock_macro_delay 12.0
set clock_macro_insertion {}
foreach tag {SS TT FF} {
  if {[file exists $bank_views/txs_bank_clock_$tag.tcl]} {
    source $bank_views/txs_bank_clock_$tag.tcl
  }
}

# hold repair keeps this much beyond every check; flat timing reads hold inside a partition a few ps worse than
# its own view does
set hold_margin 10
