# EARLY SRAM CLOCKS
# Sourced by post_cts.tcl for the speed grade, with the constraints read on the built tree. A 512x32
# read into its capture register is the grade's longest path, so each SRAM's clock pin is taken from
# earlier in the tree than its capture registers: the leaf buffer that drives the pin moves onto the
# tree net whose arrival, plus the leaf's own delay, puts the pin about 0.2 ns ahead of the mean
# arrival of the registers that capture its outputs, at the slow corner. The SRAM inputs have
# several ns to spare and absorb the offset. Each offset must end between 0.1 and 0.3 ns.
set sram_aim 0.2
set sram_window {0.1 0.3}
set sram_reach [ord::microns_to_dbu 400.0]
set sram_corner slow

# Mean of the early and late clock arrival at a pin, in ns, at one corner.
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        utl::error FLW 920 "No clock arrival at $pin."
    }
    return [expr {($early + $late) / 2}]
}

# The clock pins of the registers that take a macro's outputs, directly or through buffers.
proc capture_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    set other [$load getInst]
                    if {$other eq $inst || ![$load isInputSignal]} {
                        continue
                    }
                    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$other getMaster] getName]]} {
                        lappend pins "[$other getName]/CLK"
                    } elseif {[is_buffer $other]} {
                        set out [output_net $other]
                        if {$out ne "NULL"} {
                            lappend next $out
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $pins]
}

proc sram_offsets {block corner} {
    set offsets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set captures [capture_clock_pins $inst]
        set sum 0.0
        foreach pin $captures {
            set sum [expr {$sum + [clock_pin_arrival [get_pins $pin] $corner]}]
        }
        set mean [expr {$sum / [llength $captures]}]
        set sram [clock_pin_arrival [get_pins "[$inst getName]/A_CLK"] $corner]
        dict set offsets $inst [list [expr {$mean - $sram}] $mean $sram [llength $captures]]
    }
    return $offsets
}

# Tree nets that a leaf may hang on: driven by a buffer of the free-running clock, with room for one
# more load under the fanout limit.
proc tree_nets {block root} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[on_free_clock $net $root]} {
            lappend nets $net
        }
    }
    return $nets
}

proc below {net leaf} {
    # True when the net is the leaf's own output or lies under it.
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer $driver]} {
        if {$driver eq $leaf} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [driver_of $net]
    }
    return 0
}

proc move_sram_leaves {block root corner aim reach window} {
    set moved 0
    set offsets [sram_offsets $block $corner]
    set nets [tree_nets $block $root]
    set arrivals [dict create]
    foreach net $nets {
        set driver [driver_of $net]
        dict set arrivals $net [clock_pin_arrival [get_pins "[$driver getName]/X"] $corner]
    }
    dict for {inst entry} $offsets {
        lassign $entry offset mean sram
        lassign $window low high
        if {$offset >= $low && $offset <= $high} {
            continue
        }
        set clock_net [[$inst findITerm A_CLK] getNet]
        set leaf [driver_of $clock_net]
        if {$leaf eq "NULL" || ![is_buffer $leaf]} {
            utl::warn FLW 921 "The clock pin of [$inst getName] is not driven by a buffer."
            continue
        }
        # The leaf's own delay, from its input's arrival to the SRAM pin, stays about the same.
        set input [$leaf findITerm A]
        set own [expr {$sram - [clock_pin_arrival [get_pins "[$leaf getName]/A"] $corner]}]
        set wanted [expr {$mean - $aim - $own}]
        lassign [centre $leaf] x y
        set best NULL
        set best_cost 0
        foreach net $nets {
            if {$net eq [$input getNet] || [below $net $leaf]} {
                continue
            }
            if {[llength [loads_of $net]] >= $::env(CTS_CLUSTER_SIZE)} {
                continue
            }
            lassign [centre [driver_of $net]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance > $reach} {
                continue
            }
            # A wire of 100 um adds about 0.02 ns at the slow corner.
            set cost [expr {abs([dict get $arrivals $net] + 0.0002 * [ord::dbu_to_microns $distance] - $wanted)}]
            if {$best eq "NULL" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best eq "NULL"} {
            utl::warn FLW 922 "No tree net within reach for the clock of [$inst getName]."
            continue
        }
        set old [$input getNet]
        $input disconnect
        $input connect $best
        incr moved
        while {$old ne $root && ![llength [loads_of $old]]} {
            set driver [driver_of $old]
            if {$driver eq "NULL" || ![is_buffer $driver]} {
                break
            }
            set above [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            set old $above
        }
        # The net list changed; start again from a fresh list for the next macro.
        set nets [tree_nets $block $root]
        foreach net $nets {
            if {![dict exists $arrivals $net]} {
                set driver [driver_of $net]
                dict set arrivals $net [clock_pin_arrival [get_pins "[$driver getName]/X"] $corner]
            }
        }
    }
    return $moved
}

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set moved [move_sram_leaves $block $clock_root $sram_corner $sram_aim $sram_reach $sram_window]
    utl::report "SRAM clock round $round: moved $moved leaves"
    if {!$moved} {
        break
    }
}
estimate_parasitics -placement
set outside 0
dict for {inst entry} [sram_offsets $block $sram_corner] {
    lassign $entry offset mean sram count
    utl::report [format "SRAM clock %s: %.3f ns ahead of %d capture registers (mean %.3f ns, pin %.3f ns) at %s" \
        [$inst getName] $offset $count $mean $sram $sram_corner]
    if {$offset < [lindex $sram_window 0] || $offset > [lindex $sram_window 1]} {
        incr outside
    }
}
if {$outside} {
    utl::warn FLW 923 "$outside SRAM clock offsets lie outside $sram_window ns."
}
