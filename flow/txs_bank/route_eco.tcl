# sourced by the routing ECO stage
# slew: the second routed bank passed the ECO's slew repair on its own extracted wires, yet sign-off's extraction
# read two record-lane buffer inputs at 329 and 324 ps against the 320 ps limit. With repairs 10% under the limit,
# the first make signoff's bank still read rb_out_data[253]'s buffer input at 320.06 ps, on a net that the ECO
# routed again after its repair (runs/release_1.rst), so repairs aim 20% under it, as at global route
set route_eco_slew_margin 20
# hold: flat timing reads hold inside a bank a few ps worse than the bank's own run does, and the second routed
# bank left the ECO with +0.2 ps at FF, so the ECO keeps the margin of the tree and global-route repairs
set route_eco_hold_margin $hold_margin
