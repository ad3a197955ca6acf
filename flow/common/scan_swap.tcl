# Scan flops in place of plain ones, before the grid and placement

set block [ord::get_db_block]
set enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
    set enable_port $::env(SCAN_ENABLE_PORT)
}

set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL"} {
    utl::error FLW 931 "scan_swap.tcl: no port $enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_bterm connect $enable_net
}

# ASAP7's scan flops have QN only, like the plain DFFHQN and DFFLQN, and none has an
# asynchronous set or reset, so those and the Q-output flops have no twin.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF} $master_name]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_(.*)$} $master_name -> edge drive library]} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [[ord::get_db] findMaster "SDF${edge}x${drive}_${library}"]
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }

    # The new instance takes the old one's name, so registers still pair by name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

if {[llength $refused]} {
    utl::error FLW 932 "scan_swap.tcl: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops now scan flops, SE on $enable_port"
