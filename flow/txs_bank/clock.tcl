# sourced with the parasitic model at every stage from placement on

# clock wires are routed on M5 and M6 under a non-default rule, so the tree is estimated with M5's resistance
# (19 ohm/um) rather than the platform's clock figure of 51 ohm/um
set_wire_rc -clock -layer M5

# tree: strong buffers of the first threshold voltage, the root buffer at the clock pin in the middle of the south edge
set clock_buffers [list [kit_cell BUFx4f] [kit_cell BUFx8] [kit_cell BUFx12f]]
set clock_root_buffer [kit_cell BUFx12f]
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# the macros' read and write clock pins leave the tree while it is built and join the register tree afterwards, so that
# the builder does not give them a branch of their own clocked early against the flops; each macro's two pins
# (25 fF each) then get a buffer of their own
set clock_macro_pins {rclk wclk}
set clock_macro_buffer [kit_cell BUFx8]

# hold repair keeps this much beyond every check, the macros' 50 ps input hold among them; flat timing reads hold
# inside a partition a few ps worse than the partition's own run does
set hold_margin 5
