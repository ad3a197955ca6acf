# Floorplan checks of the placed top, read from its DEF
# Usage: TOP_LEFS="TECH.lef CELLS.lef ..." TOP_DEF=stage.def openroad -exit check_top.tcl

foreach name {TOP_LEFS TOP_DEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
foreach file [concat $env(TOP_LEFS) [list $env(TOP_DEF)]] {
    if {![file readable $file]} {
        puts "FAIL setup: cannot read $file"
        exit 2
    }
}
foreach lef $env(TOP_LEFS) {
    read_lef $lef
}
read_def $env(TOP_DEF)
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.001

proc fail {check message} {
    incr ::failures
    puts "FAIL $check: $message"
}

proc pass {check message} {
    puts "PASS $check: $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    set slack $::tolerance
    return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# Plan
set plan_die {634.176 309.96}
set plan_slice_x0 16.2
set plan_slice_step 152.064
set plan_south_y 5.4
set plan_north_y 190.08
set plan_sensor_centre {393.2 154.98}
set plan_keepout 10.0
set plan_blocked_layers {M1 M2 M3 M4 M5 M6 M7}
# The routing blockage may leave a band this wide at the sensor's edges for pin access.
set plan_blockage_band 1.0
# place_macro puts macro pins on tracks, which can move a macro by up to the 0.144 um
# grid that M3 and M5 tracks share.
set plan_snap 0.15

# Die
lassign [box_um [$block getDieArea]] x0 y0 x1 y1
if {abs($x1 - $x0 - [lindex $plan_die 0]) > $tolerance || abs($y1 - $y0 - [lindex $plan_die 1]) > $tolerance} {
    fail die "die is [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um, planned [join $plan_die { x }]"
} else {
    pass die "[join $plan_die { x }] um"
}

# Slices on the planned grid
set slices {}
set sensors {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        ntw_slice {lappend slices $inst}
        thermal_sensor {lappend sensors $inst}
        default {
            if {![$master isBlock]} {
                lappend cells $inst
            }
        }
    }
}
if {[llength $slices] != 8} {
    fail slices "found [llength $slices] ntw_slice instances, planned 8"
}
set slice_rows {}
foreach inst $slices {
    set name [$inst getName]
    if {![regexp {(\d+)\D*$} $name -> index] || $index > 7} {
        fail slices "$name has no slice index"
        continue
    }
    set column [expr {$index % 4}]
    set want_x [expr {$plan_slice_x0 + $column * $plan_slice_step}]
    set want_y [expr {$index < 4 ? $plan_south_y : $plan_north_y}]
    set want_orient [expr {$index < 4 ? "R0" : "MX"}]
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {abs($bx0 - $want_x) > $plan_snap || abs($by0 - $want_y) > $plan_snap || $orient ne $want_orient} {
        fail slices "$name at ($bx0, $by0) $orient, planned ($want_x, $want_y) $want_orient"
    } elseif {$status ne "FIRM" && $status ne "LOCKED"} {
        fail slices "$name is $status, not fixed"
    } else {
        pass slices "$name at ($bx0, $by0) $orient"
    }
    dict lappend slice_rows [expr {$index < 4 ? "south" : "north"}] [list $bx0 $by0 $bx1 $by1]
    set slice_column($index) [list $bx0 $bx1]
}

# Slice outlines, which hold no row and no top cell; the channels between them do
set row_spans {}
foreach side {south north} {
    if {![dict exists $slice_rows $side]} {
        continue
    }
    foreach box [dict get $slice_rows $side] {
        lappend row_spans $box
    }
}

# Sensor position
if {[llength $sensors] != 1} {
    fail sensor "found [llength $sensors] thermal_sensor instances, planned 1"
    set sensor_box {0 0 0 0}
} else {
    set sensor [lindex $sensors 0]
    set sensor_box [box_um [$sensor getBBox]]
    lassign $sensor_box sx0 sy0 sx1 sy1
    set centre [list [expr {($sx0 + $sx1) / 2.0}] [expr {($sy0 + $sy1) / 2.0}]]
    if {abs([lindex $centre 0] - [lindex $plan_sensor_centre 0]) > 0.05 ||
        abs([lindex $centre 1] - [lindex $plan_sensor_centre 1]) > 0.05} {
        fail sensor "centre at ([join $centre {, }]), planned ([join $plan_sensor_centre {, }])"
    } elseif {[$sensor getOrient] ne "R0"} {
        fail sensor "orientation [$sensor getOrient], planned R0"
    } else {
        pass sensor "centre at ([join $centre {, }])"
    }
}
set keepout_box [grow $sensor_box $plan_keepout]

# Sensor keep-out
set intruders {}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    if {[overlaps [box_um [$inst getBBox]] $keepout_box]} {
        lappend intruders [$inst getName]
    }
}
if {[llength $intruders]} {
    fail keepout "[llength $intruders] cells within $plan_keepout um of the sensor, such as [lindex $intruders 0]"
} else {
    pass keepout "no cell within $plan_keepout um of the sensor"
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout_box]} {
        set hard_blockage 1
    }
}
if {$hard_blockage} {
    pass keepout "a hard placement blockage covers the keep-out"
} else {
    fail keepout "no hard placement blockage covers the keep-out"
}

