# HOLD AT THE FAST CORNER, WITH THE SPECIFIED CLOCK DRIVER AND WITH AN IDEAL EDGE
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set mode $::env(HOLD_MODE)
set extra [expr {[info exists ::env(HOLD_EXTRA_UNCERTAINTY)] && $::env(HOLD_EXTRA_UNCERTAINTY) ne "" ? $::env(HOLD_EXTRA_UNCERTAINTY) : 0.0}]

set failures {}
proc finish {} {
    foreach failure $::failures {
        puts "FAIL: $failure"
    }
    if {[llength $::failures]} {
        puts "HOLD EDGES FAIL ($::mode)"
        exit 1
    }
    puts "HOLD EDGES PASS ($::mode)"
    exit 0
}

# LIBRARIES AND DESIGN
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(HOLD_DEF)

# PARASITICS
# The sign-off run's extraction of the fast corner where the run has left it, else the flow's single
# extraction after routing, which serves every corner.
set spef $::env(HOLD_SPEF_SIGNOFF)
set origin "the sign-off run's extraction at the fast corner"
if {![file exists $spef]} {
    set spef $::env(HOLD_SPEF_FLOW)
    set origin "the flow's extraction after routing, the same at every corner"
}
if {![file exists $spef]} {
    lappend failures "no parasitics: neither $::env(HOLD_SPEF_SIGNOFF) nor $spef exists"
    finish
}
read_spef $spef

# CONSTRAINTS
# The SPEF is read again after the SDC, because a port load set after the parasitics is timed wrongly
# until they are read again.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Every driver with a load must carry parasitics. Input ports that nothing reads have none.
set block [ord::get_db_block]
set unread {}
set missing {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count names]} {
    lappend failures "no parasitic annotation count in: $annotation"
} else {
    foreach name [split [string trim $names] "\n"] {
        set name [string trim $name]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            lappend unread $name
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing] || [llength $unread] + [llength $missing] != $count} {
        lappend failures "$count drivers have no parasitics in $spef, such as [lrange $missing 0 4] (an extraction of another layout?)"
    }
}

# The timer has no query for a clock's uncertainty, so the constraints are written out and read back.
set written [file tempfile written_name .sdc]
close $written
write_sdc -no_timestamp $written_name
set file [open $written_name]
set uncertainty [dict create]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_clock_uncertainty -hold (\S+) (\S+)$} $line -> value clock]} {
        dict set uncertainty $clock $value
    }
}
close $file
file delete $written_name
set clock_names [lmap clock [all_clocks] { get_name $clock }]
if {"clk" ni $clock_names} {
    lappend failures "the constraints of $mode define no clock clk"
    finish
}
foreach name $clock_names {
    set value [expr {[dict exists $uncertainty $name] ? [dict get $uncertainty $name] : 0.0}]
    if {$extra != 0} {
        set_clock_uncertainty -hold [expr {$value + $extra}] [get_clocks $name]
    }
    dict set uncertainty $name [expr {$value + $extra}]
}

# REPORT
proc ns {seconds} {
    return [format %+.4f [expr {$seconds * 1e9}]]
}

proc clock_transition {} {
    set port [get_ports clk]
    return [lmap property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
        get_property $port $property
    }]
}

set report [open $::env(HOLD_REPORT) w]
puts $report "Hold of $::env(HOLD_DEF), mode $mode, fast corner"
puts $report ""
puts $report "parasitics:  $spef, $origin"
puts $report "unannotated: [expr {[llength $unread] ? "[join $unread {, }], which nothing reads" : "none"}]"
puts $report "constraints: $::env(HOLD_SDC)[expr {[info exists ::env(GWE_REVISION)] ? ", with GWE_REVISION=$::env(GWE_REVISION)" : ""}]"
puts $report "hold uncertainty: [join [lmap {name value} $uncertainty { format "%s %.4f ns" $name $value }] {, }][expr {$extra != 0 ? " (with $extra ns added by HOLD_EXTRA_UNCERTAINTY)" : ""}]"
puts "parasitics: $spef, $origin"

proc report_edge {edge description} {
    set worst [sta::worst_slack_cmd min]
    set rows {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10 -sort_by_slack] {
        lappend rows [list [$end slack] [get_full_name [$end pin]] [$end check_role] \
            [get_full_name [[[$end path] start_path] pin]]]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 9]
    set report $::report
    puts $report ""
    puts $report "[string toupper $edge]: $description"
    puts $report "clk transition (min rise, min fall, max rise, max fall): [join [clock_transition] {, }] ns"
    puts $report "worst hold slack: [ns $worst] ns"
    puts $report [format "%10s  %-8s %-72s %s" slack check endpoint startpoint]
    foreach row $rows {
        lassign $row slack endpoint role startpoint
        puts $report [format "%10s  %-8s %-72s %s" [ns $slack] $role $endpoint $startpoint]
    }
    set endpoint [expr {[llength $rows] ? [lindex $rows 0 1] : "none"}]
    puts [format "%-6s %-7s %9s  %s" $::mode $edge [ns $worst] $endpoint]
    if {![llength $rows]} {
        lappend ::failures "$::mode, $edge: no hold path found"
    } elseif {$worst < 0} {
        lappend ::failures "$::mode, $edge: worst hold slack [ns $worst] ns at $endpoint"
    }
}

report_edge driver "sg13g2_buf_4 on every input, clk included, as the constraints stand"

# IDEAL EDGE
# A driving cell outranks an input transition in the timer, so set_input_transition alone leaves the
# clock port as the SDC drives it. The driving cell of clk is cleared as well, and the transition at
# the port must then read 0.
set_input_transition 0 [get_ports clk]
set overridden [clock_transition]
sta::set_drive_cell_cmd NULL NULL [get_ports clk] NULL 0 0 NULL [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
puts $report ""
puts $report "clk transition after set_input_transition 0 alone: [join $overridden {, }] ns"
set ideal [clock_transition]
if {[llength $ideal] != 4 || [lsearch -not -exact -real $ideal 0.0] >= 0} {
    lappend failures "the clk transition is [join $ideal {, }] ns, not 0, after its drive was cleared"
}
report_edge ideal "no driving cell and a zero transition at clk"
close $report

finish
