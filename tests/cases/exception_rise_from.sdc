# Exception on one edge only

# Bound the rising ingress valid
# A rising-edge bound is a form that the reach does not trace, because it follows both edges.
set_max_delay 500 -rise_from [get_ports ing_valid]
