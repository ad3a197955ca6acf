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
set centre_half_width 25.0

set slice_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntw_slice"} {
        set slice_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        break
    }
}
set spine_y0 [expr {$south_margin + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]

# The port registers stay in the west and east margins and the pass-through's
# centre stage in the middle of the spine. Without them the placer pulled the
# east pass-through stage 168 um into the spine, and its path to the east pins
# missed by 199 ps. The regions are made here, after the scan flops have
# replaced the plain ones, because a replaced flop leaves its group.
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

fence_registers $block west_ports [list 0 0 $west_margin $die_height] {
    u_passthrough.west_q*
    u_ingress.u_port.*
    u_completion_merge.u_port.u_port.*
}
fence_registers $block east_ports \
    [list [expr {$die_width - $east_margin}] 0 $die_width $die_height] {
    u_passthrough.out_data*
    u_read_steer.u_port.*
    u_invalidate_merge.u_port.u_port.*
}
fence_registers $block pass_centre \
    [list [expr {$die_width / 2 - $centre_half_width}] $spine_y0 \
          [expr {$die_width / 2 + $centre_half_width}] $spine_y1] {
    u_passthrough.centre_q*
}
