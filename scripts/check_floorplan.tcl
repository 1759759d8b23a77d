set root [file dirname [file dirname [file normalize [info script]]]]
set def_file $::env(CHECK_DEF)
# The function-mode constraints, read further down, set a variable named revision of their own.
set check_revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$check_revision ni {base eco gwe_130 gwe_compact gwe_lp}} {
    puts "FAIL: CHECK_REVISION is $check_revision, not base, eco, gwe_130, gwe_compact or gwe_lp"
    puts "FLOORPLAN CHECK FAIL (1)"
    exit 1
}
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/config.mk"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} {
    puts "ok: $message"
}

# FLOW SETTINGS
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name] || [dict get $settings $name] ni $signal_layers} {
        fail "$name must name one of $signal_layers"
    } else {
        pass "$name is [dict get $settings $name]"
    }
}
# The outline of the base, which its I/O ECO and the speed grade share, and the compact derivative's,
# which the low-power revision shares.
set outline [expr {$check_revision in {gwe_compact gwe_lp} ? "COMPACT" : "BASE"}]
foreach name {FLOORPLAN_UTILIZATION DIE_AREA CORE_AREA} {
    if {![dict exists $settings ${outline}_$name]} {
        fail "${outline}_$name is not set in [file tail $config_file]"
        dict set settings ${outline}_$name {}
    }
}
set utilization_target [dict get $settings ${outline}_FLOORPLAN_UTILIZATION]

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $srams {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# KEEP-OUT
set keepout 180.0
set keepout_x [expr {[$die xMax] - round($keepout * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout * $dbu)}]
proc in_keepout {box} {
    return [expr {[$box xMax] > $::keepout_x && [$box yMax] > $::keepout_y}]
}

# Segments of a routed net, each as its layer and box; a via is given with no layer.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    $::wire_paths begin $wire
    while {[$::wire_paths getNextPath $::wire_path]} {
        while {[$::wire_paths getNextShape $::wire_piece]} {
            set shape [$::wire_piece cget -shape]
            set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set intruders {}
foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[in_keepout $box]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_keepout $box]} {
                lappend intruders "grid shape of [$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
    foreach shape [wire_shapes $net] {
        lassign $shape layer x1 y1 x2 y2
        if {$x2 > $keepout_x && $y2 > $keepout_y} {
            lappend intruders "wire of [$net getName]"
            break
        }
    }
}
if {[llength $intruders]} {
    fail "[llength $intruders] objects in the north-east keep-out, such as [lrange $intruders 0 4]"
} else {
    pass "keep-out of $keepout um at the north-east corner is empty"
}
# The compact derivative's keep-out is given by its corners.
if {$check_revision in {gwe_compact gwe_lp}} {
    set corners [format "x %.2f to %.2f um, y %.2f to %.2f um" [um $keepout_x] $die_width [um $keepout_y] $die_height]
    if {$corners ne "x 1904.16 to 2084.16 um, y 1218.60 to 1398.60 um"} {
        fail "keep-out at $corners, not x 1904.16 to 2084.16 um, y 1218.60 to 1398.60 um"
    } else {
        pass "keep-out at $corners"
    }
}

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
# Fill cells of a routed layout are left out of the cell area.
set fill_masters [expr {[dict exists $settings FILL_CELLS] ? [dict get $settings FILL_CELLS] : {}}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set keepout_in_core [expr {[um [expr {[$core xMax] - $keepout_x}]] * [um [expr {[$core yMax] - $keepout_y}]]}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
# Scan flops, the scan enable tree and port buffers come on top of the synthesized area that sized
# the core, so the placed design may lie up to ten points above the target.
if {$utilization < $utilization_target - 0.005 || $utilization > $utilization_target + 0.10} {
    fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
        [expr {100 * $utilization_target}] [expr {100 * $utilization_target + 10}]]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um less the keep-out)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
}
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [um $value]}]
    set frozen [lmap value [dict get $settings ${outline}_$name] {format %.2f $value}]
    if {$placed ne $frozen} {
        fail "[string tolower [string map {_AREA ""} $name]] is $placed, not the frozen $frozen"
    } else {
        pass "[string tolower [string map {_AREA ""} $name]] is the frozen $frozen"
    }
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.5) > 0.01} {
    fail [format "core aspect %.3f is not 3:2" $aspect]
} else {
    pass [format "core aspect %.3f, long side east-west" $aspect]
}

