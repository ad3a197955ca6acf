# Slice macros: bias cache at the inner edge, write buffer in a row at the outer edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Outline
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set width [expr {$core_x1 - $core_x0}]
set die [$block getDieArea]
set outline_width [microns [$die dx]]
set outline_height [microns [$die dy]]
set aspect [expr {max($outline_width, $outline_height) / min($outline_width, $outline_height)}]
if {$aspect > $::env(SLICE_ASPECT_LIMIT)} {
    utl::error FLW 911 "floorplan.tcl: aspect [format %.3f $aspect] of the outline is over $::env(SLICE_ASPECT_LIMIT)"
}
puts "Slice outline [format %.3f $outline_width] x [format %.3f $outline_height] um, aspect [format %.3f $aspect]"

# Macros by master, in the order of their instance names
proc macros_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 912 "floorplan.tcl: [llength $found] instances of $master_name, $count expected"
    }
    lsort -dictionary $found
}
set bias_ways [macros_of fakeram_256x64 2]
set line_banks [macros_of fakeregfile_64x64 4]

# Origins go on a grid common to the sites and the M5 tracks in x, and to the rows
# and the M4 tracks in y, so that the macros' M4 pins lie on tracks.
set ::slice_grid_x 0.432
set ::slice_grid_y 2.16
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Channel sizing
# Every signal pin of two facing macros leaves its channel on M3 or M5, of whose
# tracks we count on half, the rest going to the cells' own wiring.
set track_share 0.5
set tech [ord::get_db_tech]
set ::slice_tracks_per_um [expr {$track_share * $dbu * \
    (1.0 / [[$tech findLayer M3] getPitch] + 1.0 / [[$tech findLayer M5] getPitch])}]
proc channel_width {master_name} {
    set wires 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr wires 2
        }
    }
    expr {ceil($wires / $::slice_tracks_per_um / $::slice_grid_x) * $::slice_grid_x}
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# A pair of macros whose pin edges (left in R0) face each other across a channel.
# Both origins go on a grid of grid_x, which must be a multiple of the common grid.
proc place_pair {names master_name centre_x y {grid_x 0}} {
    if {$grid_x == 0} {
        set grid_x $::slice_grid_x
    }
    lassign [size_of $master_name] macro_width macro_height
    set channel [channel_width $master_name]
    set x0 [snap [expr {$centre_x - $macro_width - $channel / 2}] $grid_x]
    set x1 [expr {$x0 + ceil(($macro_width + $channel) / $grid_x) * $grid_x}]
    set y [snap $y $::slice_grid_y]
    place_macro -macro_name [lindex $names 0] -location [list $x0 $y] -orientation MY -exact
    place_macro -macro_name [lindex $names 1] -location [list $x1 $y] -orientation R0 -exact
    puts "Pair [join $names { and }]: channel [format %.3f [expr {$x1 - $x0 - $macro_width}]] um at x [format %.3f [expr {$x0 + $macro_width}]]"
    list [expr {$x0 + $macro_width}] $y [expr {$x1}] [expr {$y + $macro_height}]
}

# Bias cache
# Both ways are read in the same cycle and compared together, so they face each
# other across one channel in the middle, just under the band of ingress registers.
set inner_band 10.8
lassign [size_of fakeram_256x64] ram_width ram_height
set bias_channel [place_pair $bias_ways fakeram_256x64 \
    [expr {$core_x0 + $width / 2}] [expr {$core_y1 - $inner_band - $ram_height}]]

# Write buffer
# Macros 0 and 1 pair up west and 2 and 3 east, so each bank sits under its own
# quarter of the memory port, with the drain logic in the channels and below the row.
# The four origins share one phase of the 2.16 um strap pitch (pdn.tcl), so that
# a strap of each rail can run over the middle of every register file, where
# the drop analysis feeds its supply bars.
set outer_band 10.8
set strap_pitch 2.16
set line_channels {}
lappend line_channels [place_pair [lrange $line_banks 0 1] fakeregfile_64x64 \
    [expr {$core_x0 + $width / 4}] [expr {$core_y0 + $outer_band}] $strap_pitch]
lappend line_channels [place_pair [lrange $line_banks 2 3] fakeregfile_64x64 \
    [expr {$core_x0 + 3 * $width / 4}] [expr {$core_y0 + $outer_band}] $strap_pitch]

# Halos
# The rows are cut by the same margins in the tap cell step.
foreach name [concat $bias_ways $line_banks] {
    set_macro_halo -macro_name $name -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    [$block findInst $name] setPlacementStatus FIRM
}

# Channel blockages
# The placer would fill the pin channels with unrelated logic, so they are held to
# half density, which leaves room for the pin escapes and the SRAM hold buffers.
# They are soft, so that legalisation accepts the row-end cells under them.
foreach channel [concat [list $bias_channel] $line_channels] {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity 50
    $blockage setSoft
}
