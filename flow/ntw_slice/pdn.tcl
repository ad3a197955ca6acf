# Slice power grid: M1 and M2 rails, M5 straps that are also the pins the top joins

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M5 straps run the full height of the slice, also over the SRAMs, whose
# obstructions end at M4.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The register files draw their current along M4 bars from the middle, so the
# straps come every 2.16 um and the pair of straps is centred on the middle of
# every register file, which floorplan.tcl puts on one phase of the pitch. At
# 5.4 um they dropped 1.0%, at 2.16 um with straps 1.1 um from their middles
# 0.44%, and within 0.62 um 0.39% (run S07).
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set phases {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x0}]
        lappend phases [format %.3f [expr {fmod($middle, $strap_pitch)}]]
    }
}
set phases [lsort -unique $phases]
if {[llength $phases] != 1} {
    utl::error FLW 922 "pdn.tcl: the register files' middles lie on phases {$phases} of the strap pitch, one expected"
}
set strap_offset [expr {fmod([lindex $phases 0] - $strap_width - $strap_spacing / 2.0 + $strap_pitch, $strap_pitch)}]
puts "M5 straps every $strap_pitch um from [format %.3f $strap_offset] um"
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# The default via arrays need no cut pitch here: their V4 cuts stand 34 nm apart,
# against the kit's least spacing of 33 nm. Only V6 and above need a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grids
# The SRAMs' supply pins are M4 bars across the whole macro; the grid joins them to
# the M5 straps above with one via array at each crossing.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
if {![llength $sram_masters]} {
    utl::error FLW 921 "pdn.tcl: no SRAM found"
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {1.08 0.54 1.08 0.54} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
