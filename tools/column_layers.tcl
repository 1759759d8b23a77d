# WINDOW COLUMN NETS ON METAL4 AND METAL5
# Trial hook (PRE_GLOBAL_ROUTE_TCL) of the compact derivative: the line stores' read data, their held
# upper halves and the window column registers are routed on Metal4 and Metal5 only, so that the
# east-west column buses leave Metal2 and Metal3 of band A and may cross the macro rows on Metal5.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_front.u_line_store.u_line\[*\].rdata*} $name]
        || [string match u_front.u_line_store.high_half* $name]
        || [string match u_front.u_line_store.column* $name]} {
        set output [$inst findITerm Q]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [[$output getNet] getName]
        }
    }
}
set nets [lsort -unique $nets]
if {![llength $nets]} {
    utl::error FLW 920 "No window column net found."
}
utl::report "Window column nets on Metal4 and Metal5: [llength $nets]"
set_net_routing -layers Metal4-Metal5 [get_nets $nets]
