# Scan chains by clock leaf, slice clock delay, control clock source, synchronizer pads,
# then the common steps after the tree

source $::env(PROJECT_ROOT)/flow/common/scan_leaf_order.tcl

# Slice clock pins
# The tree builder balances each slice's clock pin against the insertion delay in
# the slice's timing view, which left the slices' registers 21 ps ahead of the
# top's at the slow corner (run T05), and their clock pins up to 20 ps apart
# (run T06). That came off the memory controllers' readys into the slices, which
# missed by up to 14 ps. Each slice's clock pin that the clock reaches more
# than half of SLICE_CLOCK_LEVEL_PS before a target gets buffers of its own, up
# to five, until it lies within SLICE_CLOCK_LEVEL_PS of the target at the slow
# corner.
#
# The pins' target follows from the top's registers: the slices' registers are
# clocked with the top's own. With one buffer a pin, the slices' registers were
# clocked 18.1 ps (slow corner) and 7.0 ps (fast) before the top's own (run
# T11, flat timing). The top's own timing counts its port budgets from the mean
# arrival at its own registers, since it sees the slices through their timing
# views, while flat timing counts them from the mean over every register, most
# of them in the slices. The two then split the write readys' window
# differently: the top's read +1.9 ps of hold where flat timing read -2.9 ps,
# and the top's output cpl_tag[1] missed setup by 2.3 ps flat where the top's
# own worst setup was +20.6 ps. Clocking the slices' registers with the top's
# makes both count from the same point, so that the top's repair sees the
# misses that flat timing sees. A target a fixed step after the latest pin did
# not hold from one tree to the next: 24 ps put the slices' registers 3.9 ps
# after the top's on one tree (run T17) and 36.2 ps after on another, where
# the mc_wr_ready inputs then missed flat setup by 62 ps (run T19).
proc rising_arrival {pin_name} {
    if {[catch {with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}} message]} {
        utl::error FLW 935 "post_cts.tcl: report_arrival at $pin_name: $message"
    }
    if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
        utl::error FLW 934 "post_cts.tcl: no rising clk_core arrival at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

proc delay_clock_pin {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(SLICE_CLOCK_BUFFER) -load_pins [get_pins $pin_name] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name slice_clock_delay -net_name slice_clock_delay
    [$iterm getNet] setSigType CLOCK
}

set slice_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ntw_slice"} {
        lappend slice_pins "[$inst getName]/clk_core"
    }
}
if {[llength $slice_pins] != 8} {
    utl::error FLW 931 "post_cts.tcl: [llength $slice_pins] slices found, 8 expected"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals {}
foreach pin_name $slice_pins {
    lappend arrivals [rising_arrival $pin_name]
}
set latest [tcl::mathfunc::max {*}$arrivals]
# The slices' registers take their clock SLICE_CLOCK_INSERTION_PS after the
# slice's pin on average, so the pins aim that much ahead of the top's
# registers' mean, or at the latest pin where that lies later: a buffer can
# only delay a pin.
set top_sum 0.0
set top_count 0
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
        set top_sum [expr {$top_sum + ($early + $late) / 2.0}]
        incr top_count
    }
}
if {$top_count == 0} {
    utl::error FLW 940 "post_cts.tcl: no top register with a rising clk_core arrival"
}
set top_mean [expr {$top_sum / $top_count}]
set target [expr {max($latest, $top_mean - $::env(SLICE_CLOCK_INSERTION_PS))}]
utl::info FLW 939 [format "post_cts.tcl: top registers at %.1f ps, latest slice pin at %.1f ps, pins aimed at %.1f ps" \
    $top_mean $latest $target]
foreach pin_name $slice_pins {
    # A pin within half a step of the target keeps the tree's own leaf.
    if {$target - [rising_arrival $pin_name] <= $::env(SLICE_CLOCK_LEVEL_PS) / 2.0} {
        utl::info FLW 932 "post_cts.tcl: $pin_name behind no buffer of its own,\
            arrival [format %.1f [rising_arrival $pin_name]] ps, target [format %.1f $target] ps"
        continue
    }
    delay_clock_pin $pin_name
    estimate_parasitics -placement
    set added 1
    while {$target - [rising_arrival $pin_name] > $::env(SLICE_CLOCK_LEVEL_PS) && $added < 5} {
        delay_clock_pin $pin_name
        estimate_parasitics -placement
        incr added
    }

    # Finer step
    # One buffer moves a pin by about 16 ps, so the last buffer takes the size
    # that brings the pin nearest the target (2 to 5 ps apart from size to size).
    set last_buffer [[[[ord::get_db_block] findITerm $pin_name] getNet] getFirstOutput]
    set last_inst [get_cells [[$last_buffer getInst] getName]]
    set best_master [get_name [get_lib_cells -of_objects $last_inst]]
    set best_gap [expr {abs($target - [rising_arrival $pin_name])}]
    foreach master $::env(SLICE_CLOCK_FINE_BUFFERS) {
        replace_cell $last_inst $master
        estimate_parasitics -placement
        set gap [expr {abs($target - [rising_arrival $pin_name])}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best_master $master
        }
    }
    replace_cell $last_inst $best_master
    estimate_parasitics -placement
    utl::info FLW 932 "post_cts.tcl: $pin_name behind $added buffers, the last $best_master,\
        arrival [format %.1f [rising_arrival $pin_name]] ps, target [format %.1f $target] ps"
}

