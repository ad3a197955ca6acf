# Timing ECO on the routed database: laypnr repairs on extracted parasitics,
# routes the changed nets again and undoes a round that made things worse.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# Constraints on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
# Additions for the ECO alone, where a level names a file of them
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
    source $::env(ECO_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Hold buffers on the scan inputs
# Chain 4 of slice run S10 started behind nine hold buffers, 70 ps more than
# hold at the fast corner asks for in shift mode, and the top's functional
# constraints time scan_slice_in into the slices at the core clock, where the
# path then missed setup by 70 ps (run T07). Where ECO_SCAN_INPUTS names ports,
# the hold buffers between each of them and its first stage are taken out
# here, and the hold repair below puts back what the margin asks for.
proc scan_input_hold_buffers {port_pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match $port_pattern [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {![string match "BUF*" [[$inst getMaster] getName]]} {
                break
            }
            if {[string match "hold*" [$inst getName]]} {
                lappend found [$inst getName]
            }
            set out_net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set out_net [$iterm getNet]
                }
            }
            set net $out_net
        }
    }
    return $found
}
if {[info exists ::env(ECO_SCAN_INPUTS)] && $::env(ECO_SCAN_INPUTS) ne ""} {
    set scan_hold_buffers [scan_input_hold_buffers $::env(ECO_SCAN_INPUTS)]
    utl::info FLW 961 "eco.tcl: [llength $scan_hold_buffers] hold buffers on the inputs $::env(ECO_SCAN_INPUTS)"
    if {[llength $scan_hold_buffers]} {
        remove_fillers
        follow_edits
        remove_buffers [get_cells $scan_hold_buffers]
        set edit [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
        global_route -end_incremental
        utl::info FLW 962 "eco.tcl: hold buffers taken out: $edit"
    }
}

# Ports without a buffer
# Sign-off wants a buffer (or hold buffer) between every digital port and its
# logic. Scan stitching joins each scan_out to its chain's last flop, and repair
# may take a port's buffer out again: in run T25 scan_out[2] hung on a flop's
# own net and ing_data[461] met an AO32 gate. Where ECO_PORT_BUFFER names a
# buffer, each such port gets one at its pin here, held from the repair below.
proc eco_unbuffered_ports {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        set direction [$bterm getIoType]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {($direction eq "INPUT" && [$iterm isInputSignal] && ![regexp {^(BUF|HB)} $master])
                || ($direction eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|HB|TIE)} $master])} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

if {[info exists ::env(ECO_PORT_BUFFER)] && $::env(ECO_PORT_BUFFER) ne ""} {
    set bare_ports [eco_unbuffered_ports]
    utl::info FLW 970 "eco.tcl: [llength $bare_ports] ports without a buffer:\
        [lmap bterm $bare_ports {$bterm getName}]"
    if {[llength $bare_ports]} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        remove_fillers
        follow_edits
        foreach bterm $bare_ports {
            set name [$bterm getName]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
            set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
            if {[$bterm getIoType] eq "INPUT"} {
                set buffer [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
                    -location [list $x $y] -buffer_name port_eco -net_name port_eco]
            } else {
                set buffer [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins [get_ports $name] \
                    -location [list $x $y] -buffer_name port_eco -net_name port_eco]
            }
            set_dont_touch $buffer
            utl::info FLW 971 "eco.tcl: port $name given [get_full_name $buffer]"
        }
        set edit [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
        global_route -end_incremental
        utl::info FLW 972 "eco.tcl: port buffers placed and routed: $edit"
        if {[llength [eco_unbuffered_ports]]} {
            utl::error FLW 973 "eco.tcl: ports still without a buffer: [lmap bterm [eco_unbuffered_ports] {$bterm getName}]"
        }
    }
}

# Clock slew on the routed tree
# The tree is built on placement estimates. In slice run S09 the router took one
# gated leaf 80 um round a macro corner, and its registers saw 84 ps of clock
# slew at the slow corner where the tree had planned 35 ps. ECO_CLOCK_SLEW, where
# set, is the aim on register clock pins at the slow corner. A round that loses
# slack or breaks a limit is undone (in run S10 the only round was, since the
# routed tree met the aim already).
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
    log_cmd repair_clock_tree -max_slew $::env(ECO_CLOCK_SLEW) -max_skew $::env(ECO_CLOCK_SKEW) \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

