# SPEED GRADE REGIONS
# Sourced by io.tcl for the speed grade, once the macros and pins stand and the port register groups
# exist.

# CAPTURE REGISTERS AT THE SRAM OUTPUTS
# Each SRAM wrapper registers A_DOUT with no logic between, and that read is the grade's longest path.
# The registers are held in a strip along the macro's pin edge, just outside its halo, so that each
# lands near its pin and the output drives a short wire into one flop.
set capture_halo 4.8
set capture_depth 15.12
set captured 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst && [is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                lappend registers [$load getInst]
            }
        }
    }
    if {![llength $registers]} {
        utl::error FLW 913 "No capture register found on the outputs of [$inst getName]."
    }
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $capture_halo]
    set depth [ord::microns_to_dbu $capture_depth]
    if {[$inst getOrient] eq "R0"} {
        set strip [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
    } else {
        set strip [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
    }
    set name "capture_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$strip
    set group [odb::dbGroup_create $region $name]
    foreach register [lsort -unique $registers] {
        if {[$register getGroup] ne "NULL"} {
            [$register getGroup] removeInst $register
        }
        $group addInst $register
        incr captured
    }
}
utl::report "Capture registers held at the SRAM pins: $captured"

# BACKGROUND OUTPUT SKID BUFFER
# bgo_ready drives the skid buffer's load enables with no register between, so the whole skid buffer
# joins the east port registers and its enable tree stays at the pins.
set east_group [$block findGroup port_registers_east]
if {$east_group eq "NULL"} {
    utl::error FLW 914 "The speed grade has no east port register group."
}
set skid 0
foreach inst [$block getInsts] {
    if {[string match u_back.u_bg_output.u_skid.* [$inst getName]]} {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $east_group addInst $inst
        incr skid
    }
}
if {!$skid} {
    utl::error FLW 915 "No cell of the background output skid buffer was found."
}
utl::report "Skid buffer cells held at the east pins: $skid"
