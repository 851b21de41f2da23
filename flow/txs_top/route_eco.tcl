# sourced by the routing ECO stage, before its repairs

# the legalizer's reach in the end strips
source flow/txs_top/legalize.tcl
