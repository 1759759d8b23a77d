# INSERTION DELAY AND SKEW OF A PLACED OR ROUTED DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set insertion_limit 3.0
set skew_limit 0.6
set output_aim 2.4
# The function-mode constraints set a variable named revision of their own when they are read.
set clock_revision [expr {[info exists ::env(CLOCK_REVISION)] ? $::env(CLOCK_REVISION) : "base"}]
if {$clock_revision ni {base eco gwe_130 gwe_compact gwe_lp}} {
    puts "FAIL: CLOCK_REVISION is $clock_revision, not base, eco, gwe_130, gwe_compact or gwe_lp"
    puts "CLOCK REPORT FAIL"
    exit 1
}
set offset_window {0.1 0.3}
# The low-power revision replaces the compact derivative of the same release, to whose mean register
# arrival the chip clocks the registers that talk to the block. Its own mean must stay within
# 0.05 ns of it for the revision to be a drop-in. CLOCK_REFERENCE gives the derivative's means
# ("slow NS fast NS"), measured by this report on the derivative's layout with the same extraction.
set arrival_window 0.05

# LIBRARIES AND DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# Latencies are read without the OCV derates, so early and late are the same tree at each corner.
unset_timing_derate
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The sign-off run's own extraction, one file a corner, where CLOCK_SIGNOFF names a run that left it.
set signoff_spef {}
if {[info exists ::env(CLOCK_SIGNOFF)] && $::env(CLOCK_SIGNOFF) ne ""} {
    foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set path $::env(CLOCK_SIGNOFF)/parasitics/$file.spef
        if {[file exists $path]} {
            dict set signoff_spef $corner $path
        }
    }
}
if {[dict size $signoff_spef] == 2} {
    dict for {corner path} $signoff_spef {
        read_spef -corner $corner $path
    }
    set wires "extracted by the sign-off run in $::env(CLOCK_SIGNOFF)"
    set extracted 1
} elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner slow $::env(CLOCK_SPEF)
    read_spef -corner fast $::env(CLOCK_SPEF)
    set wires "extracted"
    set extracted 1
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
    set extracted 0
}
set arrival_reference {}
if {$clock_revision eq "gwe_lp" && $extracted} {
    set given [expr {[info exists ::env(CLOCK_REFERENCE)] ? $::env(CLOCK_REFERENCE) : ""}]
    if {[llength $given] != 4 || ![dict exists $given slow] || ![dict exists $given fast]
            || ![string is double -strict [dict get $given slow]]
            || ![string is double -strict [dict get $given fast]]} {
        puts "FAIL: CLOCK_REFERENCE does not give the compact derivative's mean arrival as slow NS fast NS"
        puts "CLOCK REPORT FAIL"
        exit 1
    }
    set arrival_reference $given
}

# SINKS
# Every register and macro clock pin counts, except those of clock gates, whose outputs are clocks.
set sinks {}
set macro_pins 0
set macro_cells {}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    lappend sinks $pin
    if {[[$cell liberty_cell] name] in $macros} {
        incr macro_pins
        lappend macro_cells $cell
    }
}
if {![llength $sinks]} {
    puts "FAIL: no register reached by a clock"
    puts "CLOCK REPORT FAIL"
    exit 1
}

set output_ports [get_ports {bgo_valid bgo_frame_start bgo_frame_tag* bgo_data* bgi_ready dsp_*}]
set output_registers {}
foreach cell [get_fanin -to $output_ports -startpoints_only -only_cells] {
    lappend output_registers [get_full_name $cell]
}

# LATENCIES
# The rising edge's arrival at each pin, by corner, from the paths that the timer keeps.
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
            continue
        }
        dict set found $corner [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
    return $found
}

report_worst_slack -max
set latencies {}
foreach pin $sinks {
    set name [get_full_name $pin]
    dict for {corner time} [arrivals $pin] {
        dict set latencies $corner $name $time
    }
}

