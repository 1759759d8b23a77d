# EARLY SRAM CLOCKS
# Sourced by post_cts.tcl for the speed grade, with the constraints read on the built tree. A 512x32
# read into its capture register is the grade's longest path, so each SRAM's clock pin is taken from
# earlier in the tree than its capture registers: the leaf buffer that drives the pin moves onto the
# tree net whose arrival, plus the leaf's own delay, puts the pin about 0.2 ns ahead of the mean
# arrival of the registers that capture its outputs, at the slow corner. The SRAM inputs have
# several ns to spare and absorb the offset. Each offset must end between 0.1 and 0.3 ns.
# Routing moves the offsets by -0.01 to +0.03 ns from their estimate here, so they are settled
# inside 0.12 to 0.27 ns.
set sram_aim 0.2
set sram_window {0.1 0.3}
set sram_settle {0.12 0.27}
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

proc offset_of {inst corner} {
    set sum 0.0
    set captures [capture_clock_pins $inst]
    foreach pin $captures {
        set sum [expr {$sum + [clock_pin_arrival [get_pins $pin] $corner]}]
    }
    set mean [expr {$sum / [llength $captures]}]
    set sram [clock_pin_arrival [get_pins "[$inst getName]/A_CLK"] $corner]
    return [list [expr {$mean - $sram}] $mean $sram]
}

# Buffers left with no load are taken out, up the tree.
proc drop_unloaded {net root} {
    while {$net ne $root && ![llength [loads_of $net]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            break
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Each SRAM's leaf is tried on the nearby tree nets in the order of their predicted fit, and stays on
# the first that puts the offset inside the window, measured after the wires are estimated again.
proc settle_sram_clock {block root inst corner aim reach window tries} {
    lassign $window low high
    lassign [offset_of $inst $corner] offset mean sram
    if {$offset >= $low && $offset <= $high} {
        return kept
    }
    set leaf [driver_of [[$inst findITerm A_CLK] getNet]]
    if {$leaf eq "NULL" || ![is_buffer $leaf]} {
        utl::warn FLW 921 "The clock pin of [$inst getName] is not driven by a buffer."
        return failed
    }
    set input [$leaf findITerm A]
    set home [$input getNet]
    set ::sram_tries {}
    set tried {}
    set early {}
    set own [expr {$sram - [clock_pin_arrival [get_pins "[$leaf getName]/A"] $corner]}]
    set wanted [expr {$mean - $aim - $own}]
    lassign [centre $leaf] x y
    set ranked {}
    foreach net [tree_nets $block $root] {
        if {$net eq $home || [below $net $leaf] || [llength [loads_of $net]] >= $::env(CTS_CLUSTER_SIZE)} {
            continue
        }
        lassign [centre [driver_of $net]] cx cy
        set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
        if {$distance > $reach} {
            continue
        }
        # A wire of 100 um adds about 0.02 ns at the slow corner.
        set arrival [clock_pin_arrival [get_pins "[[driver_of $net] getName]/X"] $corner]
        lappend ranked [list [expr {abs($arrival + 0.0002 * $distance - $wanted)}] $net]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
        set net [lindex $entry 1]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lassign [offset_of $inst $corner] offset
        lappend ::sram_tries [format "%s %.3f (predicted %.3f)" [$net getName] $offset [lindex $entry 0]]
        if {$offset >= $low && $offset <= $high} {
            drop_unloaded $home $root
            return moved
        }
        lappend tried [list [expr {abs($offset - $aim)}] $net]
        if {$offset > $high} {
            lappend early [list $offset $net]
        }
        $input disconnect
        $input connect $home
    }

    # The tree's levels can lie a little too far apart for the window: the leaf then takes the net
    # that came nearest, and its size sets the last part of the offset.
    if {[llength $tried]} {
        set net [lindex [lsort -real -index 0 $tried] 0 1]
        set master [$leaf getMaster]
        $input disconnect
        $input connect $net
        foreach size {1 2 4 8 16} {
            set other [[ord::get_db] findMaster sg13g2_buf_$size]
            if {$other eq "NULL" || $other eq $master} {
                continue
            }
            $leaf swapMaster $other
            estimate_parasitics -placement
            lassign [offset_of $inst $corner] offset
            lappend ::sram_tries [format "%s with %s %.3f" [$net getName] [$other getName] $offset]
            if {$offset >= $low && $offset <= $high} {
                drop_unloaded $home $root
                return moved
            }
        }
        $leaf swapMaster $master
        $input disconnect
        $input connect $home
    }

    # A net one level up can put the pin too early at every leaf size while the next level down
    # puts it almost level with the registers. A buffer in front of the pin then adds the rest.
    set pin [$inst findITerm A_CLK]
    foreach entry [lsort -real -index 0 $early] {
        set net [lindex $entry 1]
        $input disconnect
        $input connect $net
        foreach size {1 2 4} {
            insert_buffer -buffer_cell sg13g2_buf_$size -net [[$pin getNet] getName] \
                -buffer_name sram_clock_stage -net_name sram_clock_stage_net
            estimate_parasitics -placement
            lassign [offset_of $inst $corner] offset
            lappend ::sram_tries [format "%s with a sg13g2_buf_%d stage %.3f" [$net getName] $size $offset]
            if {$offset >= $low && $offset <= $high} {
                drop_unloaded $home $root
                return moved
            }
            set stage [driver_of [$pin getNet]]
            set staged [$pin getNet]
            set feed [[$stage findITerm A] getNet]
            $pin disconnect
            $pin connect $feed
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $staged
        }
        $input disconnect
        $input connect $home
    }
    estimate_parasitics -placement
    utl::report "SRAM clock of [$inst getName] not settled, own delay [format %.3f $own] ns, tried: [join $::sram_tries {, }]"
    return failed
}

estimate_parasitics -placement
set settled [dict create kept 0 moved 0 failed 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr settled [settle_sram_clock $block $clock_root $inst $sram_corner $sram_aim 300.0 $sram_settle 8]
    }
}
utl::report "SRAM clocks: [dict get $settled kept] kept, [dict get $settled moved] moved, [dict get $settled failed] not settled"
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
