# sourced by the routing ECO stage, before its repairs

# the end strips: hold cells and the legalizer's reach
source flow/txs_top/end_strips.tcl
