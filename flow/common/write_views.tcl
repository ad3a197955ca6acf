# Abstract and timing view of a placed or routed partition, one corner a session
#
# With several corners loaded the fast view takes the slow clock-to-output,
# which hides hold misses at the top, so each corner runs alone.

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)

read_db $::env(VIEW_DATABASE)
set libs [dict get [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typical "$::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)" \
    fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
    read_liberty $lib
}

# The SDC has no set_driving_cell, since a driver in the view would count the
# port's driving cell into every arc.
# A routed partition is timed on its built tree and extracted parasitics.
if {$::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(VIEW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Shapes grow by the default bloat factor of 10 until they merge, and with the
# ingress pins 0.249 um apart on the 145.584 um slice the grown shapes closed
# over every pin row: the top's wires into the M5 pins then shorted with the
# obstruction (325 violations left after detailed routing). Shapes within 1 um
# of the edges keep their own outline, and the inside is closed. The
# obstructions are then mended (abstract_obstructions.tcl): the pins' own
# metal is no obstruction, and M1 and M2 are closed.
if {$corner eq "slow"} {
    source $::env(PROJECT_ROOT)/flow/common/abstract_obstructions.tcl
    write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $out_dir/ntw_slice.lef
    abstract_obstructions::rewrite $out_dir/ntw_slice.lef {M1 M2}
}
write_timing_model -library_name ntw_slice_$corner $out_dir/ntw_slice_$corner.lib