# CAPTURE REGISTERS OF THE SRAMS
# The registers whose D input an A_DOUT pin reaches directly or through buffers. Repair puts
# inverter pairs on some of these nets, so inverters are followed like buffers.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc output_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}
proc capture_pins {macro} {
    set found {}
    set pending {}
    foreach pin [output_pins $macro] {
        if {[string match A_DOUT* [get_property $pin lib_pin_name]]} {
            lappend pending $pin
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$load instance]
            set name [get_full_name $cell]
            if {[dict exists $::registers $name] && [get_property $load lib_pin_name] eq "D"} {
                lappend found $name/CLK
            } elseif {[get_property [$cell liberty_cell] is_buffer] || [get_property [$cell liberty_cell] is_inverter]} {
                lappend pending {*}[output_pins $cell]
            }
        }
    }
    return [lsort -unique $found]
}

set captures [dict create]
if {![llength $macro_cells]} {
    puts "FAIL: no SRAM clock pin reached by a clock"
    puts "CLOCK REPORT FAIL"
    exit 1
}
foreach cell $macro_cells {
    dict set captures [get_full_name $cell] [capture_pins $cell]
}

# REPORT
set macro_names [dict create]
foreach cell $macro_cells {
    dict set macro_names [get_full_name $cell] 1
}
set register_means [dict create]
puts "Clock latency of $::env(CLOCK_DEF), wires $wires"
puts [format "%d sinks: %d register and %d macro clock pins" [llength $sinks] [expr {[llength $sinks] - $macro_pins}] $macro_pins]
puts ""
puts [format "%-6s %7s %7s %7s %7s %7s %7s" corner sinks min mean max skew outputs]
set failures {}
foreach corner {slow fast} {
    if {![dict exists $latencies $corner] || [dict size [dict get $latencies $corner]] != [llength $sinks]} {
        lappend failures "$corner: not every sink has a clock arrival"
        continue
    }
    set times [dict get $latencies $corner]
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set outputs [lmap name $output_registers { dict get $times $name/CLK }]
    set output_high [tcl::mathfunc::max {*}$outputs]
    puts [format "%-6s %7d %7.3f %7.3f %7.3f %7.3f %7.3f" $corner [llength $values] $low $mean $high $skew $output_high]
    if {$high > $insertion_limit} {
        lappend failures [format "%s: insertion delay %.3f ns over %.1f ns" $corner $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s: skew %.3f ns over %.1f ns" $corner $skew $skew_limit]
    }
    if {$output_high > $output_aim} {
        puts [format "note: %s: background and display output registers reach %.3f ns, above the %.1f ns aim" $corner $output_high $output_aim]
    }
    # The mean over register clock pins alone, gated registers included, as sign-off takes it.
    set register_values [lmap {name time} $times { if {[dict exists $::macro_names [file dirname $name]]} continue; set time }]
    dict set register_means $corner [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]
    set ranked [lsort -real -stride 2 -index 1 $times]
    puts "  earliest: [join [lmap {name time} [lrange $ranked 0 5] { format "%s %.3f" $name $time }] {, }]"
    puts "  latest:   [join [lmap {name time} [lrange $ranked end-5 end] { format "%s %.3f" $name $time }] {, }]"
}

# SRAM CLOCK OFFSETS
# The mean clock arrival of each SRAM's capture registers less that of its clock pin; positive is
# the SRAM clocked ahead.
puts ""
puts "SRAM clock offsets: mean arrival of the capture registers less the SRAM clock pin, in ns"
puts [format "%-46s %8s   %7s %7s %7s   %7s %7s %7s" macro captures "slow" "" "" "fast" "" ""]
puts [format "%-46s %8s   %7s %7s %7s   %7s %7s %7s" "" "" pin capture offset pin capture offset]
set outside {}
foreach macro [lsort -dictionary [dict keys $captures]] {
    set pins [dict get $captures $macro]
    if {![llength $pins]} {
        lappend failures "$macro: no capture register found on its A_DOUT pins"
        continue
    }
    set row [list $macro [llength $pins]]
    foreach corner {slow fast} {
        if {![dict exists $latencies $corner $macro/A_CLK]} {
            lappend failures "$corner: $macro/A_CLK has no clock arrival"
            lappend row - - -
            continue
        }
        set missing {}
        foreach pin $pins {
            if {![dict exists $latencies $corner $pin]} {
                lappend missing $pin
            }
        }
        if {[llength $missing]} {
            lappend failures "$corner: [llength $missing] capture registers of $macro have no clock arrival, such as [lindex $missing 0]"
            lappend row - - -
            continue
        }
        set sram [dict get $latencies $corner $macro/A_CLK]
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $latencies $corner $pin }]] / [llength $pins]}]
        set offset [expr {$mean - $sram}]
        lappend row [format %.3f $sram] [format %.3f $mean] [format %.3f $offset]
        if {$corner eq "slow" && ($offset < [lindex $offset_window 0] || $offset > [lindex $offset_window 1])} {
            lappend outside [format "%s %.3f" $macro $offset]
        }
    }
    puts [format "%-46s %8s   %7s %7s %7s   %7s %7s %7s" {*}$row]
}

