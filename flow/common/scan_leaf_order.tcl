# Scan chains reordered by clock leaf, once the tree is built
#
# The chains are stitched by location before the tree exists, so most links
# joined two flops on different leaf buffers, up to the tree's 35 ps of skew
# apart, and hold repair put a buffer on nearly every link: about 7,300 in the
# slice at a 15 ps margin (run S09), which filled 4% of its rows. Each chain
# keeps its flops, its first and its last flop; the flops between are grouped
# by the net on their clock pin, the groups follow one another in the order of
# their members' mean place in the old chain, and within a group the old order
# stands. A link then crosses leaves only between groups. Falling-edge flops
# stay ahead of rising-edge ones.

if {[info exists ::scan_leaf_ordered]} {
    return
}
set ::scan_leaf_ordered 1

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 971 "scan_leaf_order.tcl: port $name has no net"
    }
    $bterm getNet
}

# The next scan input on a net, through buffers and pairs of inverters
proc next_scan_input {net} {
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF[HL]} $master]} {
                if {$inverted} {
                    utl::error FLW 977 "scan_leaf_order.tcl: an odd number of inverters ahead of [$inst getName]/SI"
                }
                return $iterm
            }
            if {[regexp {^BUF} $master]} {
                lappend nets [list [[$inst getFirstOutput] getNet] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend nets [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
            }
        }
    }
    return {}
}

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "none" : [$net getName]}
}

# The clock port or the cell that makes a flop's clock, through the tree's
# buffers and inverters and through clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell getFirstInput] getNet]
        } else {
            return [$cell getName]
        }
    }
    return none
}

# A flop may end a chain unless its data comes straight from a port or its output,
# scan input aside, feeds exactly one register's data pin, which is how a
# synchronizer's first stage looks. The test keeps some flops out that would do.
proc may_end_chain {flop} {
    if {![regexp {^SDFH} [[$flop getMaster] getName]]} {
        return 0
    }
    set d_net [[$flop findITerm D] getNet]
    if {$d_net ne "NULL" && [llength [$d_net getBTerms]]} {
        return 0
    }
    set data_loads 0
    set register_loads 0
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        incr data_loads
        if {[[$iterm getMTerm] getName] eq "D"} {
            incr register_loads
        }
    }
    expr {!($data_loads == 1 && $register_loads == 1)}
}

proc nearest_flop {flops port_net other {falling_first 0}} {
    set bterm [lindex [$port_net getBTerms] 0]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
    set best {}
    set best_distance {}
    foreach flop $flops {
        if {$flop eq $other} {
            continue
        }
        if {$falling_first} {
            if {![regexp {^SDFL} [[$flop getMaster] getName]]} {
                continue
            }
        } elseif {$other ne {} && ![may_end_chain $flop]} {
            continue
        }
        set box [$flop getBBox]
        set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        utl::error FLW 978 "scan_leaf_order.tcl: no flop may take the chain's end at [$bterm getName]"
    }
    return $best
}

