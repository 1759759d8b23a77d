# PIN LISTS OF THE HAND-OFF VIEWS
# Every timing model, the abstract and the netlist must name the same signal pins with the same
# directions, and every pin of a model except the clock must have an arc, unless the netlist leaves
# it unconnected.
set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# ABSTRACT
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(VIEWS_LEF)
set design $::env(VIEWS_DESIGN)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "the abstract has no macro $design"
    puts "VIEWS CHECK FAIL"
    exit 1
}
set abstract {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
puts "abstract: [dict size $abstract] signal pins"

# NETLIST
set file [open $::env(VIEWS_NETLIST)]
set text [read $file]
close $file
set netlist {}
foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $text] {
    if {$msb eq ""} {
        dict set netlist $name $direction
        continue
    }
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
        dict set netlist "$name\[$index\]" $direction
    }
}
puts "netlist: [dict size $netlist] ports"

proc compare {name pins reference reference_name} {
    foreach pin [dict keys $reference] {
        if {![dict exists $pins $pin]} {
            fail "$name lacks $pin of the $reference_name"
        } elseif {[dict get $pins $pin] ne [dict get $reference $pin]} {
            fail "$pin is [dict get $pins $pin] in $name and [dict get $reference $pin] in the $reference_name"
        }
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $reference $pin]} {
            fail "$name has $pin, which the $reference_name lacks"
        }
    }
}
compare "the netlist" $netlist $abstract abstract

# ANTENNA FIGURES
# Every input that has a load in the netlist must carry the gate area behind it, and every output
# the diffusion area that drives it, on the pin's own layer.
set figured 0
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {![dict exists $abstract $pin]} {
        continue
    }
    set direction [dict get $abstract $pin]
    set figures {}
    if {$direction eq "input"} {
        set keyword ANTENNAGATEAREA
        if {[$mterm hasDefaultAntennaModel]} {
            set figures [[$mterm getDefaultAntennaModel] getGateArea]
        }
    } elseif {$direction eq "output"} {
        set keyword ANTENNADIFFAREA
        set figures [$mterm getDiffArea]
    } else {
        continue
    }

    if {$figures eq ""} {
        if {$direction eq "input" && [string first "($pin)" $text] < 0} {
            puts "abstract: $pin has no $keyword and no load in the netlist"
        } else {
            fail "$pin has no $keyword in the abstract"
        }
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    foreach entry $figures {
        lassign $entry area layer
        if {$area <= 0} {
            fail "$pin has $keyword $area"
        } elseif {$layer eq "NULL" || [$layer getName] ni $layers} {
            fail "$pin has $keyword on a layer other than its pin's ([lsort -unique $layers])"
        }
    }
    incr figured
}
puts "abstract: antenna figures on $figured pins"

# TIMING MODELS
foreach liberty $::env(VIEWS_LIBERTY) {
    set library [file rootname [file tail $liberty]]
    read_liberty $liberty
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        fail "$liberty has no cell $design in library $library"
        continue
    }

    set pins {}
    set clocks {}
    foreach port [get_lib_pins -of_objects $cell] {
        dict set pins [get_property $port name] [get_property $port direction]
        if {[get_property $port is_clock]} {
            lappend clocks [get_property $port name]
        }
    }
    set roles {}
    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        dict incr timed [[$arc_set to] name]
    }
    puts "$library: [dict size $pins] pins, [llength [$cell timing_arc_sets]] arcs ($roles)"
    compare $library $pins $abstract abstract

    foreach pin [dict keys $pins] {
        if {[dict exists $timed $pin] || $pin in $clocks} {
            continue
        }
        if {[dict get $pins $pin] eq "input" && [string first "($pin)" $text] < 0} {
            puts "$library: $pin has no arc and no load in the netlist"
        } else {
            fail "$pin has no arc in $library"
        }
    }
}

if {$failures} {
    puts "VIEWS CHECK FAIL"
    exit 1
}
puts "VIEWS CHECK PASS"