# Routing blockage over the sensor
set inner_box [grow $sensor_box [expr {-$plan_blockage_band}]]
foreach layer_name $plan_blocked_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_um $box] $inner_box]} {
            set found 1
        }
    }
    if {$found} {
        pass blockage "$layer_name blocked over the sensor"
    } else {
        fail blockage "no $layer_name routing blockage over the sensor"
    }
}

# Supply wires of a net as {layer box} pairs, vias as their cut boxes
proc supply_shapes {net_name} {
    set shapes {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return $shapes
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set layers {}
                if {[$sbox getTechVia] ne "NULL"} {
                    foreach via_box [[$sbox getTechVia] getBoxes] {
                        lappend layers [[$via_box getTechLayer] getName]
                    }
                } elseif {[$sbox getBlockVia] ne "NULL"} {
                    set via [$sbox getBlockVia]
                    lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
                }
                foreach layer_name [lsort -unique $layers] {
                    lappend shapes [list via:$layer_name [box_um $sbox]]
                }
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] [box_um $sbox]]
            }
        }
    }
    return $shapes
}

# Analog supplies
foreach analog {VDDA VSSA} {
    set net [$block findNet $analog]
    if {$net eq "NULL"} {
        fail analog "net $analog is missing"
        continue
    }
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        fail analog "$analog is not a special supply net"
    }
    set shapes [supply_shapes $analog]
    if {![llength $shapes]} {
        fail analog "$analog has no wires"
        continue
    }
    set outside 0
    foreach shape $shapes {
        if {![covers [grow $sensor_box 0.5] [lindex $shape 1]]} {
            incr outside
        }
    }
    if {$outside} {
        fail analog "$outside shapes of $analog leave the sensor's outline"
    } else {
        pass analog "$analog has [llength $shapes] shapes, all over the sensor"
    }
}

# No core supply over the sensor on the sensor's supply layers
foreach core_net {VDD VSS} {
    set near 0
    foreach shape [supply_shapes $core_net] {
        lassign $shape layer box
        if {$layer in {M8 M9 via:M8 via:M9} && [overlaps $box [grow $sensor_box 0.5]]} {
            incr near
        }
    }
    if {$near} {
        fail analog "$near $core_net shapes on M8 or M9 over the sensor"
    } else {
        pass analog "no $core_net shape on M8 or M9 over the sensor"
    }
}

# Sensor supply pins joined to their own nets, with vias onto them
if {[llength $sensors] == 1} {
    foreach iterm [$sensor getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {VDDA VSSA}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $pin_name} {
            fail analog "sensor pin $pin_name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            continue
        }
        set pin_boxes {}
        lassign [$sensor getLocation] origin_x origin_y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_boxes [list [[$box getTechLayer] getName] [list \
                    [um [expr {[$box xMin] + $origin_x}]] [um [expr {[$box yMin] + $origin_y}]] \
                    [um [expr {[$box xMax] + $origin_x}]] [um [expr {[$box yMax] + $origin_y}]]]]
            }
        }
        set landed 0
        foreach shape [supply_shapes $pin_name] {
            lassign $shape layer box
            foreach pin_box $pin_boxes {
                if {$layer eq "via:[lindex $pin_box 0]" && [overlaps $box [lindex $pin_box 1]]} {
                    incr landed
                }
            }
        }
        if {$landed} {
            pass analog "sensor pin $pin_name on net $pin_name with $landed vias"
        } else {
            fail analog "sensor pin $pin_name has no via from its straps"
        }
    }
}

# Slice supplies
# Each slice's M5 straps need vias from the top's M6 straps on both rails.
foreach net_name {VDD VSS} {
    set vias [dict create]
    foreach shape [supply_shapes $net_name] {
        lassign $shape layer box
        if {$layer ne "via:M5"} {
            continue
        }
        foreach inst $slices {
            if {[covers [box_um [$inst getBBox]] $box]} {
                dict incr vias [$inst getName]
            }
        }
    }
    set starved {}
    foreach inst $slices {
        if {![dict exists $vias [$inst getName]]} {
            lappend starved [$inst getName]
        }
    }
    if {[llength $starved]} {
        fail supply "[llength $starved] slices have no $net_name via onto their M5 straps, such as [lindex $starved 0]"
    } else {
        set counts [dict values $vias]
        pass supply "$net_name reaches every slice, [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] vias each"
    }
}

