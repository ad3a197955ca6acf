# After the power grid: M5 straps kept off the slices' inner edges, then the port register regions

# M5 straps at the slices' inner edges
# The spine's M5 straps ended on the slices' inner edges, where the top reaches
# the slices' M5 pins on M5 too, and detailed routing left 835 violations there
# (shorts and spacing between the straps' ends and the pins' wires), on the first
# top built on the 145.584 um slice. Each strap now stops STRAP_EDGE_CLEARANCE
# short of those edges, with the vias in the part removed. No row lies there,
# since the rows keep 2.16 um from the slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(STRAP_EDGE_CLEARANCE) * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ntw_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $die_middle} {
        lappend zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]]
    } else {
        lappend zones [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]]
    }
}
if {[llength $zones] != 8} {
    utl::error FLW 24 "post_pdn.tcl: [llength $zones] slices found, 8 expected"
}

proc overlaps {box zone} {
    lassign $zone x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

set trimmed 0
set removed_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set hit {}
            foreach zone $zones {
                if {[overlaps $sbox $zone]} {
                    lappend hit $zone
                }
            }
            if {![llength $hit]} {
                continue
            }
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] in {M2 M3 M4} && [[$via getTopLayer] getName] in {M3 M4 M5}} {
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                }
                continue
            }
            if {[$sbox getTechLayer] ne $m5} {
                continue
            }
            set new_y0 [$sbox yMin]
            set new_y1 [$sbox yMax]
            foreach zone $hit {
                lassign $zone x0 y0 x1 y1
                if {$new_y0 >= $y0 - $clearance} {
                    set new_y0 [expr {max($new_y0, $y1)}]
                } else {
                    set new_y1 [expr {min($new_y1, $y0)}]
                }
            }
            set shape [$sbox getWireShapeType]
            set x_min [$sbox xMin]
            set x_max [$sbox xMax]
            odb::dbSBox_destroy $sbox
            if {$new_y1 > $new_y0} {
                odb::dbSBox_create $swire $m5 $x_min $new_y0 $x_max $new_y1 $shape
            }
            incr trimmed
        }
    }
}
utl::info FLW 25 "post_pdn.tcl: $trimmed M5 straps trimmed and $removed_vias vias removed at the slices' inner edges"

source $::env(PROJECT_ROOT)/flow/ntw_top/port_regions.tcl
