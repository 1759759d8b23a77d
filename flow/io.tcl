set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set keepout 180.0

# MACRO EDGES
# Band A lies between the two upper macro rows, and the vertical channel between the line stores
# and the half-resolution stores.
set band_a_low 0.0
set band_a_high $die_height
set channel_low 0.0
set channel_high $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *u_line* $name] && ![string match *u_suppress_line* $name]} {
        if {[$inst getOrient] eq "MX"} {
            set band_a_low [expr {max($band_a_low, [ord::dbu_to_microns [$box yMax]])}]
        } else {
            set band_a_high [expr {min($band_a_high, [ord::dbu_to_microns [$box yMin]])}]
        }
        set channel_low [expr {max($channel_low, [ord::dbu_to_microns [$box xMax]])}]
    } elseif {[string match *u_half* $name]} {
        set channel_high [expr {min($channel_high, [ord::dbu_to_microns [$box xMin]])}]
    }
}

proc ports {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Ports go along an edge from a start point, each group in dictionary order, so buses run from bit 0.
proc place_row {names layer edge start step die_width die_height} {
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position]; set size {1.0 0.2} }
            east  { set location [list $die_width $position]; set size {1.0 0.2} }
            south { set location [list $position 0]; set size {0.2 1.0} }
            north { set location [list $position $die_height]; set size {0.2 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

set revision [expr {[info exists ::env(GWE_REVISION)] ? $::env(GWE_REVISION) : "base"}]

# The speed grade takes every pin from the I/O ECO revision's pin order (name, direction, edge,
# centre x and y in um, layer, group), so its background buses stand on the east edge below the
# keep-out, in the ECO's order.
proc place_from_file {block path} {
    set file [open $path]
    set placed {}
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
            continue
        }
        lassign [split $line ,] name direction edge x y layer
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 911 "Pin $name of $path is not a port of the block."
        }
        set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        dict lappend placed $edge $name
    }
    close $file
    return $placed
}
set from_file [expr {$revision eq "gwe_130"}]
set compact [expr {$revision in {gwe_compact gwe_lp}}]

# WEST
# Pixel inputs at the middle of band A, south to north.
set west [ports $block {pix_valid pix_frame_start pix_line_end pix_data*}]
set pitch 3.78
set start [expr {($band_a_low + $band_a_high - ([llength $west] - 1) * $pitch) / 2}]
if {!$from_file} {
    place_row $west Metal3 west $start $pitch $die_width $die_height
}

# NORTH
# Background streams west to east, ending just west of the keep-out.
set north [concat \
    [ports $block {bgi_valid bgi_ready bgi_frame_start bgi_frame_tag* bgi_data*}] \
    [ports $block {bgo_valid bgo_ready bgo_frame_start bgo_frame_tag* bgo_data*}]]
set pitch 3.84
set start [expr {$die_width - $keepout - 10.0 - ([llength $north] - 1) * $pitch}]
if {!$from_file && !$compact} {
    place_row $north Metal2 north $start $pitch $die_width $die_height
}

# EAST
# The compact derivative keeps the I/O ECO's sides and order: both background buses on the east
# edge in dictionary order, south to north, on Metal3 at the west pins' pitch, the last pin 9.84 um
# below the keep-out as in the I/O ECO.
set east {}
if {$compact} {
    set east [lsort -dictionary $north]
    set north {}
    set pitch 3.78
    set start [expr {$die_height - $keepout - 9.84 - ([llength $east] - 1) * $pitch}]
    place_row $east Metal3 east $start $pitch $die_width $die_height
}

# SOUTH
# The clock enters below the vertical channel. Control, scan, AXI4-Lite, tip result and display
# follow west to east, so the display pins end at the south-east corner.
set channel_middle [expr {($channel_low + $channel_high) / 2}]
if {!$from_file} {
    place_row clk Metal2 south $channel_middle 0 $die_width $die_height
}
set south [concat \
    [ports $block {rst_n s_axi_aresetn axi_phase scan_en}] \
    [ports $block {scan_in*}] \
    [ports $block {scan_out*}] \
    [ports $block {s_axi_aw*}] \
    [ports $block {s_axi_w*}] \
    [ports $block {s_axi_b*}] \
    [ports $block {s_axi_arvalid s_axi_arready s_axi_araddr*}] \
    [ports $block {s_axi_r*}] \
    [ports $block {tip_valid tip_x* tip_y* tip_frame* tip_irq}] \
    [ports $block {dsp_valid dsp_frame_start dsp_line_end dsp_data*}]]
set start [expr {$channel_high + 10.0}]
set end [expr {$die_width - 20.0}]
set pitch [expr {min(3.84, floor(($end - $start) / ([llength $south] - 1) / 0.48) * 0.48)}]
if {!$from_file} {
    place_row $south Metal2 south $start $pitch $die_width $die_height
}

