# Timing of a netlist with each hardened block's own netlist and parasitics, one mode and corner a session

set label $::env(FLAT_LABEL)
set check $::env(FLAT_CHECK)

# Libraries
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Netlists
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)

# Parasitics, read again after the constraints
proc read_parasitics {} {
    read_spef $::env(FLAT_SPEF)
    if {$::env(FLAT_BLOCK_SPEF) eq ""} {
        return
    }
    foreach block [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {
        read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
    }
}

set blocks [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {$::env(FLAT_BLOCK_SPEF) ne "" && [llength $blocks] == 0} {
    error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_DESIGN)"
}
read_parasitics

# Constraints on the built tree
# The SDC's port budgets count from the registers' mean clock arrival only when it sees
# ::clock_tree_built, and its set_load is timed right only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Drivers without parasitics
# Unloaded and tied nets have none, but more than one net in twenty means that a SPEF
# did not match its netlist.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no annotation count in: $text"
}
set nets [llength [get_nets -hierarchical *]]
if {$unannotated > $nets / 20} {
    error "$unannotated of $nets nets have no parasitics"
}

# Slack
with_output_to_variable text {report_worst_slack -$check -digits 1}
if {![regexp {worst slack \S+ (\S+)} $text -> worst] || ![string is double -strict $worst] || $worst > 1e20} {
    error "no constrained path, or no worst slack in: $text"
}
with_output_to_variable text {report_tns -$check -digits 1}
if {![regexp {tns \S+ (\S+)} $text -> total] || ![string is double -strict $total]} {
    error "no total negative slack in: $text"
}
set failing [sta::endpoint_violation_count $check]
set figures [dict create label $label design $::env(FLAT_DESIGN) check $check worst $worst total $total \
    failing $failing unannotated $unannotated]

# Worst paths, overall and across the block boundaries
set report $::env(FLAT_REPORT)
set handle [open $report w]
puts $handle "$label: $check slack of $::env(FLAT_DESIGN), ps"
puts $handle "Netlists $::env(FLAT_NETLISTS)"
puts $handle "Parasitics $::env(FLAT_SPEF), blocks [expr {$::env(FLAT_BLOCK_SPEF) eq "" ? "by their Liberty" : "from $::env(FLAT_BLOCK_SPEF)"}]"
puts $handle "Constraints $::env(FLAT_SDC)"
foreach clock [all_clocks] {
    puts $handle "Clock [get_name $clock] period [get_property $clock period]"
}
puts $handle [format "Worst slack %.1f, total negative slack %.1f, failing endpoints %d, drivers without parasitics %d\n" \
    $worst $total $failing $unannotated]
close $handle
report_checks -path_delay $check -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

set worst_paths [dict create]
with_output_to_variable text {report_checks -path_delay $check -format summary -sort_by_slack -group_path_count 1 -digits 1}
dict set worst_paths all $text
if {[llength $blocks]} {
    set block_inputs [get_pins -of_objects $blocks -filter "direction == input"]
    set block_outputs [get_pins -of_objects $blocks -filter "direction == output"]
    foreach {name pins} [list into_blocks $block_inputs out_of_blocks $block_outputs] {
        with_output_to_variable text {
            report_checks -path_delay $check -through $pins -format summary -sort_by_slack -group_path_count 1 -digits 1
        }
        dict set worst_paths $name $text
        set handle [open $report a]
        puts $handle "\nWorst path [string map {_ { }} $name]"
        close $handle
        report_checks -path_delay $check -through $pins -sort_by_slack -format full_clock_expanded -digits 1 >> $report
    }
}

# Worst slack through each block's port groups
# A group is the ports of one name prefix (ing_, mc_, scan_) in one direction. A group
# without a constrained path is written as none; the table script knows which groups
# must have one in each mode.
if {[llength $blocks]} {
    set handle [open $report a]
    puts $handle "\nWorst $check slack through each block's port groups"
    foreach block $blocks {
        set block_name [get_full_name $block]
        set groups [dict create]
        foreach pin [get_pins -of_objects $block] {
            regexp {^[^_]*_?} [get_property $pin name] prefix
            dict lappend groups "$prefix [get_property $pin direction]" $pin
        }
        foreach group [lsort [dict keys $groups]] {
            lassign $group prefix direction
            set pins [dict get $groups $group]
            set worst_path ""
            foreach path [find_timing_paths -path_delay $check -through $pins -group_path_count 1] {
                if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
                    set worst_path $path
                }
            }
            set key $block_name/$prefix/$direction
            if {$worst_path eq ""} {
                dict set figures port_slack/$key none
                puts $handle [format "%-10s %-6s %-7s %5d pins  %9s" $block_name $prefix $direction [llength $pins] none]
                continue
            }
            set slack [format %.1f [get_property $worst_path slack]]
            set start [get_full_name [get_property $worst_path startpoint]]
            set end [get_full_name [get_property $worst_path endpoint]]
            dict set figures port_slack/$key $slack
            dict set figures port_path/$key "$start to $end"
            puts $handle [format "%-10s %-6s %-7s %5d pins  %9s  %s to %s" $block_name $prefix $direction \
                [llength $pins] $slack $start $end]
        }
    }
    close $handle
}

