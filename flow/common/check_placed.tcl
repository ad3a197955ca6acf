# Checks of the globally placed design, run by the flow's run target after global placement

set stage 3_3_place_gp
set report_name 3_9_check_placed.txt
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
    set report_name check_$stage.txt
}
set faults {}
set figures {}

# Design and constraints
# The SDC is read as written, not the flow's copy, whose unmatched objects are gone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
with_output_to_variable sdc_messages {
    read_sdc $::env(SDC_FILE)
}
puts $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no such).*$} $sdc_messages]
if {[llength $unmatched]} {
    lappend faults "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
}

# Unconstrained endpoints
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints
}
# The timer lists an endpoint reached only from an asynchronous input (a reset
# into its synchronizer) although set_max_delay bounds it, so such an endpoint
# counts as constrained when a bounded path to it is found.
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_messages -> count]} {
    set unbounded {}
    foreach line [regexp -all -inline -line {^  \S.*$} $setup_messages] {
        set name [string trim $line]
        with_output_to_variable path_report {
            report_checks -to [get_pins $name] -path_delay max -format end
        }
        if {![regexp {max_delay} $path_report]} {
            lappend unbounded $name
        }
    }
    if {[llength $unbounded] > 0} {
        lappend faults "[llength $unbounded] unconstrained endpoints, first: [lindex $unbounded 0]"
    }
} elseif {[regexp {unconstrained} $setup_messages]} {
    lappend faults "check_setup output not understood: [string range $setup_messages 0 200]"
}

# Macros
# Each is fixed, inside the core, clear of the others, on the row and site grid, and
# turned only so that its M4 supply bars stay horizontal.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    lappend faults "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend faults "macro $name is off the site or row grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies
# Every supply pin must be on a supply net, and each grid must hang together.
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supply]} {
    lappend faults "[llength $open_supply] supply pins unconnected, first: [lindex $open_supply 0]"
}
foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
        lappend faults "no supply net $net_name"
    } elseif {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend faults "grid of $net_name is not whole: $message"
    }
}

# Figures
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set scenes [sta::scenes]
lappend figures utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
lappend figures cell_area_um2 [format %.1f $cell_area]
lappend figures macro_area_um2 [format %.1f $macro_area]
lappend figures cells $cells flops $flops
lappend figures slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
foreach scene $scenes {
    set corner [$scene name]
    lappend figures setup_slack_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    lappend figures setup_tns_${corner}_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    lappend figures hold_slack_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

set report [open $::env(REPORTS_DIR)/$report_name w]
foreach {name value} $figures {
    puts "check_placed: $name $value"
    puts $report "$name $value"
}
foreach fault $faults {
    puts "check_placed: FAULT $fault"
    puts $report "FAULT $fault"
}
close $report

if {[llength $faults]} {
    utl::error FLW 951 "check_placed: [llength $faults] faults"
}
puts "check_placed: no fault"
