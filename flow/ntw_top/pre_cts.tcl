# Clock tree set-up of the top: the port register regions go, then the common steps

# Port register regions
# The regions hold the pass-through stages, the ingress port register and the
# two column-pair fan-out registers while the cells are placed (port_regions.tcl). The legalizer keeps
# every cell outside a region's group out of its box, so the tree's buffers for
# those stages sat in the edge rows south of the slices and in the spine, with
# wires of up to 120 um between levels (run T08). The west stage's registers were
# then clocked up to 137 ps after the mean of the port registers at the slow
# corner, and 159 register clock pins broke the slew limit at the typical corner.
# The registers are legal where placement left them and stay there; without the
# regions, the tree's and repair's buffers can sit beside them.
set block [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    utl::info FLW 941 "pre_cts.tcl: region [$region getName] removed before the clock tree"
    odb::dbRegion_destroy $region
}
if {[llength $regions] != 6} {
    utl::error FLW 942 "pre_cts.tcl: [llength $regions] register regions found, 6 expected"
}

source $::env(PROJECT_ROOT)/flow/common/pre_cts.tcl
