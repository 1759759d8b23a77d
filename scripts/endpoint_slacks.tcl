# ENDPOINT SLACKS
# The setup slack of every endpoint of the function mode at the slow corner, one line each, for the
# speed grade's reading by unit. ENDPOINTS_WIRES is "placement" (ideal clock, wires estimated from
# the placement), "tree" (the built tree propagated, wires estimated from the placement) or a SPEF
# file of the routed layout.
foreach library $::env(ENDPOINTS_LIBS) {
    read_liberty $library
}
read_db $::env(ENDPOINTS_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(ENDPOINTS_WIRES) eq "placement"} {
    estimate_parasitics -placement
    read_sdc $::env(ENDPOINTS_SDC)
} else {
    if {$::env(ENDPOINTS_WIRES) eq "tree"} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(ENDPOINTS_WIRES)
    }
    set ::clock_tree_built 1
    read_sdc $::env(ENDPOINTS_SDC)
    set_propagated_clock [all_clocks]
}

set file [open $::env(ENDPOINTS_OUT) w]
set count 0
# Endpoints up to 2.0 ns of slack, or up to ENDPOINTS_SLACK_MAX.
set slack_max [expr {[info exists ::env(ENDPOINTS_SLACK_MAX)] ? $::env(ENDPOINTS_SLACK_MAX) : 2.0}]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max] {
    set pin [get_full_name [$path pin]]
    puts $file [format "%s\t%.4f" $pin [sta::time_sta_ui [$path slack]]]
    incr count
}
close $file
if {!$count} {
    error "no endpoint found under $slack_max ns of slack"
}
puts "ENDPOINTS $count"
