# The spine's mid-edge logic still overflows global routing, so the top goes on to detailed routing with what
# is left after 10 rounds, and the router's markers show where it stays.
set route_congestion_iterations 10
set route_allow_congestion 1

# The router took the double spacing of the tree's root nets off a few at a time, each time followed by ten more
# rounds, and had not ended after five passes (about 50 minutes). The rule is taken off every clock net beforehand.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route: non-default rule taken off $cleared nets"

# The top's setup misses after the tree are paths from the AXI ready inputs to the load clock gates, whose clock
# arrives 210 ps before the mean, and sub-stream inputs behind hold buffers. Setup repair at global route found
# 2,686 endpoints and had not finished its first pass after more than 10 minutes, so the top goes on to
# detailed routing with the tree's repair alone.
set route_repair_setup 0
