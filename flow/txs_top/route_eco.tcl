# sourced by the routing ECO stage: the top passes its routed database on unchanged for now, since a trial of the
# stage on the routed bank rerouted its 376 touched nets in over 40 minutes without reaching zero markers, and the
# top holds four times the bank's cells; its last misses stand in the sign-off report instead
set route_eco_repairs 0
