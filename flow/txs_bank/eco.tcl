# sourced by the placement stage after timing repair and before legalization, for hand fixes to the placed netlist,
# each with its reason; the bank has needed none at this stage