# MACROS
# Only R0 and MX keep the Metal4 supply pins upright; every macro must be fixed, on the
# manufacturing grid, inside the core and clear of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad "$name is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 13} {
    lappend bad "[llength $macros] macros, not 13"
}
# Rows 1 and 3 face their pins south, rows 2 and 4 north.
set orientations {
    *u_line_store.u_line?0?* R0 *u_line_store.u_line?1?* R0 *u_line_store.u_line?2?* R0
    *u_line_store.u_line?3?* MX *u_line_store.u_line?4?* MX *u_line_store.u_line?5?* MX
    *u_half?0?* R0 *u_half?1?* MX *u_suppress_line* R0 *u_align* R0 *u_bank* MX
}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set wanted ""
    foreach {pattern orientation} $orientations {
        if {[string match $pattern $name]} {
            set wanted $orientation
            break
        }
    }
    if {$wanted eq ""} {
        lappend bad "$name has no row"
    } elseif {[$inst getOrient] ne $wanted} {
        lappend bad "$name is [$inst getOrient], not $wanted"
    }
}
if {[llength $bad]} {
    fail "macro placement: [join [lrange $bad 0 5] {; }]"
} else {
    pass "13 macros fixed in the orientations of their rows, on the grid, inside the core, without overlap"
}

# PINS
set band_a_low 0
set band_a_high [$die yMax]
set channel_low 0
set channel_high [$die xMax]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *u_line* $name] && ![string match *u_suppress_line* $name]} {
        if {[$inst getOrient] eq "MX"} {
            set band_a_low [expr {max($band_a_low, [$box yMax])}]
        } else {
            set band_a_high [expr {min($band_a_high, [$box yMin])}]
        }
        set channel_low [expr {max($channel_low, [$box xMax])}]
    } elseif {[string match *u_half* $name]} {
        set channel_high [expr {min($channel_high, [$box xMin])}]
    }
}

proc side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        return none
    }
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
# The I/O ECO moves both background buses to the east edge, and the speed grade keeps its pins.
set background [expr {$check_revision in {eco gwe_130 gwe_compact gwe_lp} ? "east" : "north"}]
set sides [subst {
    pix_*         west
    bgi_*         $background
    bgo_*         $background
    dsp_*         south
    tip_*         south
    s_axi_*       south
    clk           south
    rst_n         south
    axi_phase     south
    scan_*        south
}]
set bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected none
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set expected $wanted
            break
        }
    }
    set actual [side $bterm]
    if {$actual ne $expected} {
        lappend bad "$name on $actual, not $expected"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match pix_* $name] && ($y < $band_a_low || $y > $band_a_high)} {
        lappend bad "$name is not at band A"
    }
    if {[regexp {^bg[io]_} $name] && $check_revision eq "base" && $x > $keepout_x} {
        lappend bad "$name is not west of the keep-out"
    }
    if {[regexp {^bg[io]_} $name] && $check_revision in {eco gwe_130 gwe_compact gwe_lp} && $y > $keepout_y} {
        lappend bad "$name is not below the keep-out"
    }
    if {$name eq "clk" && ($x < $channel_low || $x > $channel_high)} {
        lappend bad "clk is not below the vertical channel"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers} {
                lappend bad "$name is on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {[llength $bad]} {
    fail "pins: [join [lrange $bad 0 5] {; }]"
} else {
    pass "pins on their sides by prefix ($check_revision revision), pixel pins at band A, clk below the channel"
}

