# SETUP REPAIR AT PLACEMENT
# Long paths are sized and buffered here, on placement wires, so that the clock tree starts from
# a placement that meets timing within a few percent; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 10
report_worst_slack -max
report_tns
