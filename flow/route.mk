# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so a leaf cluster takes at most eight sinks.
# The stock tree builder also needs a buffer distance at the root.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150

# Port delays count from the tree's mean arrival, so the constraints are read again once the tree
# stands and timing is repaired in the hook. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GWE_FLOW)/post_cts.tcl
export GWE_SDC_FILE = $(SDC_FILE)

# TIMING REPAIR
# The SRAM inputs need hold buffering, and their Liberty figures leave no room below 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export FASTROUTE_TCL = $(GWE_FLOW)/fastroute.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(GWE_FLOW)/route.tcl
