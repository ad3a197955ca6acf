# Timing ECO on the routed database: laypnr repairs on extracted parasitics,
# routes the changed nets again and undoes a round that made things worse.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# Constraints on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