# Port registers at the late end of the tree
# Sign-off bounds each port register's clock against the mean over the port
# registers, at 5% of the period. In run T16 three registers of the device-read
# port, behind the late leaves east of the sensor, lay 48.5 ps after that mean
# (limit 47.2 ps), and every leaf within 30 um of them was as late, so moving
# them to another leaf could not help. Where ECO_PORT_SKEW_PS is set, the clock
# buffers ahead of each port register whose rising clock arrives more than that
# after the mean (slow corner, midway between early and late, on extracted
# parasitics) take a faster size or threshold voltage; the repair below then
# sees the paths that this moves.
proc eco_rising_arrival {pin_name clock} {
    if {[catch {with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}} message]} {
        utl::error FLW 963 "eco.tcl: report_arrival at $pin_name: $message"
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc eco_port_registers {} {
    # Registers behind the core clock's data inputs and ahead of its data
    # outputs; resets, scan and test ports reach every register and are left out.
    set registers {}
    set groups {ing_* cpl_* mc* drd_* inv_* pt_in_* pt_out_*}
    set inputs [get_ports -filter "direction == input" $groups]
    set outputs [get_ports -filter "direction == output" $groups]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to $outputs -startpoints_only -flat]] {
        # Ports have no instance.
        if {[catch {get_full_name [get_property $pin instance]} name] || $name eq ""} continue
        lappend registers $name
    }
    set found {}
    set block [ord::get_db_block]
    foreach name [lsort -unique $registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lappend found $name
    }
    return $found
}

proc eco_port_arrivals {clock} {
    set arrivals {}
    foreach name [eco_port_registers] {
        set arrival [eco_rising_arrival $name/CLK $clock]
        if {$arrival ne ""} {
            dict set arrivals $name $arrival
        }
    }
    if {![dict size $arrivals]} {
        utl::error FLW 964 "eco.tcl: no port register clocked by $clock"
    }
    return $arrivals
}

# Clock buffers from a register's clock pin back towards the root, leaf first
proc eco_clock_buffers {register} {
    set block [ord::get_db_block]
    set buffers {}
    set net [[[$block findInst $register] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        lappend buffers [$inst getName]
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $buffers
}

# Faster buffers for a clock buffer: its own size and larger ones, at every Vt
proc eco_faster_masters {master_name} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return {}
    }
    set found {}
    set db [ord::get_db]
    foreach other [lrange $sizes [lsearch $sizes $size] end] {
        foreach other_vt {R L SL} {
            set name ${other}_ASAP7_75t_$other_vt
            if {$name eq $master_name} continue
            if {[$db findMaster $name] ne "NULL"} {
                lappend found $name
            }
        }
    }
    return $found
}

# Port registers more than limit after the mean: the clock buffers ahead of
# them are swapped, leaf first, for the faster buffer that clocks the worst of
# them earliest, as long as a swap gains at least 2 ps. The port registers'
# mean moves little, since they number over two thousand.
proc eco_port_skew {clock limit} {
    set block [ord::get_db_block]
    set arrivals [eco_port_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set late {}
    dict for {name arrival} $arrivals {
        if {$arrival - $mean > $limit} {
            lappend late $name
        }
    }
    utl::info FLW 965 [format "eco.tcl: %d port registers of %s, mean %.1f ps, %d more than %.1f ps after it" \
        [dict size $arrivals] $clock $mean [llength $late] $limit]
    set swaps {}
    set tried {}
    while {[llength $late] && [llength $swaps] < 40} {
        # The latest register's buffers not tried yet
        set worst_name ""
        set worst -1e30
        foreach name $late {
            set arrival [eco_rising_arrival $name/CLK $clock]
            if {$arrival > $worst} {
                set worst $arrival
                set worst_name $name
            }
        }
        if {$worst - $mean <= $limit} break
        set buffer ""
        foreach candidate [eco_clock_buffers $worst_name] {
            if {$candidate ni $tried} {
                set buffer $candidate
                break
            }
        }
        if {$buffer eq ""} {
            utl::warn FLW 966 [format "eco.tcl: %s at %.1f ps: every clock buffer ahead of it was tried" $worst_name $worst]
            break
        }
        lappend tried $buffer
        set inst [$block findInst $buffer]
        set original [[$inst getMaster] getName]
        set best_master $original
        set best $worst
        foreach master [eco_faster_masters $original] {
            $inst swapMaster [[ord::get_db] findMaster $master]
            set arrival [eco_rising_arrival $worst_name/CLK $clock]
            if {$arrival ne "" && $arrival < $best - 2.0} {
                set best $arrival
                set best_master $master
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best_master]
        if {$best_master ne $original} {
            lappend swaps [list $buffer $original $best_master]
            utl::info FLW 967 [format "eco.tcl: %s %s -> %s: %s from %.1f to %.1f ps" \
                $buffer $original $best_master $worst_name $worst $best]
        }
        set still {}
        foreach name $late {
            if {[eco_rising_arrival $name/CLK $clock] - $mean > $limit} {
                lappend still $name
            }
        }
        set late $still
    }
    if {[llength $late]} {
        utl::warn FLW 969 [format "eco.tcl: %d port registers still more than %.1f ps after the mean" [llength $late] $limit]
    }
    return $swaps
}

if {[info exists ::env(ECO_PORT_SKEW_PS)] && $::env(ECO_PORT_SKEW_PS) ne ""} {
    remove_fillers
    follow_edits
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set port_swaps [eco_port_skew clk_core $::env(ECO_PORT_SKEW_PS)]
    set edit [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    global_route -end_incremental
    utl::info FLW 968 "eco.tcl: [llength $port_swaps] clock buffers swapped: $edit"
}

# Repair
remove_fillers
log_cmd repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$::env(ECO_ARGS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
