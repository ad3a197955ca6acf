# Port register regions, after the scan flops have replaced the plain ones (sourced by post_pdn.tcl)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Plan
set west_margin 16.2
set east_margin 16.2
set south_margin 5.4
set spine_height 70.2

set slice_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntw_slice"} {
        set slice_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        break
    }
}
set spine_y0 [expr {$south_margin + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]

# Pass-through stages
# The three stages of the pass-through bus stand on the spine, each in a band along
# the spine's south edge: the first at its west end, the centre one just west of
# the sensor's keep-out, and the last at its east end. Between the stages the
# router may take the bus over the inner part of the south row on M6, since the
# spine above the band carries the ingress buses. Each region is 108 um wide and
# 7.56 um high, of which the rows take 5.4 um (20 rows) above the 2.16 um that rows
# keep from the slices, so the 560 scan flops of a stage (204 um2) fill about 35%
# of its rows, and its 1,120 wires cross the spine's south edge over 108 um of
# vertical tracks: over 54 um, the centre stage had about 870 usable tracks for
# them, mostly M7 over the slices.
# Without regions the placer pulled the east stage 168 um into the spine, and its
# path to the east pins missed by 199 ps (run T02).
# The regions are made here, after the scan flops have replaced the plain ones,
# because a replaced flop leaves its group.
#
# The port registers other than the ingress port's have no region. Their ports
# leave them at least half of the cycle, and held to the margin, or to 21.6 um
# beyond it, they piled up against the region's inner edge, where most of the
# congested gcells lay (560 of 904, then 590 of 1,459).
proc fence_registers {block name box patterns} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 4 "region $name matches no instance"
    }
    utl::info FLW 5 "region $name holds $count instances"
}

set stage_band 7.56
set stage_width 108.0
set band_y1 [expr {$spine_y0 + $stage_band}]

# Sensor keep-out: the placement blockage that floorplan.tcl made around the sensor
set keepout_x0 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "thermal_sensor"} {
        continue
    }
    set sensor_box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [$sensor_box xMin] && [$box xMax] >= [$sensor_box xMax]
            && [$box yMin] <= [$sensor_box yMin] && [$box yMax] >= [$sensor_box yMax]} {
            set keepout_x0 [expr {[$box xMin] / double($dbu)}]
        }
    }
}
if {$keepout_x0 eq {}} {
    utl::error FLW 7 "no placement blockage around the sensor"
}

fence_registers $block west_pass [list 0 $spine_y0 $stage_width $band_y1] {
    u_passthrough.west_q*
}
fence_registers $block pass_centre \
    [list [expr {$keepout_x0 - 1.0 - $stage_width}] $spine_y0 [expr {$keepout_x0 - 1.0}] $band_y1] {
    u_passthrough.centre_q*
}
fence_registers $block east_pass \
    [list [expr {$die_width - $stage_width}] $spine_y0 $die_width $band_y1] {
    u_passthrough.out_data*
}

# Ingress port and fan-out registers
# Left free, the west port register stood 150 to 247 um from its pins and both
# column-pair fan-out registers about 250 um from the west edge (first top on
# slice run S19): the ingress data then spent 449 ps between its pin and the
# port register, 159 ps of it in hold delay cells, and missed setup by
# 31.6 ps, and the fan-out to slice 7 missed too. The port register is held
# within 64.8 um of the west edge, and each fan-out register within 32.4 um of
# the channel between its two columns, where the plan puts it, over the
# spine's height above the pass-through band. At about 650 um2 of flops and
# their input muxes, a region is a fifth full.
proc fence_pair {block name box pair} {
    set widths {data 512 line 37 tag 16}
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_ingress\.pair_(data|line|tag)\\?\[(\d+)\\?\]} [$inst getName] -> field index]} {
            continue
        }
        if {$index / [dict get $widths $field] == $pair} {
            $group addInst $inst
            incr count
        }
    }
    if {$count != 565} {
        utl::error FLW 8 "region $name holds $count fan-out registers, 565 expected"
    }
    utl::info FLW 5 "region $name holds $count instances"
}

set fan_width 64.8
fence_registers $block ingress_port [list 0 $band_y1 $fan_width $spine_y1] {
    u_ingress.u_port.*
}
set slice_columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntw_slice"} {
        set box [$inst getBBox]
        if {[$box yMax] / double($dbu) <= $spine_y0 + 0.01} {
            lappend slice_columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}
set slice_columns [lsort -real -index 0 $slice_columns]
if {[llength $slice_columns] != 4} {
    utl::error FLW 9 "[llength $slice_columns] slices in the south row, 4 expected"
}
foreach pair {0 1} {
    set west [lindex $slice_columns [expr {2 * $pair}] 1]
    set east [lindex $slice_columns [expr {2 * $pair + 1}] 0]
    set middle [expr {($west + $east) / 2.0}]
    fence_pair $block ingress_pair_$pair \
        [list [expr {$middle - $fan_width / 2.0}] $band_y1 [expr {$middle + $fan_width / 2.0}] $spine_y1] $pair
}
