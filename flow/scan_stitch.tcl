set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# FIRST PLACEMENT
# A rough placement, only to order the chains by location.
global_placement -density [place_density_with_lb_addon] -overflow 0.3 \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop can end a chain unless its output drives a macro input directly or already drives a port.
proc can_end {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

proc output_net {block flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# CHAINS BY LOCATION
# The flops are cut into eight strips of equal count, west to east. Each chain runs north
# through the western half of its strip and back south through the eastern half, so that both
# of its ends lie at the south edge, where the scan ports are.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops [concat [list $inst] [centre $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
    set order [lmap item [concat $north $south] {lindex $item 0}]

    # The scan output port must not hang on a net into a macro, which needs its hold buffers
    # close to the macro's pins. The nearest flop that can end the chain is moved to its end.
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {[can_end [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 920 "Scan chain $chain has no flop that can end it."
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SCD] connect $net
        set net [output_net $block $flop]
    }

    # The tied scan output of the RTL is replaced by the chain's last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers [$tied getITerms]
        set driver [[lindex $drivers 0] getInst]
        if {[llength $drivers] == 1 && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net

    utl::report "Scan chain $chain: [llength $order] flops"
}

# SCAN ENABLE TREE
# Every scan flop and clock gate reads scan_en, so it is buffered as a tree by location, at
# most eight loads a buffer for the kit's fanout limit.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable getITerms] {
    lappend sinks [concat [list $iterm] [centre [$iterm getInst]]]
}

# Groups are cut along the longer side of their spread, in proportion to the number of
# buffers that each half needs, so that nearly every buffer drives eight loads.
proc split_groups {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set items [lsort -integer -index $index $items]
    set cut [expr {min($count - 1, ($groups / 2) * $limit)}]
    return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $limit] \
        [split_groups [lrange $items $cut end] $limit]]
}

set level 0
set buffers 0
while {[llength $sinks] > 8} {
    set next {}
    set number 0
    foreach group [split_groups $sinks 8] {
        # Buffer and net get different names: a SPEF that names both alike loses the net's parasitics
        # at sign-off.
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_tree_${level}_${number}"]
        set net [odb::dbNet_create $block "scan_en_net_${level}_${number}"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach item $group {
            lassign $item iterm sink_x sink_y
            $iterm disconnect
            $iterm connect $net
            incr x $sink_x
            incr y $sink_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable
        lappend next [concat [list [$buffer findITerm A]] [centre $buffer]]
        incr number
        incr buffers
    }
    set sinks $next
    incr level
}

global_connect

utl::report "Scan enable: $buffers buffers in $level levels"
