# Power grid of ntw_top: M8 and M9 from bumps, down through M7 and M6 to the slices

source [file join [file dirname [info script]] bumps.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# Strap pattern from the bumps
# M8 and M9 straps are 1.6 um wide with each rail every 8 um, VSS 4 um from VDD,
# so that every bump site lies on the middle of a strap of its own rail.
set top_width 1.6
set top_pitch 8.0
lassign $::bump_origin bump_x bump_y
set m9_offset [expr {fmod($bump_x, $top_pitch) - $top_width / 2.0}]
set m8_offset [expr {fmod($bump_y, $top_pitch) - $top_width / 2.0}]
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]

# Core grid
# M6 takes each rail every 5.4 um, so that a slice's M5 straps meet one of their
# own rail at least every 5.4 um. At 10.8 um the drop into the slices was 6.2%
# (run T05). The offset keeps every M6 strap 0.54 um or more from the slices'
# north and south edges, where their pins are: a strap on an edge broke 450
# routing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -nets {VDD VSS}
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.08
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2.0 - $m6_width}] \
    -pitch $m6_pitch -offset $m6_offset -nets {VDD VSS}

# Straps at the slices' mid-heights
# The drop analysis feeds each slice's draw at the middles of its M5 strap
# pins, so the whole slice's current enters the top's grid along the slice's
# mid-height, and its own drop there came on top of the grid's: 15.2 mV on VDD
# at u_slice5 and 14.5 mV on VSS at u_slice0 (runs T06 and T08, against 11.2 mV).
# Each slice row gets one more M6 strap of each rail, as near its mid-height as
# the regular straps allow with 0.3 um to every other strap. By the project's
# estimate on T09's floorplan (static analysis with sign-off's resistances and
# only the slices' draw), these and the M7 pitch below take the slices' nodes
# from 14.1 to 8.4 mV on VDD and from 12.6 to about 8 mV on VSS.
proc m6_regular_straps {net} {
    upvar m6_width width m6_pitch pitch m6_offset offset
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set first [expr {double([$core yMin]) / $dbu + $offset + ($net eq "VSS" ? $pitch / 2.0 : 0.0)}]
    set straps {}
    for {set y $first} {$y < double([$core yMax]) / $dbu} {set y [expr {$y + $pitch}]} {
        lappend straps [list $y [expr {$y + $width}]]
    }
    return $straps
}
set m6_straps [dict create VDD [m6_regular_straps VDD] VSS [m6_regular_straps VSS]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_mids {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ntw_slice"} {
        set box [$inst getBBox]
        lappend slice_mids [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set slice_mids [lsort -real -unique $slice_mids]
if {[llength $slice_mids] != 2} {
    utl::error FLW 21 "expected two slice rows, found mid-heights $slice_mids"
}
foreach mid $slice_mids {
    foreach net {VDD VSS} {
        set placed ""
        for {set step 0} {$step <= 60 && $placed eq ""} {incr step} {
            foreach sign {1 -1} {
                set centre [expr {$mid + $sign * $step * 0.09}]
                set low [expr {$centre - $m6_width / 2.0}]
                set high [expr {$centre + $m6_width / 2.0}]
                set clear 1
                dict for {other straps} $m6_straps {
                    foreach strap $straps {
                        if {$low < [lindex $strap 1] + 0.3 && $high > [lindex $strap 0] - 0.3} {
                            set clear 0
                        }
                    }
                }
                if {$clear} {
                    set placed $low
                    break
                }
            }
        }
        if {$placed eq ""} {
            utl::error FLW 22 "no room for a $net strap near the slices' mid-height $mid"
        }
        add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch 300 -offset $placed \
            -number_of_straps 1 -nets $net
        dict lappend m6_straps $net [list $placed [expr {$placed + $m6_width}]]
        utl::info FLW 23 "$net strap at [format %.3f [expr {$placed + $m6_width / 2.0}]] um, slices' mid-height $mid um"
    }
}

# M7 takes each rail every 5.4 um, so that the M6 straps over the slices run at
# most 5.4 um to the next M7 strap of their rail. At 10.8 um the slices' nodes
# dropped 2.6 to 3.5 mV more (the project's estimate above).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset -nets {VDD VSS}

# Vias
# pdngen's own via arrays above M6 break the cut spacing of the deck, so the
# M6-M7 and M8-M9 connections get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice's M5 straps take vias from the top's M6 straps that cross it.
define_pdn_grid -macro -name slices -cells ntw_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# Sensor
# The sensor brings VDDA and VSSA as M8 bars. Straps of its own on M9, in the core
# grid's pattern, take them to the two bumps over it and never meet VDD or VSS.
set sensor {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_sensor"} {
        lappend sensor $inst
    }
}
if {[llength $sensor] != 1} {
    utl::error FLW 20 "expected one thermal_sensor, found [llength $sensor]"
}
set sensor_box [[lindex $sensor 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sensor_x [expr {double([$sensor_box xMin]) / $dbu}]
set sensor_m9_offset [expr {fmod(fmod($m9_offset - $sensor_x, $top_pitch) + $top_pitch, $top_pitch)}]
define_pdn_grid -macro -name sensor -cells thermal_sensor -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0} -pins {M9}
add_pdn_stripe -grid sensor -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $sensor_m9_offset -nets {VDDA VSSA}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

# Layer resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The setting holds only for this step's session.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
