# sourced with the parasitic model at every stage from placement on

# the clock runs along the spine, east-west, so its wires are estimated with M6's RC rather than the platform's
# clock figure, which is nearly three times as resistive
set_wire_rc -clock -layer M6

# tree: strong buffers of the first threshold voltage
set clock_buffers [list [kit_cell BUFx4f] [kit_cell BUFx8] [kit_cell BUFx12f]]
set clock_root_buffer [kit_cell BUFx12f]
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# the banks' clock pins stay on the tree: the builder starts each one early by the insertion delay that the bank's
# timing view gives for its own tree
set clock_macro_pins {}
set clock_macro_buffer [kit_cell BUFx8]

# hold repair keeps this much beyond every check; flat timing reads hold inside a partition a few ps worse than
# its own view does
set hold_margin 10
