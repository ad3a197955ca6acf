# Top pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The flow sources this file inside a proc, so the procs below share state in ::pins.
namespace eval pins {
    variable placed [dict create]
    variable pattern
    variable used
    array unset pattern
    array unset used
}
set pins::die_width $die_width
set pins::die_height $die_height
set pins::pin_length 0.3

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[dict exists $pins::placed $name]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Track pattern of a layer across the edge: first track and pitch, in um
proc track_pattern {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    return [list [expr {[lindex $positions 0] / $scale}] \
        [expr {([lindex $positions 1] - [lindex $positions 0]) / $scale}]]
}

foreach layer_name {M4 M5 M6 M7} {
    set pins::pattern($layer_name) [track_pattern $layer_name]
}

# Nearest free track of a layer to a position, within [low, high]
proc free_track {layer_name position low high} {
    lassign $pins::pattern($layer_name) first pitch
    set position [expr {min(max($position, $low), $high)}]
    set nearest [expr {round(($position - $first) / $pitch)}]
    for {set distance 0} {$distance < 100000} {incr distance} {
        set inside 0
        foreach index [list [expr {$nearest - $distance}] [expr {$nearest + $distance}]] {
            set track [expr {$first + $index * $pitch}]
            if {$track < $low || $track > $high} {
                continue
            }
            set inside 1
            if {![info exists pins::used($layer_name,$index)]} {
                set pins::used($layer_name,$index) 1
                return [format %.4f $track]
            }
        }
        if {!$inside && $distance > 0} {
            break
        }
    }
    utl::error FLW 10 "no free $layer_name track between $low and $high um"
}

proc put_pin {name edge layer_name position} {
    set die_width $pins::die_width
    set die_height $pins::die_height
    set pin_length $pins::pin_length
    set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
    set width [expr {double($width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    switch $edge {
        west  {set location [list 0.0 $position]; set size [list $pin_length $width]}
        east  {set location [list $die_width $position]; set size [list $pin_length $width]}
        south {set location [list $position 0.0]; set size [list $width $pin_length]}
        north {set location [list $position $die_height]; set size [list $width $pin_length]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    dict set pins::placed $name $edge
}

# Ports spread evenly over [low, high] of an edge, alternating between two layers
proc spread {names edge layers low high} {
    set count [llength $names]
    if {$count == 0} {
        utl::error FLW 11 "no ports to place on the $edge edge between $low and $high um"
    }
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set target [expr {$low + ($index + 0.5) * $step}]
        put_pin $name $edge $layer_name [free_track $layer_name $target $low $high]
        incr index
    }
}

# Edge spans
# The slice rows and the spine set the spans on the west and east edges.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntw_slice"} {
        set box [$inst getBBox]
        lappend slice_boxes [list [$inst getName] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMax]) / $dbu}]]
    }
}
set spine_low 0.0
set spine_high $die_height
foreach box $slice_boxes {
    lassign $box name x0 y0 x1 y1
    if {$y1 <= $die_height / 2.0} {
        set spine_low [expr {max($spine_low, $y1)}]
    } else {
        set spine_high [expr {min($spine_high, $y0)}]
    }
}
set edge_margin 0.5

# West and east edges
# Every west and east port other than the pass-through lies within the spine's
# height, on alternate M4 and M6 tracks: spread over the whole edge, these ports
# funnelled into the spine through the 16.2 um margin beside the slices, and
# global routing overflowed there on 914 of 981 congested gcells. The spine's
# span of the west edge then holds 680 pins, so the pass-through pins take the
# 60 um just below it on both edges, beside the outer register stages, which
# stand in the band along the spine's south edge (port_regions.tcl).
set pass_span 60.0
spread [ports_matching {pt_in_*}] west {M4 M6} [expr {$spine_low - $pass_span}] [expr {$spine_low - $edge_margin}]
set west_ports [concat [ports_matching {clk_* rst_* test_mode scan_en scan_in* scan_out* ing_*}] \
    [ports_matching {cpl_* ctl_*}]]
spread $west_ports west {M4 M6} [expr {$spine_low + $edge_margin}] [expr {$spine_high - $edge_margin}]
spread [ports_matching {pt_out_*}] east {M4 M6} [expr {$spine_low - $pass_span}] [expr {$spine_low - $edge_margin}]
spread [ports_matching {drd_* inv_*}] east {M4 M6} [expr {$spine_low + $edge_margin}] [expr {$spine_high - $edge_margin}]

# Memory controller and slice scan ports
# Each port goes over the slice pin that it drives or is driven by, so that the
# connection runs straight across the margin. A slice pin on M5 keeps its track,
# others take the nearest free M7 track.
foreach box $slice_boxes {
    lassign $box inst_name x0 y0 x1 y1
    regexp {(\d+)\D*$} $inst_name -> k
    set edge [expr {$y1 <= $die_height / 2.0 ? "south" : "north"}]
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend chains "scan_slice_in\\\[[expr {8 * $k + $chain}]\\\]" "scan_slice_out\\\[[expr {8 * $k + $chain}]\\\]"
    }
    set unmatched {}
    foreach name [ports_matching [concat [list "mc${k}_*"] $chains]] {
        set net [[$block findBTerm $name] getNet]
        set slice_pin {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] getName] eq $inst_name} {
                    set slice_pin $iterm
                    break
                }
            }
        }
        if {$slice_pin eq {}} {
            lappend unmatched $name
            continue
        }
        set pin_box [$slice_pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set pin_layer [[lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set layer_name [expr {[$pin_layer getName] eq "M5" ? "M5" : "M7"}]
        put_pin $name $edge $layer_name [free_track $layer_name $x $x0 $x1]
    }
    if {[llength $unmatched]} {
        spread $unmatched $edge {M5 M7} $x0 $x1
    }
}

# Every port has a place
set left [ports_matching {*}]
if {[llength $left]} {
    utl::error FLW 12 "[llength $left] ports have no side, such as [lindex $left 0]"
}
