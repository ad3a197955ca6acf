# Slice clock delay, synchronizer pads, then the common steps after the tree

# Slice clock pins
# The tree builder balances each slice's clock pin against the insertion delay in
# the slice's timing view, which left the slices' registers 21 ps ahead of the
# top's at the slow corner (run T05), and their clock pins up to 20 ps apart
# (run T06). That came off the memory controllers' readys into the slices, which
# missed by up to 14 ps. Each slice's clock pin gets a buffer of its own, and
# the slices whose pins the clock still reaches early get more, up to five,
# until every pin lies within SLICE_CLOCK_LEVEL_PS of a target at the slow corner.
#
# The target lies SLICE_CLOCK_LATER_PS after the latest pin. With one buffer a
# pin, the slices' registers were clocked 18.1 ps (slow corner) and 7.0 ps (fast)
# before the top's own (run T11, flat timing). The top's own timing counts its
# port budgets from the mean arrival at its own registers, since it sees the
# slices through their timing views, while flat timing counts them from the mean
# over every register, most of them in the slices. The two then split the write
# readys' window differently: the top's read +1.9 ps of hold where flat timing
# read -2.9 ps, and the top's output cpl_tag[1] missed setup by 2.3 ps flat
# where the top's own worst setup was +20.6 ps. Clocking the slices' registers with the top's makes both count
# from the same point, so that the top's repair sees the misses that flat
# timing sees.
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
foreach pin_name $slice_pins {
    delay_clock_pin $pin_name
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals {}
foreach pin_name $slice_pins {
    lappend arrivals [rising_arrival $pin_name]
}
set latest [tcl::mathfunc::max {*}$arrivals]
set target [expr {$latest + $::env(SLICE_CLOCK_LATER_PS)}]
foreach pin_name $slice_pins {
    set added 1
    while {$target - [rising_arrival $pin_name] > $::env(SLICE_CLOCK_LEVEL_PS) && $added < 5} {
        delay_clock_pin $pin_name
        estimate_parasitics -placement
        incr added
    }
    utl::info FLW 932 "post_cts.tcl: $pin_name behind $added $::env(SLICE_CLOCK_BUFFER),\
        arrival [format %.1f [rising_arrival $pin_name]] ps, target [format %.1f $target] ps"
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
