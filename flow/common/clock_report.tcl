# Clock tree figures of one level at one corner

# Arrival of each pin's rising edge, midway between early and late, from the clock's edge
# A pin's own arrival properties take the worst over every clock and path that reaches it
# (the divider's flop passes clk_core on as data to the clk_ctrl registers), so we read the
# clock's own line of report_arrival instead.
proc clock_figures {clock pins} {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set arrivals {}
    set early {}
    set late {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> pin_early pin_late]
            || ![string is double -strict $pin_early] || ![string is double -strict $pin_late]} {
            error "no rising arrival of $name at [get_full_name $pin]"
        }
        lappend early [expr {$pin_early - $edge}]
        lappend late [expr {$pin_late - $edge}]
        lappend arrivals [expr {($pin_early + $pin_late) / 2.0 - $edge}]
    }
    set count [llength $arrivals]
    if {$count == 0} {
        return [dict create count 0]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    return [dict create count $count min $low max $high \
        mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}] skew [expr {$high - $low}] \
        early [tcl::mathfunc::min {*}$early] late [tcl::mathfunc::max {*}$late]]
}

proc figure_line {label figures} {
    if {[dict get $figures count] == 0} {
        return [format "%-34s %6d" $label 0]
    }
    dict with figures {
        return [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $min $mean $max $skew $early $late]
    }
}

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set faults {}

# Design
if {[file extension $::env(CLOCK_DATABASE)] eq ".odb"} {
    read_db $::env(CLOCK_DATABASE)
} else {
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CLOCK_DATABASE)
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Macro clock pins, grouped by master
set macro_pins [dict create]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    lappend macros [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            dict lappend macro_pins [$master getName] $pin
        }
    }
}

# Figures per clock
set lines {}
set figures_out {}
lappend lines [format "%-34s %6s %8s %8s %8s %8s %8s %8s" "clock, sinks" pins min mean max skew early late]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set leaf_sinks [dict create]
    # all_registers also lists registers of clocks derived from this one, so each pin's own clocks decide.
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        if {[get_full_name [get_cells -of_objects $pin]] in $macros
            || [lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
            continue
        }
        lappend registers $pin
        dict incr leaf_sinks [get_full_name [get_nets -of_objects $pin]]
    }
    set falling 0
    foreach pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
            incr falling
        }
    }
    if {$falling > 0} {
        lappend faults "$name has $falling falling-edge registers, which this report does not time"
    }
    set figures [clock_figures $clock $registers]
    lappend lines [figure_line "$name, registers" $figures]
    if {[dict get $figures count] == 0} {
        lappend faults "$name reaches no register"
        continue
    }
    set widest [tcl::mathfunc::max {*}[dict values $leaf_sinks]]
    dict set figures leaf_fanout $widest
    # A net that clocks hundreds of registers means that no tree was built on this clock.
    if {$widest > 200} {
        lappend faults "$name has $widest registers on one net, so its tree is not built"
    }
    if {[dict get $figures min] < 0} {
        lappend faults "$name reaches a register [format %.1f [dict get $figures min]] ps before its edge"
    }
    dict set figures_out $name registers $figures

    dict for {master pins} $macro_pins {
        set reached {}
        foreach pin $pins {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
                lappend reached $pin
            }
        }
        if {[llength $reached]} {
            set macro_figures [clock_figures $clock $reached]
            lappend lines [figure_line "$name, $master pins" $macro_figures]
            dict set figures_out $name $master $macro_figures
        }
    }
}

# Skew between the levels
# A slice register's arrival is the top's arrival at the slice's clock pin plus the slice's own
# insertion delay, which the slice's report at the same corner gives. The top sees that pin
# through the slice's Liberty view, so flat timing gives the figure of the real netlists.
set between {}
if {$level eq "top" && [info exists ::env(CLOCK_SLICE_FIGURES)] && $::env(CLOCK_SLICE_FIGURES) ne ""} {
    set slice_figures {}
    if {[file readable $::env(CLOCK_SLICE_FIGURES)]} {
        set handle [open $::env(CLOCK_SLICE_FIGURES)]
        set slice_figures [read $handle]
        close $handle
    }
    if {![dict exists $slice_figures clk_core registers mean] || ![dict exists $figures_out clk_core ntw_slice mean]} {
        lappend faults "no slice insertion delay or slice clock pins to compare the levels with"
    } else {
        set slice_mean [expr {[dict get $figures_out clk_core ntw_slice mean] + [dict get $slice_figures clk_core registers mean]}]
        set between [expr {$slice_mean - [dict get $figures_out clk_core registers mean]}]
        lappend lines [format "clk_core at slice registers, mean %.1f ps; top registers, mean %.1f ps; between levels %.1f ps (port budgets allow %s)" \
            $slice_mean [dict get $figures_out clk_core registers mean] $between $::env(CLOCK_LEVEL_SKEW)]
    }
}

# Report
set handle [open $::env(CLOCK_FIGURES) w]
puts $handle $figures_out
close $handle

set handle [open $::env(CLOCK_REPORT) w]
puts $handle "Clock tree of $level at the $corner corner, ps, arrivals from the clock's rising edge"
puts $handle "Database $::env(CLOCK_DATABASE), parasitics $parasitics"
puts $handle "min, mean, max and skew: midway between early and late arrival; early and late: derated extremes\n"
puts $handle [join $lines "\n"]
foreach fault $faults {
    puts $handle "FAULT $fault"
}
puts $handle ""
close $handle
report_clock_latency >> $::env(CLOCK_REPORT)
report_clock_skew >> $::env(CLOCK_REPORT)

foreach line $lines {
    puts "clock_report: $line"
}
foreach fault $faults {
    puts "clock_report: FAULT $fault"
}
set summary {}
dict for {name groups} $figures_out {
    dict with groups registers {
        lappend summary [format "%s %d registers %.0f to %.0f ps, skew %.0f" $name $count $min $max $skew]
    }
}
if {$between ne ""} {
    lappend summary [format "between levels %.0f ps by the slice's view" $between]
}
set verdict [expr {[llength $faults] ? "FAIL, [llength $faults] faults, first: [lindex $faults 0]" : "PASS"}]
puts "clock_report $level $corner: $verdict; [join $summary {; }]"
exit [expr {[llength $faults] ? 1 : 0}]
