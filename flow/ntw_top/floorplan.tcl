# Floorplan of ntw_top: two rows of four slices, the spine between them and the sensor

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Plan
set west_margin 16.2
set south_margin 5.4
set channel 6.48
set spine_height 70.2
set columns 4
# Sensor centre at 62% of the die width, on a 0.1 um grid, and halfway up the die
set sensor_centre [list [expr {round(6.2 * $die_width) / 10.0}] [expr {$die_height / 2.0}]]
set sensor_keepout 10.0

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Slices
# Slice k sits in column k mod 4, in the south row for k < 4 and mirrored in the north
# row otherwise. Its index is the last number in its instance name.
set slices {}
foreach inst [instances_of $block ntw_slice] {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        utl::error FLW 1 "slice instance [$inst getName] has no index"
    }
    lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 2 * $columns} {
    utl::error FLW 2 "expected [expr {2 * $columns}] slices, found [llength $slices]"
}

set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set north_y [expr {$south_margin + $slice_height + $spine_height}]

foreach entry $slices {
    lassign $entry index inst
    set column [expr {$index % $columns}]
    set x [expr {$west_margin + $column * ($slice_width + $channel)}]
    if {$index < $columns} {
        set y $south_margin
        set orient R0
    } else {
        set y $north_y
        set orient MX
    }
    # place_macro puts the pins on tracks, so a slice may land up to a pitch off.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Sensor
set sensors [instances_of $block thermal_sensor]
if {[llength $sensors] != 1} {
    utl::error FLW 3 "expected one thermal_sensor, found [llength $sensors]"
}
set sensor [lindex $sensors 0]
set sensor_width [expr {double([[$sensor getMaster] getWidth]) / $dbu}]
set sensor_height [expr {double([[$sensor getMaster] getHeight]) / $dbu}]
set sensor_x [expr {[lindex $sensor_centre 0] - $sensor_width / 2.0}]
set sensor_y [expr {[lindex $sensor_centre 1] - $sensor_height / 2.0}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0
$sensor setPlacementStatus FIRM

# Sensor keep-out
set sensor_box [$sensor getBBox]
set keepout [list \
    [expr {[$sensor_box xMin] - [to_dbu $sensor_keepout]}] \
    [expr {[$sensor_box yMin] - [to_dbu $sensor_keepout]}] \
    [expr {[$sensor_box xMax] + [to_dbu $sensor_keepout]}] \
    [expr {[$sensor_box yMax] + [to_dbu $sensor_keepout]}]]
odb::dbBlockage_create $block {*}$keepout

# Sensor routing blockage
# The blockage stops short of the sensor's edges by the depth of its deepest signal
# pin, so that the router can still reach the pins from outside.
set pin_depth 0
foreach mterm [[$sensor getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            set pin_depth [expr {max($pin_depth, $width, $height)}]
        }
    }
}
set inset [expr {$pin_depth + [to_dbu 0.1]}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [expr {[$sensor_box xMin] + $inset}] [expr {[$sensor_box yMin] + $inset}] \
        [expr {[$sensor_box xMax] - $inset}] [expr {[$sensor_box yMax] - $inset}]
}

# Rows
# Rows stay in the spine, the four margins and the channels between slices, so
# that the pass-through bus, which runs over the south row, finds rows for its
# centre stage and repeaters in the channels. Each slice and the sensor
# keep-out are taken out.
set blocked [list $keepout]
foreach entry $slices {
    set box [[lindex $entry 1] getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pieces shorter than 20 sites are dropped.
set row_number 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach rect $blocked {
        lassign $rect x0 y0 x1 y1
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$end <= $x0 || $start >= $x1} {
                lappend kept $piece
                continue
            }
            if {$start < $x0} {
                lappend kept [list $start $x0]
            }
            if {$end > $x1} {
                lappend kept [list $x1 $end]
            }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set origin_x [lindex [$row getOrigin] 0]
    set origin_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece start end
        set first [expr {int(ceil(double($start - $origin_x) / $site_width))}]
        set last [expr {int(floor(double($end - $origin_x) / $site_width))}]
        if {$last - $first < 20} {
            continue
        }
        odb::dbRow_create $block "ROW_cut_$row_number" $site \
            [expr {$origin_x + $first * $site_width}] $origin_y $orient HORIZONTAL \
            [expr {$last - $first}] $site_width
        incr row_number
    }
}

