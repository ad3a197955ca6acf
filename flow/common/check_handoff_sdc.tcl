# Reads a hand-off SDC on its level's netlist and writes back what the timer
# holds, in sign-off's units, for comparison with sign-off's own read

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Every message between the two markers is the SDC's.
puts "HANDOFF SDC BEGIN"
read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF SDC END"

set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_READ_BACK)
