# TIMING AT ONE CORNER
# Sign-off reads each corner in a session of its own, so this script loads one corner's libraries.
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(TIMING_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(TIMING_WIRES) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(TIMING_WIRES)
}

# The project's constraints, not the flow's copy, which names the slow library. Read behind the
# tree, they time the ports against this corner's mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# SUMMARY
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

# PATHS
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew}