if {$from_file} {
    set from_csv [place_from_file $block $::env(GWE_PIN_FILE)]
    set east [lsort -dictionary [dict get $from_csv east]]
    set north {}
    foreach {side names} [list west $west south [concat clk $south] east [lsort -dictionary [concat \
            [ports $block {bgi_valid bgi_ready bgi_frame_start bgi_frame_tag* bgi_data*}] \
            [ports $block {bgo_valid bgo_ready bgo_frame_start bgo_frame_tag* bgo_data*}]]]] {
        if {[lsort -dictionary [expr {[dict exists $from_csv $side] ? [dict get $from_csv $side] : {}}]] ne [lsort -dictionary $names]} {
            utl::error FLW 912 "The pins on the $side edge of $::env(GWE_PIN_FILE) are not the $side group of the grade."
        }
    }
}

# PORT REGISTERS
# The register behind each port is held in a strip 40 um deep along the pins of its side, so that
# port timing does not depend on where its logic pulls it. Other cells may share the strip.
# The register behind an input may sit after its enable's multiplexer, which synthesis often
# builds as an and-or-invert gate and an inverter, so the search looks through two gates.
proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}
proc registers_behind {net depth} {
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend registers $inst
            }
        } elseif {$depth > 0 && [$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend registers {*}[registers_behind [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $registers
}
proc port_registers {block names} {
    set registers {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend registers {*}[registers_behind $net 2]
            continue
        }
        foreach iterm [$net getITerms] {
            if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] in {Q Q_N}} {
                lappend registers [$iterm getInst]
            }
        }
    }
    return [lsort -unique $registers]
}

proc pin_strip {block side names depth east_limit {north_limit 0}} {
    set core [$block getCoreArea]
    set low {}
    set high {}
    foreach name $names {
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
        lappend low $along
        lappend high $along
    }
    set margin [ord::microns_to_dbu 20.0]
    set from [expr {[tcl::mathfunc::min {*}$low] - $margin}]
    set to [expr {[tcl::mathfunc::max {*}$high] + $margin}]
    set depth [ord::microns_to_dbu $depth]
    switch $side {
        west  { return [list [$core xMin] $from [expr {[$core xMin] + $depth}] $to] }
        north {
            set to [expr {min($to, [ord::microns_to_dbu $east_limit])}]
            return [list $from [expr {[$core yMax] - $depth}] $to [$core yMax]]
        }
        south { return [list $from [$core yMin] $to [expr {[$core yMin] + $depth}]] }
        east {
            set to [expr {min($to, [ord::microns_to_dbu $north_limit])}]
            return [list [expr {[$core xMax] - $depth}] $from [$core xMax] $to]
        }
    }
}

foreach {side names} [list west $west north $north south $south east $east] {
    if {![llength $names]} {
        continue
    }
    set registers [port_registers $block $names]
    set region [odb::dbRegion_create $block "port_registers_$side"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[pin_strip $block $side $names 40.0 [expr {$die_width - $keepout}] \
        [expr {$die_height - $keepout}]]
    set group [odb::dbGroup_create $region "port_registers_$side"]
    foreach register $registers {
        if {[$register getGroup] ne "NULL"} {
            [$register getGroup] removeInst $register
        }
        $group addInst $register
    }
    utl::report "Port registers on the $side side: [llength $registers]"
}

# CHECK
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set placed [expr {[llength $west] + [llength $north] + [llength $east] + 1 + [llength $south]}]
if {$placed != $signals} {
    utl::error FLW 910 "Placed $placed of $signals ports; the rest have no side."
}
# PIN ORDER
# One line a pin for the top: side, centre along the side in um (west and east south to north, north
# and south west to east), name.
set order {}
foreach {side names} [list west $west north $north south [concat clk $south] east $east] {
    foreach name $names {
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        if {$side in {west east}} {
            set along [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set along [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        lappend order [list $side [ord::dbu_to_microns $along] $name]
    }
}
set file [open $::env(RESULTS_DIR)/pin_order.txt w]
foreach entry [lsort -index 0 [lsort -real -index 1 $order]] {
    puts $file [format "%-6s %9.3f  %s" {*}$entry]
}
close $file

utl::report [format "Pins: %d west, %d north, %d east, %d south (pitch %.2f um, clk at x %.2f um)" \
    [llength $west] [llength $north] [llength $east] [expr {[llength $south] + 1}] $pitch $channel_middle]

# SPEED GRADE
# Capture registers at the SRAM outputs and the background output skid buffer at its pins.
if {$revision eq "gwe_130"} {
    source $::env(GWE_FLOW)/grade_regions.tcl
}
