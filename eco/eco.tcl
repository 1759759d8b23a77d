# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_START_DB)

# The ECO revision's constraints (GWE_REVISION=eco), read behind the frozen tree.
set ::clock_tree_built 1
read_sdc $::env(GWE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_START_SPEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set keepout 180.0
set fill_masters $::env(FILL_CELLS)

# START STATE
# Master, place and orientation of every cell but fill, to tell the cells of the ECO from the rest.
set start [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_masters} {
        dict set start [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
}

# FROZEN CLOCK TREE
# Every clock net and every cell that drives one (buffers and clock gates) is kept from the repairs.
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr clock_cells
        }
    }
}
utl::report "Clock tree held: $clock_cells cells."

# BASE TIMING
report_worst_slack -max
report_worst_slack -min

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# PINS
# Both background buses go to the east edge on Metal3, the layer of the west pins and at their
# pitch, south to north in dictionary order, so that they end 10 um below the keep-out.
set moved {}
foreach prefix {bgi_ bgo_} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match ${prefix}* [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lappend moved {*}[lsort -dictionary $names]
}
set pitch 3.78
set y [expr {$die_height - $keepout - 10.0 - ([llength $moved] - 1) * $pitch}]
foreach name $moved {
    place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# PORT BUFFERS
# A buffer goes on each moved port net at its new pin, so that the chip sees one cell at the pin and
# the wire back to the old port buffer is driven from inside.
set inset 6.0
set port_buffers {}
foreach name $moved {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set location [list [expr {[ord::dbu_to_microns [$core xMax]] - $inset}] $pin_y]
    set wire [[$bterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend port_buffers [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $name]] \
        -location $location -buffer_name eco_port_buffer -net_name eco_port_net]
}
utl::report "Port buffers added: [llength $port_buffers]."
global_route -end_incremental

# REPAIR SCOPE
# Only the port buffers of the moved pins, old and new, and the nets on them are open to the repairs.
# Everything else is held as the base has it, because the repairs would otherwise rework nets that
# signed off already.
set scope_cells [dict create]
foreach buffer $port_buffers {
    set buffer [sta::sta_to_db_inst $buffer]
    dict set scope_cells [$buffer getName] 1
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                dict set scope_cells [$inst getName] 1
            }
        }
    }
}
set scope_nets [dict create]
foreach name [dict keys $scope_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set scope_nets [$net getName] 1
        }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $scope_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $scope_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
utl::report "Open to repair: [dict size $scope_cells] cells, [dict size $scope_nets] nets."

# REPAIR
# Slew, load and timing at both corners under the ECO budgets, on wires estimated from the global
# route. The hold target is the specification's zero, since the ECO's nets meet hold by far.
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -skip_last_gasp -skip_gate_cloning -verbose
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# LEGALIZATION
global_route -start_incremental

# Cells of the base are locked, so that only the new and resized cells find places.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} {
        continue
    }
    if {[lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# The wires of every net on a moved pin or on a new, resized or moved cell are taken out, and the
# incremental global route gives them new guides.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} {
        continue
    }
    if {[dict exists $start $name] && [dict get $start $name] eq [list $master {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    lappend changed $inst
}
set nets [dict create]
foreach name $moved {
    dict set nets [[[$block findBTerm $name] getNet] getName] 1
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "Changed cells: [llength $changed], nets routed again: [dict size $nets]."

global_route -end_incremental

# FILL AND DETAILED ROUTE
filler_placement $fill_masters
global_connect
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# RESULT
# The layout is handed on as the fill stage of its own flow variant, which the flow's final report
# and GDS merge then take up.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# PIN ORDER
# One line a pin for the top: side, centre along the side in um (west and east south to north, north
# and south west to east), name.
set order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    if {$side in {west east}} {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend order [list $side [ord::dbu_to_microns $along] [$bterm getName]]
}
set file [open $::env(RESULTS_DIR)/pin_order.txt w]
foreach entry [lsort -index 0 [lsort -real -index 1 $order]] {
    puts $file [format "%-6s %9.3f  %s" {*}$entry]
}
close $file
