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
