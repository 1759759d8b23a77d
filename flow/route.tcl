# FILL CELLS
# The gaps are filled ahead of the router, so that it routes against the final rows.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
