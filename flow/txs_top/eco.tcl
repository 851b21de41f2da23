# sourced by the placement stage after timing repair and before legalization: hand fixes to the placed
# netlist go here, each with its reason; there are none yet
