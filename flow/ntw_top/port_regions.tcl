# Port register regions, after the scan flops have replaced the plain ones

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

# The pass-through bus runs over the south row. Its outer stages stay in the
# west and east margins beside that row, and its centre stage in the channel
# between slices 1 and 2, so that the repeaters between them find rows in the
# channels. With the centre stage in the spine, the bus and its repeaters
# squeezed through the 20 um of spine below the sensor, where 430 of 1,036
# congested gcells lay, and in the south margin they met the memory-port wires
# and buffers (5,400 congested gcells). Without regions the placer pulled the east
# stage 168 um into the spine, and its path to the east pins missed by 199 ps.
# The regions are made here, after the scan flops have replaced the plain ones,
# because a replaced flop leaves its group.
#
# The other port registers have no region. Their ports leave them 60% of the
# cycle, and held to the margin, or to 21.6 um beyond it, they piled up against
# the region's inner edge, where most of the congested gcells lay (560 of 904,
# then 590 of 1,459).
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

fence_registers $block west_pass [list 0 0 $west_margin $spine_y0] {
    u_passthrough.west_q*
}
fence_registers $block east_pass \
    [list [expr {$die_width - $east_margin}] 0 $die_width $spine_y0] {
    u_passthrough.out_data*
}

# Centre stage in the channel nearest the middle of the die in the south row
set channel_box {}
set best 1e9
set south_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntw_slice"} {
        set box [$inst getBBox]
        if {[$box yMax] / double($dbu) <= $spine_y0 + 0.01} {
            lappend south_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}
set south_edges [lsort -real -index 0 $south_edges]
for {set k 1} {$k < [llength $south_edges]} {incr k} {
    set x0 [lindex $south_edges [expr {$k - 1}] 1]
    set x1 [lindex $south_edges $k 0]
    set distance [expr {abs(($x0 + $x1) / 2.0 - $die_width / 2.0)}]
    if {$distance < $best} {
        set best $distance
        set channel_box [list $x0 $south_margin $x1 $spine_y0]
    }
}
if {$channel_box eq {}} {
    utl::error FLW 7 "no channel between the south row's slices"
}
fence_registers $block pass_centre $channel_box {
    u_passthrough.centre_q*
}
