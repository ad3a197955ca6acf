# Scan chains by clock leaf, SRAM clock pins back onto the tree, constraints on the built tree, timing repair

source $::env(PROJECT_ROOT)/flow/common/scan_leaf_order.tcl

# SRAM clock pins
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from the
# parent of the leaf net nearest to it, so that it is clocked with the flops
# around it. Hung straight on that leaf net, a register file 14 um away took
# its clock pins' load onto the leaf, and 42 flops saw 117 ps of clock slew.
# Only a leaf that reaches the pin's former clock net through tree buffers and
# inverters alone is taken, so never one behind a clock gate.
proc ungated_leaf {net root_name} {
    while {[$net getName] ne $root_name} {
        set driver ""
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver $net_iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return 0
        }
        set input_net ""
        foreach inst_iterm [[$driver getInst] getITerms] {
            if {[$inst_iterm isInputSignal] && [$inst_iterm getNet] ne "NULL"} {
                set input_net [$inst_iterm getNet]
            }
        }
        if {$input_net eq ""} {
            return 0
        }
        set net $input_net
    }
    return 1
}

set block [ord::get_db_block]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    dict lappend sram_pins [[$iterm getInst] getName] $entry
}

set buffer_index 0
dict for {sram_name entries} $sram_pins {
    lassign [lindex $entries 0] first_iterm root_name
    lassign [$first_iterm getAvgXY] found pin_x pin_y

    # Nearest ungated leaf
    set best_driver ""
    set best_distance 1e12
    foreach net [$block getNets] {
        set driver ""
        set sinks 0
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver $net_iterm
            } elseif {[[$net_iterm getMTerm] getSigType] eq "CLOCK"
                      && ![[[$net_iterm getInst] getMaster] isBlock]} {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks == 0} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$distance < $best_distance && [ungated_leaf $net $root_name]} {
            set best_distance $distance
            set best_driver $driver
        }
    }
    if {$best_driver eq ""} {
        utl::error FLW 901 "no leaf clock net found for $sram_name"
    }

    # Own leaf buffer, a copy of that leaf's driver, beside the SRAM's clock pins
    set leaf_inst [$best_driver getInst]
    set parent_net ""
    foreach inst_iterm [$leaf_inst getITerms] {
        if {[$inst_iterm isInputSignal] && [$inst_iterm getNet] ne "NULL"} {
            set parent_net [$inst_iterm getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] clkbuf_sram_$buffer_index]
    set leaf_net [odb::dbNet_create $block clknet_sram_$buffer_index]
    $leaf_net setSigType CLOCK
    incr buffer_index
    $buffer setLocation [expr {round($pin_x) - 2000}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $parent_net
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $leaf_net
        }
    }
    foreach entry $entries {
        [lindex $entry 0] connect $leaf_net
    }
    puts "post_cts: $sram_name on [$buffer getName] beside its pins, fed from [$parent_net getName]\
        ([expr {$best_distance / 1000.0}] um from the nearest leaf)"
}
global_connect
detailed_placement

# Constraints on the built tree
# Port delays count from the registers' mean clock arrival once the tree
# stands, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