# Divider's scan link
# The divider's output is the control clock's source, and its scan output
# shares that net. Reordered after the tree (scan_leaf_order.tcl), the chain
# took the divider's scan link to a flop far off: its output then drove
# 58.9 fF, and the control registers were clocked 400 ps later (1,522 against
# 1,126 ps, run T19), more than moving the divider up the core tree can take
# back. The scan inputs on that net get a buffer beside the divider, so that
# the clock net keeps its own load whatever the chain's order.
set divider_inst [[ord::get_db_block] findInst [get_full_name [get_cells {u_clock_reset.divider*}]]]
foreach output [$divider_inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
    }
    set scan_loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend scan_loads "[[$iterm getInst] getName]/SI"
        }
    }
    if {[llength $scan_loads]} {
        lassign [$output getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::env(CTRL_DATA_DELAY_BUFFER) -load_pins [get_pins $scan_loads] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name divider_scan -net_name divider_scan
        set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $scan_loads 0]]] -filter "direction == output"]]
        utl::info FLW 963 "post_cts.tcl: divider's scan link to [join $scan_loads {, }] behind a buffer"
    }
}

# Control clock source
# The control clock's tree starts behind the divider and its test mux, which the
# core tree reached at a leaf, so the control registers were clocked 370 ps after
# the core registers at the slow corner (1,212 against 813 to 842 ps, run T12),
# and every path between the two domains gave up that much of a shared edge. The
# divider's clock pin and the mux's core-clock input (shift mode) move to the
# core tree's net whose arrival lies that much earlier, and then get buffers
# until the control registers' mean lies within CTRL_CLOCK_LEVEL_PS of the core
# registers'.
proc clock_arrival_at {pin_name clock_name} {
    if {[catch {with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}}]} {
        return {}
    }
    if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

proc mean_register_arrival {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set arrival [clock_arrival_at [get_full_name $pin] $clock_name]
        if {$arrival ne {}} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 951 "post_cts.tcl: no register of $clock_name with a rising arrival"
    }
    expr {$sum / $count}
}

set block [ord::get_db_block]
set divider [get_cells -quiet {u_clock_reset.divider*}]
set ctrl_mux [get_cells -quiet {u_clock_reset.u_ctrl_clock_mux.u_cell}]
if {[llength $divider] != 1 || [llength $ctrl_mux] != 1} {
    utl::error FLW 952 "post_cts.tcl: the control clock divider or its mux is not found"
}
set divider_clock "[get_full_name $divider]/CLK"
set mux_core_input "[get_full_name $ctrl_mux]/A1"
set core_mean [mean_register_arrival clk_core]
set ctrl_mean [mean_register_arrival clk_ctrl]
set divider_arrival [clock_arrival_at $divider_clock clk_core]
if {$divider_arrival eq {}} {
    utl::error FLW 953 "post_cts.tcl: no rising clk_core arrival at $divider_clock"
}
set wanted [expr {$divider_arrival - ($ctrl_mean - $core_mean)}]
utl::info FLW 954 "post_cts.tcl: clk_core registers at [format %.1f $core_mean] ps, clk_ctrl registers at\
    [format %.1f $ctrl_mean] ps, divider clock at [format %.1f $divider_arrival] ps; source wanted at [format %.1f $wanted] ps"

