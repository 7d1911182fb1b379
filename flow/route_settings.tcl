# settings of the detailed route of changed nets on a routed database (flow/route_changed.py and
# flow/route_check.py), for the post-route repair and the ECO revision

# nets with a wire within this many um of a changed net's guides are routed as ordinary nets, the others are
# held as special nets, against whose wires the router checks no corner spacing
set route_clearance 0.5

# the router's own check after the route, over windows of this many um that hold wires of the routed nets,
# each with this margin in um
set route_check_window 30.0
set route_check_margin 2.0
