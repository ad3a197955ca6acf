# Hand-off SDC of one mode and corner: the project's mode SDC with every
# variable, expression and object query written out, for any timer
#
# Port budgets in the project's SDCs count from the register that the sign-off
# tool's helper finds nearest the clock's mean arrival, which no other timer
# can run. The register is taken instead from the constraints as sign-off read
# them at this corner, so the delays written here are the ones it timed.

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

namespace eval ::handoff {
    variable calls {}
    variable depth 0
    variable source_file [file normalize $::env(HANDOFF_SDC)]
}

# Reference registers of sign-off's session
set references {}
set effective [open $::env(HANDOFF_REFERENCES)]
foreach line [split [read $effective] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
        dict set references $clock $pin 1
    }
}
close $effective
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "sign-off's constraints give $clock more than one reference register: [dict keys $pins]"
    }
}

proc at_mean_arrival {clock} {
    if {![dict exists $::references $clock]} {
        error "sign-off's constraints have no port delay against a register of $clock"
    }
    return [list -clock $clock -reference_pin [get_pins [lindex [dict keys [dict get $::references $clock]] 0]]]
}

proc mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number that differs by corner and is not written out; use at_mean_arrival"
}

# The sign-off helper is replaced by the procs above. Any other file is read.
rename ::source ::handoff::real_source
proc ::source {args} {
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [string match */signoff/* [lindex $args end]]} {
        return
    }
    uplevel 1 [list ::handoff::real_source {*}$args]
}

# Recorded commands
# Each call is kept with its line in the mode SDC and its arguments as names,
# since the objects live only in this session.
proc ::handoff::line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::handoff::source_file} {
            return [dict get $frame line]
        }
    }
    error "a constraint was set from outside [file tail $::handoff::source_file]"
}

proc ::handoff::is_objects {word} {
    if {[llength $word] == 0} {
        return 0
    }
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_[A-Za-z_]+$} $item]} {
            return 0
        }
    }
    return 1
}

proc ::handoff::bus_width {} {
    variable widths
    if {![info exists widths]} {
        set widths {}
        foreach port [get_ports *] {
            if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
                dict incr widths $base
            }
        }
    }
    return $widths
}

# Ports as whole buses where every bit is in the list
proc ::handoff::port_names {ports} {
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict incr bits $base
        }
    }
    set written {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict get $bits $base] == [dict get [bus_width] $base]} {
            if {"$base\[*\]" ni $written} {
                lappend written "$base\[*\]"
            }
        } else {
            lappend written $name
        }
    }
    return $written
}

proc ::handoff::same_ports {ports others} {
    expr {[lsort [lmap port $ports { get_full_name $port }]] eq [lsort [lmap port $others { get_full_name $port }]]}
}

proc ::handoff::query {command names} {
    if {[llength $names] == 1} {
        set list [lindex $names 0]
        if {[regexp {^[A-Za-z0-9_]+$} $list]} {
            return "\[$command $list\]"
        }
    } else {
        set list [join $names]
    }
    return "\[$command {$list}\]"
}

proc ::handoff::objects {word} {
    set kinds {}
    foreach item $word {
        dict lappend kinds [sta::object_type $item] $item
    }
    set parts {}
    dict for {kind items} $kinds {
        switch $kind {
            Port {
                if {[same_ports $items [all_inputs]]} {
                    lappend parts {[all_inputs]}
                } elseif {[same_ports $items [all_outputs]]} {
                    lappend parts {[all_outputs]}
                } else {
                    lappend parts [query get_ports [port_names $items]]
                }
            }
            Pin { lappend parts [query get_pins [lsort -dictionary [lmap item $items { get_full_name $item }]]] }
            Instance { lappend parts [query get_cells [lsort -dictionary [lmap item $items { get_full_name $item }]]] }
            Net { lappend parts [query get_nets [lsort -dictionary [lmap item $items { get_full_name $item }]]] }
            Clock { lappend parts [query get_clocks [lsort -dictionary [lmap item $items { get_name $item }]]] }
            LibertyCell {
                # Library names change with the corner, so cells are found in any library.
                lappend parts [query get_lib_cells [lsort -unique [lmap item $items { string cat */ [get_name $item] }]]]
            }
            default { error "objects of kind $kind are not written out" }
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[list [join $parts]\]"
}