# Buffers of the core tree near the divider that are not later than wanted, latest
# first. A far one would add an unbuffered wire: hung on a slice's clock buffer
# 400 um away, the control registers were clocked 176 ps later than before, not
# earlier. The wire and load of the moved pins add their own delay (21 ps on one
# build), so the next earlier buffer is tried while the control registers still
# come more than CTRL_CLOCK_LEVEL_PS after the core registers.
lassign [[$block findITerm $divider_clock] getAvgXY] found divider_x divider_y
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach reach {40 80 160} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lassign [$output getAvgXY] found x y
        if {hypot($x - $divider_x, $y - $divider_y) / $dbu > $reach} {
            continue
        }
        set arrival [clock_arrival_at "[$inst getName]/[[$output getMTerm] getName]" clk_core]
        if {$arrival ne {} && $arrival <= $wanted} {
            lappend candidates [list [$output getNet] $arrival]
        }
    }
    if {[llength $candidates]} {
        break
    }
}
if {![llength $candidates]} {
    utl::error FLW 955 "post_cts.tcl: no core tree buffer within 160 um of the divider arrives by [format %.1f $wanted] ps"
}
foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 5] {
    lassign $candidate source_net source_arrival
    foreach pin_name [list $divider_clock $mux_core_input] {
        set iterm [$block findITerm $pin_name]
        $iterm disconnect
        $iterm connect $source_net
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ctrl_mean [mean_register_arrival clk_ctrl]
    utl::info FLW 960 "post_cts.tcl: divider and test mux on [$source_net getName]\
        ([format %.1f $source_arrival] ps): clk_ctrl registers at [format %.1f $ctrl_mean] ps"
    if {$ctrl_mean - $core_mean <= $::env(CTRL_CLOCK_LEVEL_PS)} {
        break
    }
}
set added 0
while {$core_mean - $ctrl_mean > $::env(CTRL_CLOCK_LEVEL_PS) && $added < $::env(CTRL_CLOCK_MAX_BUFFERS)} {
    set iterm [$block findITerm $divider_clock]
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $::env(CTRL_CLOCK_BUFFER) -load_pins [get_pins [list $divider_clock $mux_core_input]] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ctrl_clock_delay -net_name ctrl_clock_delay
    [[$block findITerm $divider_clock] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set ctrl_mean [mean_register_arrival clk_ctrl]
    incr added
}
# Shift mode
# In shift mode the mux passes its core-clock input, which misses the divider's
# clock to output and its inverter, so the control registers came about 40 ps
# before the core registers there, and the control port's outputs missed hold
# by 44 ps in shift mode (first top on slice run S16). That input gets buffers
# until it lags the divided clock's input by no more than 5 ps.
set mux_divided_input "[get_full_name $ctrl_mux]/B1"
set divided_arrival [clock_arrival_at $mux_divided_input clk_core]
if {$divided_arrival eq {}} {
    utl::error FLW 961 "post_cts.tcl: no rising clk_core arrival at $mux_divided_input"
}
set shift_added 0
while {[clock_arrival_at $mux_core_input clk_core] < $divided_arrival - 5.0 && $shift_added < $::env(CTRL_CLOCK_MAX_BUFFERS)} {
    lassign [[$block findITerm $mux_core_input] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $::env(CTRL_CLOCK_BUFFER) -load_pins [get_pins $mux_core_input] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ctrl_shift_delay -net_name ctrl_shift_delay
    [[$block findITerm $mux_core_input] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr shift_added
}
utl::info FLW 962 "post_cts.tcl: the control mux's core input behind $shift_added more $::env(CTRL_CLOCK_BUFFER),\
    [format %.1f [clock_arrival_at $mux_core_input clk_core]] ps against [format %.1f $divided_arrival] ps at its divided input"
utl::info FLW 956 "post_cts.tcl: divider and test mux on [$source_net getName] ([format %.1f $source_arrival] ps)\
    behind $added $::env(CTRL_CLOCK_BUFFER); clk_ctrl registers at [format %.1f $ctrl_mean] ps,\
    clk_core registers at [format %.1f $core_mean] ps"

# Divider outputs other than the clock
# The divider now takes its clock about as much earlier as the control tree is
# deep, and its output also reaches core registers as data: ctl_phase and the
# next flop of its scan chain, which missed hold by 196 ps at the fast corner
# once the divider had moved. Each such load gets a chain of buffers, which
# repair may not remove, until its hold slack at the fast corner is
# CTRL_DATA_HOLD_PS. The loads that stay are the clock mux, the inverter
# towards it and the divider's own next-state logic.
proc min_slack_through {pin_name} {
    with_output_to_variable text {report_checks -path_delay min -scene fast -through [get_pins $pin_name] -digits 3}
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        utl::error FLW 957 "post_cts.tcl: no hold path through $pin_name"
    }
    return $slack
}
set divider_name [get_full_name $divider]
set mux_name [get_full_name $ctrl_mux]
set data_loads [dict create]
set nets [list [get_nets -of_objects [get_pins "$divider_name/QN"]]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {$cell_name eq $mux_name} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set toward_mux 0
        set own_state 0
        foreach output $outputs {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set load_cell [get_full_name [get_cells -of_objects $load]]
                if {$load_cell eq $mux_name} {
                    set toward_mux 1
                }
                if {$load_cell eq $divider_name} {
                    set own_state 1
                }
            }
        }
        if {$toward_mux && [regexp {^(INV|BUF)} [get_property $cell ref_name]]} {
            lappend nets [get_nets -of_objects [lindex $outputs 0]]
        } elseif {[string match divider_scan* $cell_name]} {
            # The scan link's own buffer, which must stay: its loads are padded.
            lappend nets [get_nets -of_objects [lindex $outputs 0]]
        } elseif {!$own_state} {
            dict lappend data_loads [get_full_name $net] [get_full_name $pin]
        }
    }
}
if {![dict size $data_loads]} {
    utl::error FLW 958 "post_cts.tcl: the divider drives no data load but itself"
}
dict for {net_name load_names} $data_loads {
    set added 0
    while {[tcl::mathfunc::min {*}[lmap load $load_names {min_slack_through $load}]] < $::env(CTRL_DATA_HOLD_PS)
           && $added < 40} {
        insert_buffer -buffer_cell $::env(CTRL_DATA_DELAY_BUFFER) -load_pins [get_pins $load_names] \
            -buffer_name divider_data_delay -net_name divider_data_delay
        set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $load_names 0]]] -filter "direction == output"]]
        estimate_parasitics -placement
        incr added
    }
    utl::info FLW 959 "post_cts.tcl: [join $load_names {, }] behind $added $::env(CTRL_DATA_DELAY_BUFFER),\
        hold slack [format %.1f [tcl::mathfunc::min {*}[lmap load $load_names {min_slack_through $load}]]] ps at the fast corner"
}

