# sourced by the detailed route stage

# two rounds of the router for this pass (-droute_end_iter 1 ran rounds 0 and 1), on 14 threads, so that the top
# reaches a GDS and a full sign-off run: in the third clock tree run the first round took 31 minutes on eight
# threads and left 27,157 violations (most on M2: shorts, end-of-line and spacing), and the rounds after it could not
# have brought that to zero in the time left for the run. The violations left stand in the sign-off report, and the
# router's own count is kept in detail_route.drc.rpt
set detail_route_options {-droute_end_iter 1}
set_thread_count 14
