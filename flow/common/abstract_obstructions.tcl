# Obstructions of a partition's abstract, mended after write_abstract_lef
#
# The abstract keeps the partition's real shapes within 1 um of its edges
# (-edge_detail), so that the top's wires reach pins 0.249 um apart. Two
# things in it broke sign-off at the top (run T16):
# - Each pin's own metal was written again as an obstruction. A wire of the
#   top that ends on a pin then met that obstruction at the pin's inner end,
#   and sign-off's routing check read 10,252 end-of-line keep-out markers on
#   M5 where the router's own check read none. Obstruction rectangles that lie
#   inside a signal pin on the same layer are dropped here: the pin stands for
#   that metal.
# - M1 and M2 were open between the real shapes near the edges, and the top's
#   router ran 1,040 wire segments on M2 there; one broke M2 corner spacing
#   against the slice in the merged GDS. The partition's pins are on M3 and
#   M5, so M1 and M2 are closed over the whole outline.
# A first try closed M3 to M5 as well, with a window round each pin; the
# router then left 11,533 violations at the pins (run T18), since the pins lie
# 12 nm off the top's M5 tracks and the windows let the next track in.

namespace eval abstract_obstructions {}

proc abstract_obstructions::rewrite {lef_file closed_layers} {
    set handle [open $lef_file r]
    set text [read $handle]
    close $handle

    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        error "abstract_obstructions: no SIZE in $lef_file"
    }
    set start [string first "\n  OBS\n" $text]
    if {$start < 0} {
        error "abstract_obstructions: no OBS section in $lef_file"
    }
    set finish [string first "\n  END\n" $text $start]
    if {$finish < 0} {
        error "abstract_obstructions: OBS section without END in $lef_file"
    }

    # Signal pins' rectangles by layer, in buckets of 1 um along x
    set pins [dict create]
    set pin_count 0
    set pin ""
    set signal 0
    set layer ""
    foreach line [split [string range $text 0 $start] "\n"] {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set signal 1
            set layer ""
            continue
        }
        if {$pin eq ""} continue
        if {$line eq "  END $pin"} {
            set pin ""
            continue
        }
        if {[regexp {USE (POWER|GROUND) ;} $line]} {
            set signal 0
        }
        if {!$signal} continue
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        if {![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} continue
        for {set bucket [expr {int(floor($x0))}]} {$bucket <= int(floor($x1))} {incr bucket} {
            dict lappend pins "$layer $bucket" [list $x0 $y0 $x1 $y1]
        }
        incr pin_count
    }
    if {!$pin_count} {
        error "abstract_obstructions: no signal pin in $lef_file"
    }

    # Obstructions: closed layers first, then the rest without the pins' own metal
    set obs "  OBS\n"
    foreach layer $closed_layers {
        append obs "    LAYER $layer ;\n"
        append obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" 0 0 $width $height]
    }
    set layer ""
    set dropped 0
    set kept 0
    set written_layer ""
    foreach line [lrange [split [string range $text [expr {$start + 7}] $finish] "\n"] 0 end-1] {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        if {![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
            error "abstract_obstructions: unread line in the OBS section of $lef_file: $line"
        }
        if {$layer in $closed_layers} {
            incr dropped
            continue
        }
        set inside 0
        set key "$layer [expr {int(floor($x0))}]"
        if {[dict exists $pins $key]} {
            foreach rect [dict get $pins $key] {
                lassign $rect px0 py0 px1 py1
                if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
                    set inside 1
                    break
                }
            }
        }
        if {$inside} {
            incr dropped
            continue
        }
        if {$layer ne $written_layer} {
            append obs "    LAYER $layer ;\n"
            set written_layer $layer
        }
        append obs "$line\n"
        incr kept
    }
    append obs "  END\n"

    set text "[string range $text 0 $start]$obs[string range $text [expr {$finish + 7}] end]"
    set handle [open $lef_file w]
    puts -nonewline $handle $text
    close $handle
    utl::info FLW 971 "abstract_obstructions: $pin_count signal pin shapes; [join $closed_layers {, }] closed; $dropped obstruction rectangles dropped, $kept kept"
}