# MEAN REGISTER ARRIVAL
puts ""
puts "Mean register arrival (register clock pins only):"
dict for {corner mean} $register_means {
    set line [format "  %-4s %.3f ns" $corner $mean]
    if {$clock_revision eq "gwe_lp" && [llength $arrival_reference]} {
        set reference [dict get $arrival_reference $corner]
        append line [format ", %+.3f ns from the compact derivative's %.3f ns" [expr {$mean - $reference}] $reference]
        if {abs($mean - $reference) > $arrival_window} {
            lappend failures [format "%s: mean register arrival %.3f ns, more than %.2f ns from the compact derivative's %.3f ns" \
                $corner $mean $arrival_window $reference]
        }
    }
    puts $line
}

# CLOCK GATES
# Each gate's output: the clock pins that it drives directly, the registers behind it, and the
# largest slew at the slow corner at the gate's output and at the clock pins of its registers.
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gate_cells]} {
    set fanouts {}
    set gate_slew 0.0
    set leaf_slew 0.0
    set worst_gate ""
    foreach cell $gate_cells {
        set out [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
        set net [get_nets -of_objects $out]
        lappend fanouts [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set slew [get_property $out slew_max]
        if {$slew > $gate_slew} {
            set gate_slew $slew
            set worst_gate [get_full_name $cell]
        }
    }
    foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {$slew > $leaf_slew} {
            set leaf_slew $slew
        }
    }
    puts ""
    puts [format "Clock gates: %d; pins driven directly by a gate: %d to %d; largest slew at a gate output %.3f ns (%s), at a register clock pin %.3f ns (all corners)" \
        [llength $gate_cells] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] $gate_slew $worst_gate $leaf_slew]
}

puts ""
puts [format "Limits: insertion delay %.1f ns, skew %.1f ns at each corner; output registers aimed at %.1f ns" \
    $insertion_limit $skew_limit $output_aim]
if {$clock_revision eq "gwe_lp" && [llength $arrival_reference]} {
    puts [format "Limit of gwe_lp: mean register arrival within %.2f ns of %.3f ns at slow and %.3f ns at fast" \
        $arrival_window [dict get $arrival_reference slow] [dict get $arrival_reference fast]]
}
if {$clock_revision eq "gwe_130"} {
    puts [format "Limits of gwe_130: every SRAM clock pin %.1f to %.1f ns ahead of its capture registers at slow" {*}$offset_window]
    if {[llength $outside]} {
        lappend failures [format "SRAM clock offsets outside %.1f to %.1f ns at slow: %s" {*}$offset_window [join $outside {, }]]
    }
}
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "CLOCK REPORT FAIL"
    exit 1
}
puts "CLOCK REPORT PASS"
