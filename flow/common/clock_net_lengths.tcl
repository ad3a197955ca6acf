# Clock nets kept near their own span in global routing (PRE_GLOBAL_ROUTE_TCL)
#
# In the slice's rebuild from a clean build folder, global routing took the net
# below the ingress data's clock gate (one driver and four buffers along the
# ingress pin edge, 102 um apart) down to 40 um from the south edge and back,
# through the congestion beside the pin rows: 125 ps at the fast corner on one
# wire, so that 361 ingress registers missed hold by up to 55 ps in sign-off.
# The tree is balanced on straight wires before routing, so a detour on a clock
# net is skew that nothing repairs. Each clock net here gets a length bound of
# its pins' half-perimeter plus a quarter, and at least 20 um more; such nets
# are routed first and give way last.

set clock_net_count 0
set clock_net_longest 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set bound [expr {max(1.25 * $hpwl, $hpwl + 20.0)}]
    set_net_routing -max_length [format %.1f $bound] [get_nets [$net getName]]
    incr clock_net_count
    if {$hpwl > $clock_net_longest} { set clock_net_longest $hpwl }
}
if {$clock_net_count == 0} {
    utl::error FLW 970 "clock_net_lengths.tcl: no clock net found"
}
utl::info FLW 971 "clock_net_lengths.tcl: $clock_net_count clock nets bounded to 1.25 times their span (+20 um at least); longest span [format %.1f $clock_net_longest] um"