# The first point on the way from a flop's output to a port from which the way
# serves the port alone: the port itself, or a buffer whose output
# reaches only the port, through more of them. Inverters are not followed, so the
# scan output keeps its polarity. Nothing that also drives other
# logic is moved: moving a buffer that drove both the port and functional loads
# changed 926 registers' next state (run S18).
proc port_load {net port_name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set out_net [[$inst getFirstOutput] getNet]
        set found [port_load $out_net $port_name]
        if {$found eq {}} {
            continue
        }
        set sinks [expr {[llength [$out_net getBTerms]] + [llength [lmap other [$out_net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]}]
        return [expr {$sinks == 1 ? $iterm : $found}]
    }
    return {}
}

set same_before 0
set same_after 0
set links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # The chain as stitched
    set flops {}
    set si [next_scan_input [scan_port_net "scan_in\[$chain\]"]]
    while {$si ne {}} {
        set flop [$si getInst]
        if {[llength $flops] > 100000} {
            utl::error FLW 972 "scan_leaf_order.tcl: chain $chain does not end"
        }
        lappend flops $flop
        set si [next_scan_input [[$flop findITerm QN] getNet]]
    }
    set count [llength $flops]
    if {$count < 3} {
        utl::error FLW 973 "scan_leaf_order.tcl: chain $chain holds $count flops"
    }
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    set out_net [scan_port_net "scan_out\[$chain\]"]
    if {$last_net ne $out_net && [next_scan_input $last_net] ne {}} {
        utl::error FLW 974 "scan_leaf_order.tcl: chain $chain does not end at scan_out\[$chain\]"
    }
    for {set index 1} {$index < $count} {incr index} {
        if {[clock_leaf [lindex $flops $index]] eq [clock_leaf [lindex $flops [expr {$index - 1}]]]} {
            incr same_before
        }
    }

    # Clock domains
    # A chain passes from one clock domain to another only where the stitch put it
    # (core, control, sensor, control, core at the top), so its flops are taken in
    # runs of one clock root, and each run is reordered within itself. Taken as a
    # whole, the top's chains put a sensor flop beside a core flop and its first
    # flop in the sensor's reset synchronizer (-898 ps, first top on slice S19).
    set runs {}
    set run {}
    set run_root {}
    foreach flop $flops {
        set root [clock_root $flop]
        if {[llength $run] && $root ne $run_root} {
            lappend runs $run
            set run {}
        }
        set run_root $root
        lappend run $flop
    }
    lappend runs $run

    # Ends
    # Each chain begins on the flop of its first run nearest its scan input pin and
    # ends on the flop of its last run nearest its scan output pin, among its
    # rising-edge flops that cannot be a synchronizer's first stage. Stitched
    # before the timing-driven placement had settled, one top chain ended 184 um
    # from scan_out[1] behind 300 ps of buffers (first top on slice run S16).
    set old_first [lindex $flops 0]
    set old_last [lindex $flops end]
    set first_run [lindex $runs 0]
    set last_run [lindex $runs end]
    set falling [expr {[llength [lmap flop $first_run {expr {[regexp {^SDFL} [[$flop getMaster] getName]] ? $flop : [continue]}}]] > 0}]
    set first [nearest_flop $first_run [scan_port_net "scan_in\[$chain\]"] {} $falling]
    set last [nearest_flop $last_run [scan_port_net "scan_out\[$chain\]"] $first]

    # Leaf groups within each run, the falling-edge flops ahead of the rising-edge ones
    set order [list $first]
    set place 0
    foreach run $runs {
        foreach edge {SDFL SDFH} {
            set members [dict create]
            set places [dict create]
            foreach flop $run {
                incr place
                if {$flop eq $first || $flop eq $last || ![string match $edge* [[$flop getMaster] getName]]} {
                    continue
                }
                set leaf [clock_leaf $flop]
                dict lappend members $leaf $flop
                dict lappend places $leaf $place
            }
            set keys {}
            dict for {leaf indexes} $places {
                set key [expr {[tcl::mathop::+ {*}$indexes] / double([llength $indexes])}]
                if {$leaf eq [clock_leaf $first]} {
                    set key -1
                } elseif {$leaf eq [clock_leaf $last]} {
                    set key [expr {$count + 1}]
                }
                lappend keys [list $leaf $key]
            }
            foreach entry [lsort -real -index 1 $keys] {
                lappend order {*}[dict get $members [lindex $entry 0]]
            }
        }
    }
    lappend order $last
    if {[llength $order] != $count} {
        utl::error FLW 975 "scan_leaf_order.tcl: chain $chain reordered to [llength $order] of $count flops"
    }

    # Stitch again: the first flop from the scan input's net, which may hold the
    # input's buffers, each other flop from the one before it, and the scan output
    # from the last flop
    set out_load [port_load [[$old_last findITerm QN] getNet] "scan_out\[$chain\]"]
    if {$out_load eq {} && $last ne $old_last} {
        utl::warn FLW 979 "scan_leaf_order.tcl: chain $chain: scan_out\[$chain\] shares a buffer with other logic, so the chain keeps its last flop"
        set order [concat [lmap flop [lrange $order 0 end-1] {expr {$flop eq $old_last ? $last : $flop}}] [list $old_last]]
        set last $old_last
    }
    set in_net [[$old_first findITerm SI] getNet]
    set first_si [$first findITerm SI]
    $first_si disconnect
    $first_si connect $in_net
    if {$last ne $old_last} {
        $out_load disconnect
        $out_load connect [[$last findITerm QN] getNet]
    }
    for {set index 1} {$index < $count} {incr index} {
        set flop [lindex $order $index]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        if {[clock_leaf $flop] eq [clock_leaf [lindex $order [expr {$index - 1}]]]} {
            incr same_after
        }
        incr links
    }
}
utl::info FLW 976 "scan_leaf_order.tcl: $links links, $same_before within one clock leaf before, $same_after after"