# Clock arrival at each level's registers
# The top's own timing sees a block's clock pin through the block's Liberty view, so only a
# flat session shows how far apart the levels' registers are clocked. The first clock of the
# SDC is the one that clocks the blocks.
if {[llength $blocks]} {
    set block_clock [get_name [lindex [all_clocks] 0]]
    set block_names [lmap block $blocks {get_full_name $block}]
    set top_arrivals {}
    set block_arrivals {}
    foreach pin [all_registers -rise_clock $block_clock -clock_pins -edge_triggered] {
        if {[get_name [get_property $pin clocks]] ne $block_clock} {
            continue
        }
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        if {[lindex [split [get_full_name $pin] /] 0] in $block_names} {
            lappend block_arrivals $arrival
        } else {
            lappend top_arrivals $arrival
        }
    }
    if {[llength $top_arrivals] && [llength $block_arrivals]} {
        set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
        set block_mean [expr {[tcl::mathop::+ {*}$block_arrivals] / [llength $block_arrivals]}]
        dict set figures clock_name $block_clock
        dict set figures clock_top_mean [format %.1f $top_mean]
        dict set figures clock_block_mean [format %.1f $block_mean]
        dict set figures clock_between [format %.1f [expr {$block_mean - $top_mean}]]
        set handle [open $report a]
        puts $handle [format "\n%s at %d top registers, mean %.1f ps; at %d block registers, mean %.1f ps" \
            $block_clock [llength $top_arrivals] $top_mean [llength $block_arrivals] $block_mean]
        close $handle
    }
}

# Slices' scan inputs in functional mode
# The top's functional constraints leave the paths from scan_slice_in untimed,
# since the slices' views have no modes. That holds only if, on both netlists,
# every register input these ports reach is the scan input of a flop whose scan
# enable the scan_en port drives, which functional mode holds at 0.
set proof_ports [expr {[info exists ::env(FLAT_SCAN_PROOF_PORTS)] ? $::env(FLAT_SCAN_PROOF_PORTS) : "scan_slice_in*"}]
if {[string match "func*" $label] && $::env(FLAT_BLOCK_SPEF) ne ""} {
    set sources [get_ports -quiet $proof_ports]
    if {[llength $sources] == 0} {
        error "no port matches $proof_ports"
    }
    set enabled [dict create]
    foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all] {
        dict set enabled [get_full_name $pin] 1
    }
    set reached [get_fanout -from $sources -endpoints_only -flat -trace_arcs all]
    set wrong {}
    foreach pin $reached {
        set name [get_full_name $pin]
        if {![regexp {^(.*)/SI$} $name -> flop] || ![dict exists $enabled $flop/SE]} {
            lappend wrong $name
        }
    }
    if {[llength $reached] == 0 || [llength $wrong]} {
        puts "flat_timing $label: FAIL; $proof_ports reach [llength $wrong] register inputs that are not scan inputs under scan_en,\
            such as [lindex $wrong 0], of [llength $reached]"
        exit 1
    }
    dict set figures scan_input_proof "[llength $reached] register inputs, all scan inputs under scan_en"
}

# Figures
foreach clock [all_clocks] {
    dict set figures period_[get_name $clock] [get_property $clock period]
}
dict for {name text} $worst_paths {
    # The summary format gives one line a path: startpoint, endpoint and slack.
    if {[regexp -line {^(\S+) \(.*?\)\s+(\S+) \(.*?\)\s+(-?[0-9.]+)$} $text -> start end slack]} {
        dict set figures ${name}_path "$start to $end"
        dict set figures ${name}_slack $slack
    }
}
set handle [open $::env(FLAT_FIGURES) w]
dict for {name value} $figures {
    puts $handle "$name $value"
}
close $handle

set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
set between ""
if {[dict exists $figures clock_between]} {
    set offset [dict get $figures clock_between]
    set between [format ", block registers clocked %.1f ps %s the top's" [expr {abs($offset)}] [expr {$offset < 0 ? "before" : "after"}]]
}
puts [format "flat_timing %s: %s; worst %s slack %.1f ps, total %.1f ps, %d failing endpoints%s" $label $verdict \
    [dict get {max setup min hold} $check] $worst $total $failing $between]
exit [expr {$worst < 0 ? 1 : 0}]
