# HOLD PADS AT THE SCAN AND PORT PATHS
# Sourced by post_cts.tcl for the speed grade and the compact derivative after the hold repair. The repair aims every endpoint
# at the common margin, but extraction after routing takes up to 0.06 ns more off the shortest
# paths, which are scan chain links and paths from input ports. Such an endpoint still under its pad
# margin at the fast corner gets a delay cell in front of its pin. A port path's margin is the
# larger, because its slack before routing was seen up to 0.15 ns above the routed one. Other paths
# keep the common margin, since a larger margin on every path costs thousands of buffers.
set scan_margin 0.15
set port_margin 0.35
set pad_cell sg13g2_dlygate4sd1_1

estimate_parasitics -placement
set ends {}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $port_margin] {
    lappend ends [$path pin]
}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $scan_margin] {
    if {[string match */SCD [get_full_name [$path pin]]]} {
        lappend ends [$path pin]
    }
}
set pads 0
foreach name [lsort -unique [lmap pin $ends {get_full_name $pin}]] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    insert_buffer -buffer_cell $pad_cell -load_pins [list $name] -buffer_name hold_pad -net_name hold_pad
    incr pads
}
utl::report "Hold pads in front of scan path ends under $scan_margin ns and port path ends under $port_margin ns: $pads"
estimate_parasitics -placement