# PIN ORDER OF THE SPEED GRADE AND THE COMPACT DERIVATIVE
# Every signal pin of the grade stands exactly where the I/O ECO revision's pin order puts it, and
# every pin of the compact derivative where its own pin order does: the same edge, the same layer
# and the same centre, to the database unit.
if {$check_revision in {gwe_130 gwe_compact gwe_lp}} {
    set pin_file $root/doc/[expr {$check_revision eq "gwe_130" ? "pins_eco.csv" : "pins_compact.csv"}]
    if {[info exists ::env(CHECK_PIN_FILE)]} {
        set pin_file $::env(CHECK_PIN_FILE)
    }
    set bad {}
    set listed {}
    if {![file readable $pin_file]} {
        fail "pin positions: [file tail $pin_file] cannot be read"
        set pin_file /dev/null
    }
    set file [open $pin_file]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
            continue
        }
        if {[llength [split $line ,]] != 7} {
            lappend bad "unreadable line '$line'"
            continue
        }
        lassign [split $line ,] name direction edge x_um y_um layer
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend bad "$name is not a port"
            continue
        }
        if {[llength [$bterm getBPins]] != 1 || [llength [[lindex [$bterm getBPins] 0] getBoxes]] != 1} {
            lappend bad "$name has more or less than one pin shape"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set found [list [string tolower [$bterm getIoType]] [side $bterm] $x $y [[$box getTechLayer] getName]]
        set wanted [list $direction $edge [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] $layer]
        if {$found ne $wanted} {
            lappend bad [format "%s is %s %s (%.3f, %.3f) %s, not %s %s (%.3f, %.3f) %s" $name \
                [lindex $found 0] [lindex $found 1] [um $x] [um $y] [lindex $found 4] \
                $direction $edge $x_um $y_um $layer]
        }
    }
    close $file
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signals
        if {![dict exists $listed [$bterm getName]]} {
            lappend bad "[$bterm getName] is not in [file tail $pin_file]"
        }
    }
    if {[llength $bad]} {
        fail "pin positions: [llength $bad] differences from [file tail $pin_file], such as [join [lrange $bad 0 4] {; }]"
    } else {
        pass "all $signals signal pins stand where [file tail $pin_file] puts them"
    }
}

# SIGNAL ROUTING LAYERS
set bad {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [wire_shapes $net] {
        set layer [lindex $shape 0]
        if {$layer ne "" && $layer ni $signal_layers} {
            lappend bad [$net getName]
            break
        }
    }
}
if {[llength $bad]} {
    fail "signal wires above Metal5 on [llength $bad] nets, such as [lrange $bad 0 4]"
} else {
    pass "signal wires and pins on Metal1 to Metal5"
}

# SCAN CHAINS
# A chain runs from scan_in[i] through the scan inputs of its flops to scan_out[i]; port buffers
# may sit at either end.
# Setup repair may put buffers or inverter pairs between a flop and the next scan input, and hold
# repair delay cells, so the trace walks through all three and keeps only loads reached through an
# even number of inverters.
proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc follow_buffers {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[follow_buffers $out $inverted]
            }
        } elseif {[string match sg13g2_inv_* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[follow_buffers $out [expr {!$inverted}]]
            }
        } elseif {!$inverted} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} {
                return 1
            }
        }
    }
    return 0
}
proc feeds_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
set lengths {}
set bad {}
set chains 8
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend bad "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {![reaches_port $net "scan_out\[$chain\]"]} {
        set next [lsearch -all -inline -regexp [lmap iterm [follow_buffers $net] {
            expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : ""}
        }] {.+}]
        if {[llength $next] != 1} {
            lappend bad "chain $chain breaks after $length flops ([llength $next] scan inputs on [$net getName])"
            break
        }
        set last [[lindex $next 0] getInst]
        set net [[$last findITerm Q] getNet]
        incr length
        if {$net eq "NULL" || $length > 100000} {
            lappend bad "chain $chain has an open output after $length flops"
            break
        }
    }
    if {$last ne "" && [feeds_macro [[$last findITerm Q] getNet]]} {
        lappend bad "chain $chain ends on [$last getName], which drives a macro input"
    }
    lappend lengths $length
}
if {[llength $plain_flops]} {
    lappend bad "[llength $plain_flops] flops are not scan flops, such as [lrange $plain_flops 0 2]"
}
if {[llength $lengths] == $chains} {
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != $scan_flops} {
        lappend bad "chains hold $total of $scan_flops scan flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend bad "chains are unbalanced: $lengths"
    }
}
if {[llength $bad]} {
    fail "scan: [join [lrange $bad 0 5] {; }]"
} else {
    pass "eight scan chains of $lengths flops, stitched from scan_in to scan_out"
}

