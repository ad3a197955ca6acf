# Bump sites of ntw_top, as points on M9 in um
# Each rail has its bumps on a 40 um array, and the VSS array is offset by half a
# pitch in x and y. The array is aligned so that the VDD and VSS sites nearest the
# sensor's centre fall on the sensor, and those two carry VDDA and VSSA instead.

set ::bump_pitch 40.0
set ::bump_extent {648.0 311.04}
set ::bump_sensor_centre {401.8 155.52}
set ::bump_sensor_size 30.0

# VDD and VSS sites 10 um either side of the sensor's centre, inside its body
lassign $::bump_sensor_centre sensor_x sensor_y
set ::bump_origin [list \
    [expr {fmod($sensor_x - 10.0, $::bump_pitch)}] \
    [expr {fmod($sensor_y - 10.0, $::bump_pitch)}]]
set half_sensor [expr {$::bump_sensor_size / 2.0}]
set ::bump_sensor_box [list \
    [expr {$sensor_x - $half_sensor}] [expr {$sensor_y - $half_sensor}] \
    [expr {$sensor_x + $half_sensor}] [expr {$sensor_y + $half_sensor}]]

proc bump_sites {} {
    set pitch $::bump_pitch
    lassign $::bump_origin x0 y0
    lassign $::bump_extent width height
    lassign $::bump_sensor_box sx0 sy0 sx1 sy1
    set half [expr {$pitch / 2.0}]
    set sites {}
    foreach {net dx dy analog} [list VDD 0.0 0.0 VDDA VSS $half $half VSSA] {
        for {set x [expr {$x0 + $dx}]} {$x < $width} {set x [expr {$x + $pitch}]} {
            for {set y [expr {$y0 + $dy}]} {$y < $height} {set y [expr {$y + $pitch}]} {
                set on_sensor [expr {$x > $sx0 && $x < $sx1 && $y > $sy0 && $y < $sy1}]
                lappend sites [list [expr {$on_sensor ? $analog : $net}] \
                    [format %.1f $x] [format %.1f $y]]
            }
        }
    }
    return $sites
}

# Sources for sign-off
# Run as 'tclsh flow/ntw_top/bumps.tcl' to print the [power] sources table.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    set by_net [dict create]
    foreach site [bump_sites] {
        lassign $site net x y
        dict lappend by_net $net "\[\"M9\", $x, $y\]"
    }
    puts "\[power\]"
    foreach net [lsort [dict keys $by_net]] {
        puts "sources.$net = \[[join [dict get $by_net $net] {, }]\]"
    }
}
