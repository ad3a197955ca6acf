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
