set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite CoreSite]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# AREA OF THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outline was fixed at RTL freeze from the synthesized area (see the plan), so the script only
# reports the utilization that the netlist gives inside it.
set keepout 180.0
set die_area $::env(DIE_AREA)
set core_area $::env(CORE_AREA)
lassign $die_area die_x1 die_y1 die_width die_height
lassign $core_area core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set keepout_in_core [expr {($keepout - ($die_width - $core_x2)) * ($keepout - ($die_height - $core_y2))}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]

utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $core_utilization}]]

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# place_macro needs the tracks; the flow makes them again after its own initialization.
source $::env(MAKE_TRACKS)

# KEEP-OUT
# The north-east corner belongs to the chip's process monitor and thermal sensor, so it is blocked
# for placement and on every layer, the grid's included.
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
lassign [lmap value $keepout_box {ord::microns_to_dbu $value}] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $kx1 $ky1 $kx2 $ky2
    }
}

# MACROS BY ROLE
set line_stores {}
set half_stores {}
set align_stores {}
set suppress_stores {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        if {[string match *u_suppress_line* $name]} {
            lappend suppress_stores $name
        } elseif {[string match *u_line* $name]} {
            lappend line_stores $name
        } elseif {[string match *u_half* $name]} {
            lappend half_stores $name
        } elseif {[string match *u_align* $name]} {
            lappend align_stores $name
        } else {
            utl::error FLW 901 "Macro $name has no place in the floorplan."
        }
    } elseif {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [string match *u_bank* $name]} {
        lappend banks $name
    } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        utl::error FLW 902 "Macro $name has no place in the floorplan."
    }
}
foreach {group count} {line_stores 6 half_stores 2 align_stores 1 suppress_stores 2 banks 2} {
    set $group [lsort -dictionary [set $group]]
    if {[llength [set $group]] != $count} {
        utl::error FLW 903 "Expected $count macros in $group, found [llength [set $group]]."
    }
}

# MACRO ROWS
# Four slots across; the channel between the third and fourth slots carries the wires and the
# clock trunk between the two logic bands. Rows 1 and 3 face their pins south (R0), rows 2 and 4
# north (MX), so the Metal4 supply pins stay upright and every pin edge faces a logic band.
set store_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

set side_gap 9.6          ;# between macros of a row
set channel 60.0          ;# between the third and fourth slots
set back_gap 7.56         ;# between rows 2 and 3, which turn their backs to each other
set pin_channel 40.0      ;# in front of every pin edge
set halo 4.8              ;# on the other edges
set band_a_share 0.55     ;# of the height that the macros leave
# The speed grade holds the SRAMs' capture registers in a strip of four rows just outside the halo
# of each pin edge (grade_regions.tcl), so its soft channel starts behind that strip.
set revision [expr {[info exists ::env(GWE_REVISION)] ? $::env(GWE_REVISION) : "base"}]
set capture_reach [expr {$revision eq "gwe_130" ? $halo + 15.12 : 0.0}]
# The compact derivative sizes its pin channels from the pins and its bands from the placed area of
# the units that each holds (see the plan's section on the derivative).
if {$revision in {gwe_compact gwe_lp}} {
    set pin_channel $::env(GWE_PIN_CHANNEL)
    set band_a_share $::env(GWE_BAND_A_SHARE)
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

lassign $core_area core_x1 core_y1 core_x2 core_y2
set slot_x [list $core_x1 \
    [expr {$core_x1 + $store_width + $side_gap}] \
    [expr {$core_x1 + 2 * ($store_width + $side_gap)}] \
    [snap [expr {$core_x1 + 3 * $store_width + 2 * $side_gap + $channel}] $site_width]]
set channel_x1 [expr {[lindex $slot_x 2] + $store_width}]
set channel_x2 [lindex $slot_x 3]

# Band A (window columns, filters, steering) gets 55% of the height that the macros leave in the
# base.
set free_height [expr {$core_height - 3 * $store_height - $bank_height - $back_gap}]
set band_a [snap [expr {$band_a_share * $free_height}] $row_height]
set row4_y $core_y1
set row1_y [expr {$core_y2 - $store_height}]
set row2_y [expr {$row1_y - $band_a - $store_height}]
set row3_y [expr {$row2_y - $back_gap - $store_height}]

set placements [list \
    [lindex $line_stores 0]     0 $row1_y R0 \
    [lindex $line_stores 1]     1 $row1_y R0 \
    [lindex $line_stores 2]     2 $row1_y R0 \
    [lindex $half_stores 0]     3 $row1_y R0 \
    [lindex $line_stores 5]     0 $row2_y MX \
    [lindex $line_stores 4]     1 $row2_y MX \
    [lindex $line_stores 3]     2 $row2_y MX \
    [lindex $half_stores 1]     3 $row2_y MX \
    [lindex $suppress_stores 0] 0 $row3_y R0 \
    [lindex $suppress_stores 1] 1 $row3_y R0 \
    [lindex $align_stores 0]    3 $row3_y R0]
foreach {name slot y orientation} $placements {
    place_macro -macro_name $name -location [list [lindex $slot_x $slot] $y] -orientation $orientation
}
place_macro -macro_name [lindex $banks 0] -location [list $core_x1 $row4_y] -orientation MX
place_macro -macro_name [lindex $banks 1] -location [list [expr {$core_x1 + $bank_width + $side_gap}] $row4_y] -orientation MX

# HALOS AND PIN CHANNELS
# The three closed edges get a hard halo. The pin edge gets a soft channel, so that the placer
# keeps logic back from the pins while repair can still put buffers there.
proc block_area {block x1 y1 x2 y2 soft} {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    if {$soft} {
        $blockage setSoft
    }
}
foreach name [concat $line_stores $half_stores $align_stores $suppress_stores $banks] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    block_area $block [expr {max($core_x1, $x1 - $halo)}] [expr {max($core_y1, $y1 - $halo)}] \
        [expr {min($core_x2, $x2 + $halo)}] [expr {min($core_y2, $y2 + $halo)}] 0
    if {[$inst getOrient] eq "R0"} {
        block_area $block $x1 [expr {$y1 - $pin_channel}] $x2 [expr {$y1 - $capture_reach}] 1
    } else {
        block_area $block $x1 [expr {$y2 + $capture_reach}] $x2 [expr {$y2 + $pin_channel}] 1
    }
}

# Rows 2 and 3 stand back to back; nothing is placed between them.
block_area $block $core_x1 [expr {$row3_y + $store_height}] [expr {$channel_x1 + $halo}] $row2_y 0
block_area $block [expr {$channel_x2 - $halo}] [expr {$row3_y + $store_height}] \
    [expr {$channel_x2 + $store_width + $halo}] $row2_y 0

# The vertical channel through rows 2 and 3 is kept for wires and the clock trunk.
block_area $block $channel_x1 $row3_y $channel_x2 [expr {$row2_y + $store_height}] 1

utl::report [format "Channel between the macro slots: x %.2f to %.2f um; band A %.2f um of %.2f um; pin channels %.1f um" \
    $channel_x1 $channel_x2 $band_a $free_height $pin_channel]
