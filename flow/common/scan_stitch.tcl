# Scan chains by location, chain c from scan_in[c] to scan_out[c]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
    set enable_port $::env(SCAN_ENABLE_PORT)
}

# First global placement
# The pins are placed by the floorplan, so the flow skips this placement; chains are
# ordered by where the cells land, so we place them here without timing.
set placed 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        incr cells
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}
if {$placed < $cells / 2} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Drivers and loads through buffers and inverters
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc driver_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return {none}
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list inst $inst]
        }
        set net [[$inst getFirstInput] getNet]
    }
    return {none}
}
proc data_loads {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend found port
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[is_repeater $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}
proc clock_net {inst} {
    set source [driver_source [$inst findITerm CLK]]
    lindex $source 1
}

# Clock domain of a flop: its clock traced back through clock gates to a port
# or to the cell that makes the clock (a divider's clock mux, say)
proc clock_root {inst} {
    set source [driver_source [$inst findITerm CLK]]
    while {[lindex $source 0] eq "inst"
           && [regexp {^ICG} [[[lindex $source 1] getMaster] getName]]} {
        set source [driver_source [[lindex $source 1] findITerm CLK]]
    }
    if {[lindex $source 0] eq "inst"} {
        return [[lindex $source 1] getName]
    }
    return [lindex $source 1]
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] < $chain_count} {
    utl::error FLW 941 "scan_stitch.tcl: [llength $flops] scan flops for $chain_count chains"
}

# Synchronizer first stages
# A chain must not end on one, or its unsettled value would reach a port. A flop
# counts as one if its data comes from a port, a macro or a flop on another clock
# net, and its output goes to the data pin of exactly one flop; extra matches only
# move a chain's last flop.
set first_stages {}
foreach flop $flops {
    set source [driver_source [$flop findITerm D]]
    set from_outside 0
    if {[lindex $source 0] eq "port"} {
        set from_outside 1
    } elseif {[lindex $source 0] eq "inst"} {
        set driver [lindex $source 1]
        if {[[$driver getMaster] getType] eq "BLOCK"} {
            set from_outside 1
        } elseif {[regexp {^SDF[HL]} [[$driver getMaster] getName]]
                  && [clock_net $driver] ne [clock_net $flop]} {
            set from_outside 1
        }
    }
    if {!$from_outside} {
        continue
    }
    set loads [data_loads [$flop findITerm QN]]
    if {[llength $loads] == 1 && [lindex $loads 0] ne "port"
        && [[lindex $loads 0] getMTerm] ne "NULL"
        && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [regexp {^SDF[HL]} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        lappend first_stages [$flop getName]
    }
}
puts "scan_stitch: [llength $first_stages] flops count as synchronizer first stages"

# Chains by stripes
# The scan pins sit on one edge. The flops are cut into stripes of equal count
# along that edge, and each chain runs away from the edge in the first half of
# its stripe and back in the second, so both of its ends are near its pins. A
# chain that ended across the die would pull port registers with it.
set die [$block getDieArea]
set first_pin [$block findBTerm "scan_in\[0\]"]
if {$first_pin eq "NULL" || ![llength [$first_pin getBPins]]} {
    utl::error FLW 947 "scan_stitch.tcl: no placed port scan_in\[0\]"
}
set pin_box [[lindex [$first_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
if {$pin_x < [$die xMin] + $die_width / 20 || $pin_x > [$die xMax] - $die_width / 20} {
    set along 1
    set away 0
    set away_sign [expr {$pin_x < [$die xMin] + $die_width / 2 ? 1 : -1}]
} else {
    set along 0
    set away 1
    set away_sign [expr {$pin_y < [$die yMin] + $die_height / 2 ? 1 : -1}]
}

set flop_domain [dict create]
set domain_count [dict create]
foreach flop $flops {
    set domain [clock_root $flop]
    dict set flop_domain [$flop getName] $domain
    dict incr domain_count $domain
}
set domain_order [lmap {domain count} [lsort -integer -decreasing -stride 2 -index 1 $domain_count] {
    set domain
}]
foreach domain $domain_order {
    puts "scan_stitch: clock domain $domain, [dict get $domain_count $domain] flops"
}

# Clock domains
# The chains are cut from the flops of the largest domain (the core clock). The
# flops of the other domains go into one chain, just before its last flop, with
# the second domain split around the rest: core, control, sensor, control, core.
# A chain then crosses only between the core clock and the control clock, which
# are related, and between the control clock and the sensor clock, whose
# crossings the constraints bound, and the scan ports meet only the core clock.
# A scan input from another domain is timed in functional mode too.
set main_domain [lindex $domain_order 0]
set main_flops {}
set minor_flops {}
foreach flop $flops {
    if {[dict get $flop_domain [$flop getName]] eq $main_domain} {
        lappend main_flops $flop
    } else {
        lappend minor_flops $flop
    }
}
proc by_place {flops along} {
    lmap entry [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] $along]}]] {
        lindex $entry 0
    }
}
set minor_order {}
if {[llength $minor_flops]} {
    set second [by_place [lmap flop $minor_flops {
        expr {[dict get $flop_domain [$flop getName]] eq [lindex $domain_order 1] ? $flop : [continue]}
    }] $along]
    set others [by_place [lmap flop $minor_flops {
        expr {[dict get $flop_domain [$flop getName]] ne [lindex $domain_order 1] ? $flop : [continue]}
    }] $along]
    set split [expr {([llength $second] + 1) / 2}]
    set minor_order [concat [lrange $second 0 [expr {$split - 1}]] $others [lrange $second $split end]]
    set minor_place [lindex [centre [lindex $minor_order [expr {[llength $minor_order] / 2}]]] $along]
}

