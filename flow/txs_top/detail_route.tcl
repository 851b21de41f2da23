# sourced by the detailed route stage

# six rounds of the router (-droute_end_iter 5 runs rounds 0 to 5), on 14 threads. In the third clock tree run two
# rounds left 5,528 violations (27,157 after the first), shorts and spacing on M2 to M4 in the spine among them,
# which the sign-off report showed as 345 LVS shorts (runs/top_route_3.rst); the later rounds work only where
# violations remain, so that each takes a fraction of the first. The router's own count is kept in
# detail_route.drc.rpt
set detail_route_options {-droute_end_iter 5}
set_thread_count 14
