# After global placement: port registers into their regions, then the scan chains

# Port registers
# Global placement does not hold the members of a region inside it, so each
# member is moved to the nearest point of its region's box here, and detailed
# placement legalizes it there.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set moved 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
            if {$new_x != $x || $new_y != $y} {
                $inst setLocation $new_x $new_y
                incr moved
            }
        }
    }
    utl::info FLW 6 "region [$region getName]: $moved instances moved inside"
}

source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
