# Layout picture of a level: placement by unit, macros named, pins at the edges

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Cells and pins, no routing
# The pins' markers are drawn only with their names and nets shown, so the nets
# stay on with their wires and vias hidden (the names find no room at this
# scale). Pins are all that is drawn on the layers, so every layer takes the
# pins' colour, and the detailed view keeps cells smaller than a pixel.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/*" color orange
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Pin Names" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Units by highlight group (0 green, 1 yellow, 2 cyan, 3 magenta)
if {[$block getName] eq "ntw_top"} {
    set units {
        "pass-through stages" {u_passthrough.*}
        "ingress fan-out" {u_ingress.pair_*}
        "ingress port" {u_ingress.u_port.*}
        "completion and invalidate merge" {u_completion_merge.* u_invalidate_merge.*}
    }
} else {
    set units {
        "merge buffer" {u_merge.*}
        "drain" {u_drain.*}
        "read tracker" {u_tracker.* u_read_queue.*}
        "bias cache, refill, flip" {u_bias.* u_refill.* u_flip.*}
    }
}
set legend {}
set group 0
foreach {title patterns} $units {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                gui::highlight_inst [$inst getName] $group
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "no cell of $title ($patterns)"
    }
    lappend legend $title [lindex {green yellow cyan magenta} $group]
    incr group
}

# Placement blockages (the sensor's keep-out) in red
if {[select -type Blockage -highlight 4] > 0} {
    lappend legend "keep-out" red
}
lappend legend "pins" orange

# Macros named at their centres (g_way[1] reads "way 1")
proc microns {value} {
    ord::dbu_to_microns $value
}
set font [expr {round(6 + $::env(PICTURE_WIDTH) / 200.0)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set text [$inst getName]
    if {[regexp {g_([a-z]+)\\?\[([0-9]+)\\?\]} $text -> kind index]} {
        set text "$kind $index"
    }
    set box [$inst getBBox]
    add_label -position [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -color white -size $font $text
}

# Margins for the pin markers (2% of the die's longer side) and a legend line below
set die [$block getDieArea]
set x0 [microns [$die xMin]]
set y0 [microns [$die yMin]]
set x1 [microns [$die xMax]]
set y1 [microns [$die yMax]]
set margin [expr {0.03 * max($x1 - $x0, $y1 - $y0)}]
set pixel [expr {($x1 - $x0 + 2 * $margin) / $::env(PICTURE_WIDTH)}]
set legend_y [expr {$y0 - $margin - 1.2 * $font * $pixel}]
set x [expr {$x0 - $margin + 8 * $pixel}]
foreach {title colour} $legend {
    add_label -position [list $x $legend_y] -anchor "left center" -color $colour -size $font $title
    set x [expr {$x + (0.75 * $font * [string length $title] + 20) * $pixel}]
}

# save_image only warns when it cannot write
file delete -force $::env(PICTURE_FILE)
save_image -area [list [expr {$x0 - $margin}] [expr {$legend_y - 1.2 * $font * $pixel}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
    error "no picture written to $::env(PICTURE_FILE)"
}