# Crossings of the sensor clock
# In shift mode the test muxes put the sensor, control and core domains on the
# scan clock, so every path between the sensor clock and another becomes a hold
# path there. In functional mode those clocks are asynchronous and have no hold
# check, so repair, which reads the functional constraints, leaves them
# unpadded: -2.5 ps at the code synchronizer (run T05, before its first pad),
# -12.3 ps on a scan step from a control flop into the sensor interface (run
# T08), and -7.3 ps at the code synchronizer behind one pad with the tree of run
# T09. Each register input, data or scan, that a register on the other side of
# the sensor clock reaches gets SENSOR_CROSSING_PADS buffers ahead of it, which
# repair may not remove. The functional crossings keep their bound of a control
# clock period (set_max_delay), which the pads leave far from binding, and
# shift-mode setup had over 100 ps in hand on them.
proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}
set padded_pins {}
foreach data_pin [get_pins -quiet {*/D */SI}] {
    set flop [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -quiet "[get_full_name $flop]/CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set capture [clock_names $clock_pin]
    if {[llength $capture] == 0} {
        continue
    }
    set launch {}
    foreach start [get_fanin -to $data_pin -startpoints_only] {
        if {[get_property $start is_clock]} {
            lappend launch {*}[clock_names $start]
        }
    }
    set launch [lsort -unique $launch]
    if {"clk_sens" in $capture} {
        set crossing [expr {[llength [lsearch -all -inline -not -exact $launch clk_sens]] > 0}]
    } else {
        set crossing [expr {"clk_sens" in $launch}]
    }
    if {!$crossing} {
        continue
    }
    set data_name [get_full_name $data_pin]
    for {set pad 0} {$pad < $::env(SENSOR_CROSSING_PADS)} {incr pad} {
        insert_buffer -buffer_cell $::env(SYNC_PAD_BUFFER) -load_pins [get_pins $data_name] \
            -buffer_name sensor_hold_pad -net_name sensor_hold_pad
        set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $data_name]] -filter "direction == output"]]
    }
    lappend padded_pins $data_name
    utl::info FLW 937 "post_cts.tcl: $data_name ([join $capture ,]) from [join $launch ,],\
        behind $::env(SENSOR_CROSSING_PADS) $::env(SYNC_PAD_BUFFER)"
}
# The synchronizers' first stages and at least one scan step each way are among them.
foreach expected {{u_registers.u_code_sync.first$_DFF_P_/D} {u_sensor_if.u_enable_sync.first$_DFF_P_/D}} {
    if {$expected ni $padded_pins} {
        utl::error FLW 933 "post_cts.tcl: $expected is not among the sensor crossings"
    }
}
if {[llength [lsearch -all -glob $padded_pins */SI]] < 2} {
    utl::error FLW 936 "post_cts.tcl: fewer than two scan steps across the sensor clock found"
}
utl::info FLW 938 "post_cts.tcl: [llength $padded_pins] register inputs across the sensor clock padded"

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