set by_edge [lsort -integer -index 1 [lmap flop $main_flops {list $flop [lindex [centre $flop] $along]}]]
set total [llength $by_edge]

# Stripe sizes
# Shift time follows the longest chain, so the chain that takes the other
# domains' flops gets that many fewer of the main domain's. It is the chain whose
# stripe, cut evenly, holds the middle of those flops.
set minor_chain -1
if {[llength $minor_order]} {
    set minor_chain [expr {$chain_count - 1}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        if {$minor_place <= [lindex [lindex $by_edge $last] 1]} {
            set minor_chain $chain
            break
        }
    }
}
set grand [expr {$total + [llength $minor_order]}]
set stripe_first {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend stripe_first $first
    set size [expr {($chain + 1) * $grand / $chain_count - $chain * $grand / $chain_count}]
    if {$chain == $minor_chain} {
        set size [expr {$size - [llength $minor_order]}]
    }
    if {$size < 2} {
        utl::error FLW 948 "scan_stitch.tcl: chain $chain would hold $size flops of the main domain"
    }
    incr first $size
}
lappend stripe_first $total

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [lindex $stripe_first $chain]
    set last [expr {[lindex $stripe_first [expr {$chain + 1}]] - 1}]
    set stripe [lmap entry [lrange $by_edge $first $last] {lindex $entry 0}]

    # The tenth of the stripe nearest the pin edge is shared between the chain's
    # two ends, so that both ends lie near the pins even where the two halves
    # of the stripe reach the edge unequally. On the top, the pass-through
    # stripe's far half held no flop of the west margin, and its chain ended
    # 630 um from its scan output.
    set by_away [lsort -integer -increasing -index 1 \
        [lmap flop $stripe {list $flop [expr {$away_sign * [lindex [centre $flop] $away]}]}]]
    set near_count [expr {[llength $by_away] / 10}]
    set near [lsort -integer -increasing -index 1 \
        [lmap entry [lrange $by_away 0 [expr {$near_count - 1}]] {list [lindex $entry 0] [lindex [centre [lindex $entry 0]] $along]}]]
    set near_half [expr {[llength $near] / 2}]
    set start_flops [lmap entry [lrange $near 0 [expr {$near_half - 1}]] {lindex $entry 0}]
    set end_flops [lmap entry [lrange $near $near_half end] {lindex $entry 0}]
    set rest [lmap entry [lrange $by_away $near_count end] {lindex $entry 0}]
    set rest [lmap entry [lsort -integer -increasing -index 1 \
        [lmap flop $rest {list $flop [lindex [centre $flop] $along]}]] {lindex $entry 0}]

    set half [expr {[llength $rest] / 2}]
    set outward [lsort -integer -increasing -index 1 \
        [lmap flop [concat $start_flops [lrange $rest 0 [expr {$half - 1}]]] {list $flop [expr {$away_sign * [lindex [centre $flop] $away]}]}]]
    set inward [lsort -integer -decreasing -index 1 \
        [lmap flop [concat [lrange $rest $half end] $end_flops] {list $flop [expr {$away_sign * [lindex [centre $flop] $away]}]}]]
    set order [lmap entry [concat $outward $inward] {lindex $entry 0}]

    if {$chain == $minor_chain} {
        set order [concat [lrange $order 0 end-1] $minor_order [lrange $order end end]]
    }

    # Falling-edge flops shift first, so that no rising-edge flop passes a bit on
    # to one that takes it in the same cycle.
    set falling [lmap flop $order {expr {[regexp {^SDFL} [[$flop getMaster] getName]] ? $flop : [continue]}}]
    set rising [lmap flop $order {expr {[regexp {^SDFH} [[$flop getMaster] getName]] ? $flop : [continue]}}]
    set order [concat $falling $rising]

    set end [expr {[llength $order] - 1}]
    if {[[lindex $order $end] getName] in $first_stages} {
        for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $order $other]
            if {[$candidate getName] ni $first_stages
                && [dict get $flop_domain [$candidate getName]] eq $main_domain
                && [[$candidate getMaster] getName] eq [[[lindex $order $end] getMaster] getName]} {
                break
            }
        }
        if {$other < 0} {
            utl::error FLW 942 "scan_stitch.tcl: chain $chain can only end on a synchronizer first stage"
        }
        set moved [lindex $order $end]
        lset order $end [lindex $order $other]
        lset order $other $moved
    }
    lappend chains $order
}

