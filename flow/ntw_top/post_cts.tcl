# Slice clock delay, synchronizer pads, then the common steps after the tree

# Slice clock pins
# The tree builder balances each slice's clock pin against the insertion delay in
# the slice's timing view, which left the slices' registers 21 ps ahead of the
# top's at the slow corner (run T05), and their clock pins up to 20 ps apart
# (run T06). That came off the memory controllers' readys into the slices, which
# missed by up to 14 ps. Each slice's clock pin gets a buffer of its own, and
# the slices whose pins the clock still reaches early get more, up to five,
# until every pin lies within SLICE_CLOCK_LEVEL_PS of the latest at the slow corner.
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
foreach pin_name $slice_pins {
    set added 1
    while {$latest - [rising_arrival $pin_name] > $::env(SLICE_CLOCK_LEVEL_PS) && $added < 5} {
        delay_clock_pin $pin_name
        estimate_parasitics -placement
        incr added
    }
    utl::info FLW 932 "post_cts.tcl: $pin_name behind $added $::env(SLICE_CLOCK_BUFFER),\
        arrival [format %.1f [rising_arrival $pin_name]] ps, latest before [format %.1f $latest] ps"
}

# Synchronizer first stages
# In shift mode the test muxes put the sensor and control domains on the core
# clock, so their crossings become hold paths, which the functional constraints
# that repair reads leave untimed (-2.5 ps at the code synchronizer, run T05).
# A buffer ahead of each first stage pads them; the functional crossing is
# asynchronous and loses nothing by it.
foreach first_stage {u_registers.u_code_sync.first$_DFF_P_ u_sensor_if.u_enable_sync.first$_DFF_P_} {
    set data_pin [get_pins -quiet "$first_stage/D"]
    if {[llength $data_pin] != 1} {
        utl::error FLW 933 "post_cts.tcl: no data pin on $first_stage"
    }
    insert_buffer -buffer_cell $::env(SYNC_PAD_BUFFER) -load_pins $data_pin \
        -buffer_name sync_hold_pad -net_name sync_hold_pad
}

# Scan steps across the sensor clock
# The chain that holds the control and sensor flops steps from a control flop to
# a sensor flop and back (scan_stitch.tcl). In shift mode the test muxes put
# both domains on the scan clock, so each step is a hold path there; in
# functional mode the two clocks are asynchronous and have no hold check, so
# repair, which reads the functional constraints, leaves the steps unpadded:
# -12.3 ps at u_sensor_if.code_hold[0] in shift mode at the fast corner (run T08).
# Each step whose two flops lie on different clocks, one of them the sensor
# clock, gets SCAN_CROSSING_PADS buffers ahead of its scan input. Shift-mode
# setup had over 100 ps in hand on these steps.
proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}
set crossing_steps 0
foreach scan_pin [get_pins -quiet */SI] {
    set flop [get_cells -of_objects $scan_pin]
    set clock_pin [get_pins -quiet "[get_full_name $flop]/CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set capture [clock_names $clock_pin]
    set launch {}
    foreach start [get_fanin -to $scan_pin -startpoints_only] {
        if {[get_property $start is_clock]} {
            lappend launch {*}[clock_names $start]
        }
    }
    set launch [lsort -unique $launch]
    if {[llength $launch] == 0 || $launch eq $capture} {
        continue
    }
    if {("clk_sens" in $launch) == ("clk_sens" in $capture)} {
        continue
    }
    for {set pad 0} {$pad < $::env(SCAN_CROSSING_PADS)} {incr pad} {
        insert_buffer -buffer_cell $::env(SYNC_PAD_BUFFER) -load_pins $scan_pin \
            -buffer_name scan_hold_pad -net_name scan_hold_pad
    }
    incr crossing_steps
    utl::info FLW 937 "post_cts.tcl: [get_full_name $scan_pin] ([join $capture ,]) from [join $launch ,],\
        behind $::env(SCAN_CROSSING_PADS) $::env(SYNC_PAD_BUFFER)"
}
if {$crossing_steps == 0} {
    utl::error FLW 936 "post_cts.tcl: no scan step across the sensor clock found"
}

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