# SUPPLIES
set bad {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {[llength $bad]} {
    fail "[llength $bad] supply pins are not on a supply net, such as [lrange $bad 0 4]"
} else {
    pass "every supply pin is on its supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        fail "the grid of $net does not reach every cell and macro"
    } else {
        pass "the grid of $net reaches every cell and macro"
    }
}

# CONSTRAINTS
# Every query in the constraints must match something, and every endpoint must be constrained.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command sdc_$command
    proc $command {args} [format {
        set result [sdc_%1$s {*}$args]
        if {![llength $result] && "-quiet" ni $args} {
            lappend ::unmatched "%1$s $args"
        }
        return $result
    } $command]
}
read_sdc $root/constraints/gwe_func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename sdc_$command $command
}
if {[llength $unmatched]} {
    fail "constraints that match nothing: [join [lrange $unmatched 0 4] {; }]"
} else {
    pass "every object that the constraints name exists"
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    fail "the constraints leave endpoints unconstrained or clocks missing (see above)"
} else {
    pass "every endpoint is constrained"
}

# PORT BUDGETS
# The outside delay of every background and display port, as the constraints give it for this
# revision: 3.9 and 3.5 ns in the base, 4.7 and 4.3 ns after the I/O ECO. The constraints are
# written out and read back, because the timer has no query for a port's delay.
# The speed grade takes the I/O ECO's budgets for those ports and holds every other port to the
# same budget in ns as the base, AXI4-Lite included.
switch -- $check_revision {
    base    { set budgets {bgi_ 3.9 bgo_ 3.9 dsp_ 3.5} }
    eco     { set budgets {bgi_ 4.7 bgo_ 4.7 dsp_ 4.3} }
    gwe_130 -
    gwe_compact { set budgets {bgi_ 4.7 bgo_ 4.7 dsp_ 4.3 pix_ 3.5 tip_ 4.3 s_axi_ 8.7 rst_n 3.5 axi_phase 3.5 scan_ 3.5} }
    gwe_lp { set budgets {bgi_ 4.7 bgo_ 4.7 dsp_ 4.3 pix_ 3.5 tip_ 4.3 s_axi_ 8.7 rst_n 3.5 axi_phase 3.5 scan_ 3.5} }
}
set written [file tempfile written_name .sdc]
close $written
write_sdc $written_name
set delays [dict create]
set file [open $written_name]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(?:input|output)_delay (\S+) .*-max .*\[get_ports \{(.+)\}\]$} $line -> delay port]} {
        dict set delays $port $delay
    }
}
close $file
file delete $written_name
set bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {prefix budget} $budgets {
        if {[string match ${prefix}* $name]} {
            if {![dict exists $delays $name]} {
                lappend bad "$name has no delay"
            } elseif {abs([dict get $delays $name] - $budget) > 1e-6} {
                lappend bad "$name has [dict get $delays $name] ns, not $budget"
            }
        }
    }
}
if {[llength $bad]} {
    fail "port budgets: [join [lrange $bad 0 5] {; }]"
} elseif {$check_revision in {gwe_130 gwe_compact gwe_lp}} {
    pass "every port has the $check_revision budget ([join $budgets { }])"
} else {
    pass "background and display ports have the $check_revision budgets ([join $budgets { }])"
}

# CLOCK PERIOD OF THE SPEED GRADE AND THE COMPACT DERIVATIVE
if {$check_revision in {gwe_130 gwe_compact gwe_lp}} {
    set grade_period [expr {$check_revision eq "gwe_130" ? 7.692 : 8.695}]
    set clock [get_clocks -quiet clk]
    if {$clock eq ""} {
        fail "clock period: the constraints define no clock clk"
    } elseif {abs([get_property $clock period] - $grade_period) > 1e-6} {
        fail "clock period: clk has [get_property $clock period] ns, not $grade_period"
    } else {
        pass "clk has the $check_revision period of $grade_period ns"
    }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
