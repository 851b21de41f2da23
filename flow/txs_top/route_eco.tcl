# sourced by the routing ECO stage, before its repairs

# the end strips: hold cells and the legalizer's reach
source flow/txs_top/end_strips.tcl
hold_clock_cells

# new cells keep a site clear of their neighbours, so that none takes a pin's only access point
set route_eco_padding 1

# every signal net is routed again, as in the routing stage and with its six rounds. Routed again alone, the changed
# nets and their neighbours' stopped the router at DRT-0206 on every trial on dce249d's routed top: port nets at the
# east and west edges ("pin not visited" at their port or edge cells), with their wires routed again (892 cells
# changed) and with them kept (900 cells), while the routing stage had joined the same nets (runs/release_1_2.rst)
set route_eco_full_route 1
set route_eco_route_options {-droute_end_iter 5}
# the global route of the nets routed again works as the routing stage's does: ten rounds on overflow, and overflow
# passes to the detailed router. With the default fifty rounds and no overflow allowed, the first round on 94ef39c's
# routed top, whose global route had left 51 gcells over in the spine at x 557 um, spent 2 h 35 min in the global
# router's maze routing without output and was stopped (runs/release_1_4.rst)
set route_eco_global_route_options {-allow_congestion -congestion_iterations 10}

# slew repairs aim 20% under the limit, as at global route. Hold keeps 5 ps: at u_bank_7's app_key pins flat timing
# read 2.7 ps more hold miss than the top did through the bank's view on the first make signoff
set route_eco_slew_margin 20
set route_eco_hold_margin 5

# setup repairs aim 25 ps over zero: the changed nets have no parasitics in the repair session (EST-0027, wire load
# models), so the repairs read their own work too well. In the second round on 0a49d5b's routed top they took setup
# from -53.1 to +0.8 ps as they read it, and the round's routed wires gave -21.8 ps (runs/release_1_2.rst)
set route_eco_setup_margin 25
# the setup repair is bounded to a few passes, as at global route
set repair_timing_limits [concat $repair_timing_limits {-max_passes 4}]
