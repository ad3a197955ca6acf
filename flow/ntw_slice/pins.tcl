# Slice pins: spine ports on the inner (north) edge, memory ports on the outer (south) edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Pins keep clear of the corners, which face the channels between slices.
set corner_clearance 2.16
set pin_depth 0.216

# Ports matching each pattern, bits in ascending order
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            utl::error FLW 901 "pins.tcl: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spreads the pins evenly over [from, to] on the tracks of one vertical layer.
proc place_row {names layer from to edge_y depth} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tracks [[[ord::get_db_block] findTrackGrid $tech_layer] getGridX]
    set offset [expr {[lindex $tracks 0] / double($dbu)}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set step [expr {($to - $from) / double([llength $names])}]
    if {$step < 2 * $pitch} {
        utl::error FLW 902 "pins.tcl: [llength $names] pins on $layer do not fit between $from and $to um"
    }
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $edge_y] \
            -pin_size [list $width $depth] -force_to_die_boundary
        incr index
    }
}

# Every bus runs in bit order from west to east. The north row's copies are mirrored
# about the x axis, which leaves this order as it is.
set west_end [expr {$die_x0 + $corner_clearance}]
set east_end [expr {$die_x1 - $corner_clearance}]
set middle [expr {($die_x0 + $die_x1) / 2}]

# Inner edge, M5: the ingress bus over the full width
set ingress [ports_in_order {ing_valid ing_credit ing_tag* ing_addr* ing_data*}]
place_row $ingress M5 $west_end $east_end $die_y1 $pin_depth

# Inner edge, M3: control, completions and test west of the clock, device reads and invalidates east
set spine_west [ports_in_order {cfg_apply cfg_enable cfg_bias_base* sts_* cpl_* test_mode scan_en scan_in* scan_out* rst_core_n}]
set spine_east [ports_in_order {drd_valid drd_credit drd_id* drd_addr* inv_valid inv_credit inv_done inv_page*}]
place_row $spine_west M3 $west_end [expr {$middle - 1.08}] $die_y1 $pin_depth
place_row {clk_core} M3 [expr {$middle - 0.5}] [expr {$middle + 0.5}] $die_y1 $pin_depth
place_row $spine_east M3 [expr {$middle + 1.08}] $east_end $die_y1 $pin_depth

# Outer edge: write channel on M5, read and completion channels on M3
set write_port [ports_in_order {mc_wr_valid mc_wr_ready mc_wr_last mc_wr_mask* mc_wr_addr* mc_wr_data*}]
set read_port [ports_in_order {mc_rd_valid mc_rd_ready mc_rd_id* mc_rd_user* mc_rd_addr* mc_rdc_valid mc_rdc_id* mc_rdc_data*}]
place_row $write_port M5 $west_end $east_end $die_y0 $pin_depth
place_row $read_port M3 $west_end $east_end $die_y0 $pin_depth

# Every port is placed exactly once by the rows above.
set listed [concat $ingress $spine_west $spine_east $write_port $read_port]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
    utl::error FLW 904 "pins.tcl: a port falls under two patterns"
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 903 "pins.tcl: ports without a place: [lrange $unplaced 0 9]"
}
