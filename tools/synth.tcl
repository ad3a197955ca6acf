# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL
# The make include exports the file lists and output paths named below.

set level [lindex $argv 0]
if {$level eq ""} {
    error "usage: gatesyn tools/synth.tcl LEVEL"
}
foreach name {SYNTH_RTL_LIST SYNTH_LIBERTY SYNTH_MACRO_LIBERTY SYNTH_LEF SYNTH_SDC SYNTH_NETLIST SYNTH_REPORTS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "$name is not set"
    }
}
set reports $env(SYNTH_REPORTS)
file mkdir $reports [file dirname $env(SYNTH_NETLIST)]

if {[info exists env(NUM_CORES)]} {
    set_thread_count $env(NUM_CORES)
}

# Libraries
# The standard cells come first because the first library sets the time unit (ps).
foreach lib $env(SYNTH_LIBERTY) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBERTY) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEF) {
    read_lef $lef
}
if {[info exists env(SYNTH_RC)] && $env(SYNTH_RC) ne ""} {
    flow_source $env(SYNTH_RC)
}
if {[info exists env(SYNTH_DONT_USE)] && $env(SYNTH_DONT_USE) ne ""} {
    set_dont_use -quiet $env(SYNTH_DONT_USE)
}
set_tie_cells -high $env(SYNTH_TIE_HIGH) -low $env(SYNTH_TIE_LOW) -per_port

# Sources
set sources {}
set list_file [open $env(SYNTH_RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend sources $line
}
close $list_file
if {![llength $sources]} {
    error "$env(SYNTH_RTL_LIST) names no source"
}
read_rtl -top $level {*}$sources

# Registers
# Registers stay one for one with the RTL, also constant and equal ones, so that the
# register check of sign-off and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
set stages [file join $reports stages]
file delete -force $stages
synthesize -stages $stages

# Results
write_netlist $env(SYNTH_NETLIST)
report_cell_usage -flat > [file join $reports synth_cells.txt]
report_design_area > [file join $reports synth_area.txt]
report_results > [file join $reports synth_results.txt]
report_estimate -path_count 4 > [file join $reports synth_estimate.txt]
report_check_types > [file join $reports synth_checks.txt]
report_self_check > [file join $reports synth_self_check.txt]