proc ::handoff::word {word} {
    if {[is_objects $word]} {
        return [objects $word]
    }
    if {[string is double -strict $word] && [regexp {[.eE]} $word]} {
        set number [string trimright [string trimright [format %.6f $word] 0] .]
        return [expr {$number eq "-0" ? 0 : $number}]
    }
    if {$word eq "" || [regexp {[\s\[\]\$\{\}\\";]} $word]} {
        return "{$word}"
    }
    return $word
}

proc ::handoff::record {command arguments} {
    if {$::handoff::depth == 0} {
        lappend ::handoff::calls [list [line] [join [concat $command [lmap word $arguments { word $word }]]]]
    }
}

set constraint_commands {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis
    set_logic_zero set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive
    set_input_transition set_load set_fanout_load set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow set_ideal_network
    set_ideal_latency set_ideal_transition set_clock_gating_check set_data_check set_operating_conditions
    set_wire_load_model set_wire_load_mode group_path unset_case_analysis unset_path_exceptions
    set_assigned_delay set_assigned_transition set_assigned_check set_resistance
}
foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [format {
        ::handoff::record %1$s $args
        incr ::handoff::depth
        try {
            uplevel 1 [list ::handoff::real_%1$s {*}$args]
        } finally {
            incr ::handoff::depth -1
        }
    } $command]
}

# The timer's own lookup of the SDC line stumbles over the wrappers' frames.
proc ::sta::sdc_file_line {} { return 1 }

source $::env(HANDOFF_SDC)

# Written file
# Comments and blank lines are kept where they stand. Each command of the mode
# SDC is replaced by the constraints it set, so assignments, the helper and
# branches not taken leave nothing.
set input [open $::env(HANDOFF_SDC)]
set lines [split [string trimright [read $input] \n] \n]
close $input

set output [open $::env(HANDOFF_OUT) w]
if {[regexp {^\s*#} [lindex $lines 0]]} {
    puts $output [lindex $lines 0]
}
puts $output "# [string totitle $::env(HANDOFF_CORNER)] corner, written out by make handoff from [file tail $::env(HANDOFF_SDC)]. Port delays"
puts $output "# count from the register that sign-off took as each clock's mean arrival at this corner."
set blank 0
set number 0
set pending ""
set first 0
foreach line $lines {
    incr number
    if {$pending eq "" && [regexp {^\s*$} $line]} {
        if {!$blank} {
            puts $output ""
        }
        set blank 1
        continue
    }
    if {$pending eq "" && [regexp {^\s*#} $line]} {
        if {$number == 1} {
            continue
        }
        puts $output [string trimleft $line]
        set blank 0
        continue
    }
    if {$pending eq ""} {
        set first $number
    }
    append pending $line \n
    if {![info complete $pending] || [regexp {\\$} $line]} {
        continue
    }
    foreach inner [lrange [split $pending \n] 1 end] {
        if {[regexp {^\s*#} $inner]} {
            puts $output [string trimleft $inner]
        }
    }
    foreach call $::handoff::calls {
        lassign $call at text
        if {$at >= $first && $at <= $number} {
            puts $output $text
            set blank 0
        }
    }
    set pending ""
}
if {$pending ne ""} {
    error "[file tail $::env(HANDOFF_SDC)] ends inside a command"
}

# Sign-off times the layout with its clock trees built.
if {!$blank} {
    puts $output ""
}
puts $output "# Clock trees"
puts $output "set_propagated_clock \[all_clocks\]"
close $output
