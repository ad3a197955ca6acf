# Netlist of a placed database for the equivalence check

read_db $::env(EQCHECK_DB)

# Tap cells and other cells with only supply pins hold no logic and have no Liberty
# view, and eqcheck would refuse them, so they are left out of the netlist.
set physical {}
array set seen {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists seen($name)]} {
        continue
    }
    set seen($name) 1
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical $name
    }
}

puts "write_netlist: left out [join $physical {, }]"
if {[llength $physical]} {
    write_verilog -remove_cells $physical $::env(EQCHECK_NETLIST)
} else {
    write_verilog $::env(EQCHECK_NETLIST)
}
