# SRAMS ON THE REGISTER TREE
# The tree builder hangs the SRAM clock pins four levels up, about 0.4 ns ahead of the registers,
# which alone spends most of the 0.6 ns skew budget. Each leaf buffer that drives only SRAMs is
# moved onto the net that feeds the nearest register leaf of the free-running clock, so that the
# SRAMs are clocked with the registers around them.
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A net hangs on the free-running clock when only buffers lie between it and the clock port.
proc on_free_clock {net root} {
    while {$net ne $root} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set register_leaves {}
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
        continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [loads_of $net]
    set macros 0
    set registers 0
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macros
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$macros && $macros == [llength $loads]} {
        lappend sram_leaves $inst
    } elseif {$registers && [on_free_clock [[$inst findITerm A] getNet] $clock_root]} {
        lappend register_leaves $inst
    }
}

set moved 0
foreach leaf $sram_leaves {
    lassign [centre $leaf] x y
    set best NULL
    set best_distance 0
    foreach candidate $register_leaves {
        set parent [[$candidate findITerm A] getNet]
        if {[llength [loads_of $parent]] >= $::env(CTS_CLUSTER_SIZE)} {
            continue
        }
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::warn FLW 910 "No register leaf with room was found for [$leaf getName]."
        continue
    }

    set input [$leaf findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $best
    incr moved

    # Buffers left with no load are taken out, up the tree.
    while {$old ne $clock_root && ![llength [loads_of $old]]} {
        set driver [driver_of $old]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            break
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $above
    }
}
utl::report "Moved $moved SRAM clock leaves onto the register tree."

# GATED CLOCKS
# The tree builder may leave a clock of ten registers or fewer with no tree. A clock gate drives its
# registers through at least one buffer, so that it drives no more clock pins than the fanout limit
# allows and the slew limit holds behind it; a buffer is put in where the tree left none.
set gated_added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set buffered 0
    foreach iterm [loads_of $net] {
        if {[is_buffer [$iterm getInst]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
            -buffer_name gated_clock_buffer -net_name gated_clock_net
        incr gated_added
    }
}
utl::report "Gated clocks: $gated_added buffers put behind clock gates that the tree left without one."

# CLOCK ROOT DELAY
# The chip clocks the registers that talk to the low-power revision at the compact derivative's mean
# register arrival. Where a revision's tree reaches the registers earlier on average, buffers at the
# root delay every arrival alike (GWE_CLOCK_ROOT_BUFFERS, from the port inwards). No configuration
# sets them now.
if {[info exists ::env(GWE_CLOCK_ROOT_BUFFERS)]} {
    foreach cell [lreverse $::env(GWE_CLOCK_ROOT_BUFFERS)] {
        insert_buffer -buffer_cell $cell -net [$clock_root getName] \
            -buffer_name clock_root_buffer -net_name clock_root_net
    }
    utl::report "Clock root: [llength $::env(GWE_CLOCK_ROOT_BUFFERS)] buffers ($::env(GWE_CLOCK_ROOT_BUFFERS)) put between clk and the tree."
}

# CONSTRAINTS ON THE TREE
# The port delays now refer to a register at the tree's mean arrival, at every corner.
set ::clock_tree_built 1
source $::env(GWE_SDC_FILE)

# Extraction took up to 0.06 ns of hold slack off the SRAM inputs at the fast corner, against the
# estimates that the repairs see. Their clock pins get 0.1 ns more hold uncertainty for the repairs
# here and after global routing; a margin of 0.2 ns on every end instead padded 6,400 scan inputs.
set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]

# The speed grade clocks each SRAM ahead of its capture registers.
if {[info exists ::env(GWE_REVISION)] && $::env(GWE_REVISION) eq "gwe_130"} {
    source $::env(GWE_FLOW)/sram_clock.tcl
}
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
# The speed grade, the compact derivative and the low-power revision pad the scan and port paths
# that need it.
if {[info exists ::env(GWE_REVISION)] && $::env(GWE_REVISION) in {gwe_130 gwe_compact gwe_lp}} {
    source $::env(GWE_FLOW)/hold_pads.tcl
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
