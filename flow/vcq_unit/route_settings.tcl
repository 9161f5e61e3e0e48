# The spine's mid-edge logic still overflows global routing, so the top goes on to detailed routing with what
# is left after 10 rounds, and the router's markers show where it stays.
set route_congestion_iterations 10
set route_allow_congestion 1
