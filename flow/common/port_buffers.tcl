# Port buffers to their pins, after global placement
#
# Port buffering comes before global placement, which may put a port's buffer
# anywhere on the line between the port's logic and its pin: the wire length is
# the same. In slice run S09 the buffers of the read requests' outputs sat next
# to their registers, over 100 um from their pins, so the slice drove its pins
# through that wire: 280 ps of transition at the slow corner before any load,
# 32 fF of wire in the views, and slew over the limit at the top's wires behind
# them. Each port's buffer goes to the core's edge at its pin here; detailed
# placement legalizes it there, and repair buffers the long wire now inside.

set block [ord::get_db_block]
set core [$block getCoreArea]
set skipped_ports {}
if {[info exists ::env(PORT_BUFFER_SKIP)]} {
    set skipped_ports $::env(PORT_BUFFER_SKIP)
}

# The one buffer between a port and its logic, or "" if there is none
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
        return ""
    }
    set direction [$bterm getIoType]
    if {($direction eq "INPUT" && [$iterm isInputSignal])
        || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        return $inst
    }
    return ""
}

set moved 0
set distance_before 0.0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skipped_ports} {
        continue
    }
    set inst [port_buffer $bterm]
    if {$inst eq ""} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {[$pin_box xCenter] - $width / 2}]
    set y [expr {[$pin_box yCenter] - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] old_x old_y
    set distance_before [expr {$distance_before + abs($old_x - $x) + abs($old_y - $y)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved == 0} {
    utl::error FLW 940 "port_buffers.tcl: no port buffer found"
}
utl::info FLW 941 "port_buffers.tcl: $moved port buffers moved to their pins,\
    [format %.1f [expr {$distance_before / $dbu / $moved}]] um on average"