# Bumps on straps of their own net
set m9_shapes {}
foreach net_name {VDD VSS VDDA VSSA} {
    foreach shape [supply_shapes $net_name] {
        if {[lindex $shape 0] eq "M9"} {
            dict lappend m9_shapes $net_name [lindex $shape 1]
        }
    }
}
set missed {}
set bump_count 0
foreach site [bump_sites] {
    lassign $site net_name x y
    incr bump_count
    set hit 0
    if {[dict exists $m9_shapes $net_name]} {
        foreach box [dict get $m9_shapes $net_name] {
            if {[covers $box [list $x $y $x $y]]} {
                set hit 1
                break
            }
        }
    }
    if {!$hit} {
        lappend missed "$net_name ($x, $y)"
    }
}
if {[llength $missed]} {
    fail bumps "[llength $missed] of $bump_count bumps are on no M9 strap of their net, such as [lindex $missed 0]"
} else {
    pass bumps "all $bump_count bumps on M9 straps of their own net"
}

# Rows only in the spine, margins and channels
set bad_rows 0
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach span [concat $row_spans [list $keepout_box]] {
        if {[overlaps $box $span]} {
            incr bad_rows
            break
        }
    }
}
if {$bad_rows} {
    fail rows "$bad_rows rows reach into a slice or the sensor keep-out"
} else {
    pass rows "[llength [$block getRows]] rows, all in the spine, margins and channels"
}

# Cells only in the spine, margins and channels
set misplaced {}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach span $row_spans {
        if {[overlaps $box $span]} {
            lappend misplaced [$inst getName]
            break
        }
    }
}
if {[llength $misplaced]} {
    fail cells "[llength $misplaced] cells over a slice, such as [lindex $misplaced 0]"
} else {
    pass cells "[llength $cells] cells, none over a slice"
}

# Pin sides and layers
set vertical {M3 M5 M7 M9}
set horizontal {M2 M4 M6 M8}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set column {}
    if {[regexp {^mc(\d)_} $name -> k]} {
        set want_edge [expr {$k < 4 ? "south" : "north"}]
        set column $k
    } elseif {[regexp {^scan_slice_(?:in|out)\[(\d+)\]$} $name -> bit]} {
        set k [expr {$bit / 8}]
        set want_edge [expr {$k < 4 ? "south" : "north"}]
        set column $k
    } elseif {[regexp {^(ing_|cpl_|ctl_|pt_in_|clk_|rst_|test_mode$|scan_en$|scan_in\[|scan_out\[)} $name]} {
        set want_edge west
    } elseif {[regexp {^(drd_|inv_|pt_out_)} $name]} {
        set want_edge east
    } else {
        lappend wrong "$name has no planned side"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name is not placed"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] px0 py0 px1 py1
            set layer [[$box getTechLayer] getName]
            if {abs($px0 - $die_x0) < $tolerance} {
                set edge west
            } elseif {abs($px1 - $die_x1) < $tolerance} {
                set edge east
            } elseif {abs($py0 - $die_y0) < $tolerance} {
                set edge south
            } elseif {abs($py1 - $die_y1) < $tolerance} {
                set edge north
            } else {
                set edge inside
            }
            if {$edge ne $want_edge} {
                lappend wrong "$name on the $edge edge, planned $want_edge"
            } elseif {$edge in {west east} && $layer ni $horizontal} {
                lappend wrong "$name on $layer, a vertical layer on the $edge edge"
            } elseif {$edge in {north south} && $layer ni $vertical} {
                lappend wrong "$name on $layer, a horizontal layer on the $edge edge"
            } elseif {$column ne {} && [info exists slice_column($column)]} {
                lassign $slice_column($column) cx0 cx1
                if {$px0 < $cx0 - $tolerance || $px1 > $cx1 + $tolerance} {
                    lappend wrong "$name at x = $px0, outside slice $column's column"
                }
            }
        }
    }
    incr checked
}
if {[llength $wrong]} {
    fail pins "[llength $wrong] pins off their side, such as [lindex $wrong 0]"
} else {
    pass pins "$checked ports on their planned sides and layers"
}

# Verdict
if {$failures} {
    puts "check_top: $failures failures"
    exit 1
}
puts "check_top: all passed"
exit 0
