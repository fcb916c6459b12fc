# A bad input for the flat timing check: the net into partition 0's register at the end of the worst path from
# the top's registers is made 400 ps slower, as a detour of the route across the boundary would.
set path [lindex [find_timing_paths -path_delay max -from $top_clocks -to $partition_pins] 0]
set endpoint [get_property $path endpoint]
set driver [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
set_assigned_delay -net -rise -fall -max -from $driver -to $endpoint 400
