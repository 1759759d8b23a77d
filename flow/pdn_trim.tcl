# GRID AT THE KEEP-OUT
# The TopMetal1 straps east of the keep-out's west edge end in a via stack on the last rail below
# it, 0.81 um from the keep-out's obstruction, where the layer needs 1.64 um. Those stacks are
# removed, since the rail is fed by the straps further west, and the straps are cut back to the
# spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout [ord::microns_to_dbu 180.0]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMax] - $keepout}]

proc near_keepout {box spacing corner} {
    lassign $corner x y
    expr {[$box xMax] > $x - $spacing && [$box yMax] > $y - $spacing}
}

set stacks 0
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        set centres {}
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set top [$via getTopLayer]
            if {[$top getName] in {TopMetal1 TopMetal2} && [near_keepout $box [$top getSpacing] [list $keepout_x $keepout_y]]} {
                lappend centres [$box getViaXY]
            }
        }
        foreach box [$swire getWires] {
            set centre [list [$box xCenter] [$box yCenter]]
            if {[$box isVia]} {
                set centre [$box getViaXY]
            }
            if {$centre in $centres && ([$box isVia] || [[$box getTechLayer] getName] ne "Metal1")} {
                odb::dbSBox_destroy $box
                incr stacks
                continue
            }
            if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            if {![near_keepout $box $spacing [list $keepout_x $keepout_y]]} {
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$y1 < $keepout_y} {
                set y2 [expr {min($y2, $keepout_y - $spacing)}]
            } else {
                set x2 [expr {min($x2, $keepout_x - $spacing)}]
            }
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr straps
        }
    }
}
utl::report "Removed $stacks shapes of via stacks and cut back $straps straps at the keep-out."