# Chains to pins in the order of their scan_in pins along the edge
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 943 "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}
set pin_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        utl::error FLW 944 "scan_stitch.tcl: no placed port scan_in\[$chain\]"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_order [list $chain [expr {$along ? [$box yMin] : [$box xMin]}]]
}
set pin_order [lsort -integer -index 1 $pin_order]

set report {}
foreach stripe_chains $chains entry $pin_order {
    set chain [lindex $entry 0]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $stripe_chains {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $block $flop]
    }

    # The RTL ties scan_out low; the tie cell goes once the port leaves its net.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$out_bterm eq "NULL"} {
        utl::error FLW 945 "scan_stitch.tcl: no port scan_out\[$chain\]"
    }
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads] && ![llength [$old_net getBTerms]]} {
            foreach iterm [$old_net getITerms] {
                if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $out_bterm connect $previous
    lappend report [format "chain %d: %d flops, %s to %s" $chain [llength $stripe_chains] \
        [[lindex $stripe_chains 0] getName] [[lindex $stripe_chains end] getName]]
}

# Every scan flop has its shift input and enable.
set open {}
foreach flop $flops {
    foreach pin {SI SE} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} {
            lappend open "[$flop getName]/$pin"
        }
    }
}
if {[llength $open]} {
    utl::error FLW 946 "scan_stitch.tcl: [llength $open] scan pins open: [lrange $open 0 9]"
}

set report_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report_file [join $report "\n"]
close $report_file
puts "scan_stitch: [join $report "\nscan_stitch: "]"
