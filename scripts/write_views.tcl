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

    # The abstract writer counts the keep-out's own obstructions as occupied, so it closes every
    # layer over the whole die. The layers are closed again around the keep-out, and the outline
    # (OVERLAP) leaves it out, so that the chip can place its monitor there.
    set die [$block getDieArea]
    set x1 [$die xMin]
    set y1 [$die yMin]
    set x2 [$die xMax]
    set y2 [$die yMax]
    set keepout [lindex [$block getObstructions] 0]
    if {$keepout eq ""} {
        set pieces [list [list $x1 $y1 $x2 $y2]]
    } else {
        set box [$keepout getBBox]
        set kx1 [$box xMin]
        set ky1 [$box yMin]
        set kx2 [$box xMax]
        set ky2 [$box yMax]
        set pieces {}
        foreach piece [list [list $x1 $y1 $x2 $ky1] [list $x1 $ky2 $x2 $y2] [list $x1 $ky1 $kx1 $ky2] [list $kx2 $ky1 $x2 $ky2]] {
            lassign $piece a b c d
            if {$c > $a && $d > $b} {
                lappend pieces $piece
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] != $kx1 || [$box yMin] != $ky1 || [$box xMax] != $kx2 || [$box yMax] != $ky2} {
            utl::error FLW 921 "An obstruction other than the keep-out lies on [[$box getTechLayer] getName]."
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
        append obstructions "    LAYER $layer ;\n"
        foreach piece $pieces {
            append obstructions "     RECT  [join [lmap value $piece {ord::dbu_to_microns $value}]] ;\n"
        }
    }
    append obstructions "  END\n"
    set file [open $views/$design.lef w]
    puts -nonewline $file [string map [list $section $obstructions] $text]
    close $file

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
