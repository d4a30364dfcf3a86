# The ECO's global routes take the short way, as if capacity had no limit, and the detailed router makes room
# on them
lappend ::eco_route_options -infinite_cap
