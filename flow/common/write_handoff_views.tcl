# Timing view of the routed top's interface at one corner, and at the slow
# corner its abstract and the supply shapes that the abstract's pins are made of
#
# One corner runs in each session, as for the slice's views: with several
# loaded, the fast view takes the slow clock-to-output.

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DATABASE)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# The SDC has no set_driving_cell, since a driver in the view would count the
# port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

if {$corner eq "slow"} {
    # Abstract
    # Every layer in use is closed over the whole outline. The supply layers are
    # opened again from the shapes below when the hand-off LEF is written.
    write_abstract_lef -bloat_occupied_layers $out_dir/${design}_abstract.lef

    # Supply shapes on the top layers
    # The straps of each supply net, and the supply bars of the blocks placed in
    # the top (the sensor's VDDA and VSSA on M8), in microns.
    set block [ord::get_db_block]
    set layers $::env(HANDOFF_SUPPLY_LAYERS)
    set shapes [open $out_dir/${design}_supply.txt w]
    proc write_shape {shapes net layer box} {
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
        puts $shapes [format "%s %s %.4f %.4f %.4f %.4f" $net $layer [expr {double([$box xMin]) / $unit}] \
            [expr {double([$box yMin]) / $unit}] [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
    }
    foreach name $::env(HANDOFF_SUPPLY_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "the top has no supply net $name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
                    continue
                }
                write_shape $shapes $name [[$box getTechLayer] getName] $box
            }
        }
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] ni $layers} {
                    continue
                }
                write_shape $shapes $name [$layer getName] $rect
            }
        }
    }
    close $shapes
}
