# Clock tree set-up

# The platform's clock wire estimate is M2's resistance; the tree runs on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked them well
# ahead of the flops. We take their clock pins off the net here and hang each
# one on the register tree after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
