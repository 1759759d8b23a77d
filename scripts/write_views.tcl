# LIBRARIES OF ONE CORNER
# Each corner's timing model is written in a session of its own. With several corners loaded, the
# fast model takes the slow corner's clock-to-output and would hide hold misses at the top.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}

# ROUTED DESIGN
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The input carries no set_driving_cell, because the model writer would count the clock port's
# driver into every arc. Port delays are read behind the tree, against this corner's mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# The abstract, netlist and constraints do not depend on the corner and are written once.
if {$::env(VIEWS_ABSTRACT)} {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The abstract writer closes every layer in use over the whole die, the keep-out included,
    # because it counts the keep-out's own obstructions as occupied. Each layer is closed again
    # around the keep-out, and the outline (OVERLAP) leaves it out, so that the chip can place its
    # monitor there. The grid layers are closed only over the grid, which ends 10 um inside the
    # die, so that the chip's supply can reach the ends of the TopMetal2 straps.
    set grid_layers {TopMetal1 TopMetal2}
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$keepout ne "" && $corners ne $keepout} {
            utl::error FLW 921 "An obstruction other than the keep-out lies on [[$box getTechLayer] getName]."
        }
        set keepout $corners
    }

    proc around_keepout {area keepout} {
        if {$keepout eq ""} {
            return [list $area]
        }
        lassign $area x1 y1 x2 y2
        lassign $keepout kx1 ky1 kx2 ky2
        set kx1 [expr {max($kx1, $x1)}]
        set ky1 [expr {max($ky1, $y1)}]
        set kx2 [expr {min($kx2, $x2)}]
        set ky2 [expr {min($ky2, $y2)}]
        if {$kx1 >= $kx2 || $ky1 >= $ky2} {
            return [list $area]
        }
        set pieces {}
        foreach piece [list [list $x1 $y1 $x2 $ky1] [list $x1 $ky2 $x2 $y2] \
                [list $x1 $ky1 $kx1 $ky2] [list $kx2 $ky1 $x2 $ky2]] {
            lassign $piece a b c d
            if {$c > $a && $d > $b} {
                lappend pieces $piece
            }
        }
        return $pieces
    }

    set die [$block getDieArea]
    set extent [dict create OVERLAP [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$layer ni $grid_layers} {
                    continue
                }
                if {[dict exists $extent $layer]} {
                    lassign [dict get $extent $layer] x1 y1 x2 y2
                    set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
                }
                dict set extent $layer $corners
            }
        }
    }

    set file [open $views/$design.lef]
    set text [read $file]
    close $file
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text section body]} {
        utl::error FLW 920 "The abstract of $design has no obstruction section."
    }
    set obstructions "\n  OBS\n"
    foreach layer [concat OVERLAP [lsort -unique [regexp -all -inline -- {(?:Metal|TopMetal)\d} $body]]] {
        set area [dict get $extent OVERLAP]
        if {[dict exists $extent $layer]} {
            set area [dict get $extent $layer]
        }
        append obstructions "    LAYER $layer ;\n"
        foreach piece [around_keepout $area $keepout] {
            append obstructions "     RECT  [join [lmap value $piece {ord::dbu_to_microns $value}]] ;\n"
        }
    }
    append obstructions "  END\n"
    set text [string map [list $section $obstructions] $text]

    # ANTENNA FIGURES
    # A pin carries the gate area of every cell input on its net and the diffusion area of every
    # cell output and diode on it, from the cell library's LEF, so that the chip's router and
    # antenna check see what lies behind it. The writer's own figures name the highest layer of the
    # net inside the block, and are replaced by figures on the pin's layer.
    set antenna {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set gate 0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm hasDefaultAntennaModel]} {
                foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                    set gate [expr {$gate + [lindex $entry 0]}]
                }
            }
            foreach entry [$mterm getDiffArea] {
                set diffusion [expr {$diffusion + [lindex $entry 0]}]
            }
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        dict set antenna [$bterm getName] [list $gate $diffusion [[$box getTechLayer] getName]]
    }

    proc diffusion_lines {figures} {
        lassign $figures gate diffusion layer
        if {$diffusion <= 0} {
            return {}
        }
        return [list [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]]
    }

    proc gate_lines {figures} {
        lassign $figures gate diffusion layer
        if {$gate <= 0} {
            return {}
        }
        return [list [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]]
    }

    # LEF 5.8 order within a pin: diffusion area, then the oxide model and its gate area.
    set lines {}
    set figures {}
    foreach line [split $text "\n"] {
        if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $antenna $pin]} {
            set figures [dict get $antenna $pin]
            set diffusion_done 0
            set gate_done 0
        } elseif {$figures ne ""} {
            if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA } $line]} {
                continue
            }
            if {[regexp {^\s+ANTENNAMODEL } $line]} {
                if {!$diffusion_done} {
                    lappend lines {*}[diffusion_lines $figures]
                    set diffusion_done 1
                }
                lappend lines $line {*}[gate_lines $figures]
                set gate_done 1
                continue
            }
            if {$line eq "    PORT"} {
                if {!$diffusion_done} {
                    lappend lines {*}[diffusion_lines $figures]
                }
                if {!$gate_done && [gate_lines $figures] ne ""} {
                    lappend lines "    ANTENNAMODEL OXIDE1 ;" {*}[gate_lines $figures]
                }
                set figures {}
            }
        }
        lappend lines $line
    }
    set file [open $views/$design.lef w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    set figured 0
    dict for {pin figures} $antenna {
        lassign $figures gate diffusion
        if {$gate > 0 || $diffusion > 0} {
            incr figured
        }
    }
    puts "antenna: figures on $figured pins"

    # NETLIST AND CONSTRAINTS
    # Fill cells have no signal pins and are left out of the netlist.
    set physical_only {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        set signals 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical_only $master
        }
    }
    write_verilog -remove_cells $physical_only $views/$design.v
    write_sdc -no_timestamp $views/$design.sdc
    file copy -force $::env(VIEWS_SPEF) $views/$design.spef
    file mtime $views/$design.spef [clock seconds]
}
