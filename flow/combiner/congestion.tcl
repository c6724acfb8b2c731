# Top-level congestion before rip-up

# Run the route stage up to its first global route, with its layer settings
# and diodes, and stop before the rounds that remove overflow, so that the
# report shows where demand exceeds capacity rather than where the last
# rounds left it
set first_route_only 1
source flow/combiner/route.tcl
