# Each call of the ECO's detailed route ends after ECO_ROUTE_SECONDS
lappend ::eco_route_options -droute_time_limit $::env(ECO_ROUTE_SECONDS)
