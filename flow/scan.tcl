# SCAN FLOPS
# Every flop becomes its scan twin under the same name and in the same placement group, with the
# enable on scan_en. The scan inputs stay open until the chains are stitched after the first
# placement.
set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach flop $flops {
    set name [$flop getName]
    set group [$flop getGroup]
    set twin [$db findMaster [dict get $twins [[$flop getMaster] getName]]]
    set connections {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
}

utl::report "Scan: [llength $flops] flops replaced by their scan twins"

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers (the low-power revision's) to a
# constant, since scan does not exist then. Every gate's SCE goes on scan_en here, before the
# chains are stitched and before the scan_en tree is built, so that shift clocks every register.
# The RTL's own gates have it there already.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
# Only a netlist with inferred gates, whose SCE a tie cell drives, is changed: the released
# configurations, whose only gates are the RTL's, keep their netlists byte for byte.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set inferred 0
foreach gate $gates {
    if {[tied_low [$gate findITerm SCE]]} {
        incr inferred
    }
}
if {!$inferred} {
    set gates {}
}
set tied 0
set unused {}
foreach gate $gates {
    set sce [$gate findITerm SCE]
    set old [$sce getNet]
    if {$old eq $scan_enable} {
        continue
    }
    $sce disconnect
    $sce connect $scan_enable
    incr tied
    if {$old ne "NULL"} {
        lappend unused $old
    }
}
# Tie cells left driving nothing are removed with their nets.
foreach net [lsort -unique $unused] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex $iterms 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}
utl::report "Scan: $inferred clock gates with a tied test enable; $tied gates had their test enable put on scan_en"
