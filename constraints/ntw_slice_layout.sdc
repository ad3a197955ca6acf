# Write-buffer slice, functional mode as laid out (ps, fF)

source $::env(PROJECT_ROOT)/constraints/ntw_slice.sdc

# Scan enable
# Left free during layout, so that repair buffers its net, which case analysis
# would hide, and pads hold on the shift paths as well. Sign-off holds it
# constant in both modes, so its own hold is not padded: that took 4,100 hold
# buffers on the scan enable pins of the slice.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Clock slew
# Sign-off holds clock pins to 60 ps at the typical corner. The flow times the
# slow corner with its own extraction, which leaves out the vias' resistance:
# a leaf of merge entry registers that the flow read at 74.7 ps there came to
# 66.2 ps at the typical corner in sign-off (run S16), so the flow's figure is
# only about 13% above sign-off's. At an aim of 62 ps, one register of the
# same kind still read 60.15 ps (run S19), so the tree and repair aim at 56 ps.
# Without a limit of its own, a leaf left five registers at 70.4 ps (run S08).
# Leaves of at most 20 um (-sink_clustering_max_diameter) did worse: the
# routed tree read 261 ps of skew (run S17).
set_max_transition 56 -clock_path [all_clocks]

# Memory controller read ready
# mc_rd_ready reaches the read queue's control registers without a register
# of its own, through the pop logic and the hold buffers ahead of those
# registers. The top's path from its port to the slice's pin, a port buffer and
# a short wire, takes up part of the 40% that sign-off's budget leaves outside,
# and in run T08 the top then missed setup into the slices by 11.2 ps, where
# the slice's own path had 16.8 ps in hand. The flow times the ready at 45%,
# so that repair shortens the pop logic; sign-off keeps 40%.
set_input_delay {*}$core -max [expr {0.45 * $period}] [get_ports mc_rd_ready]

# Hold aim on the scan inputs
# Each chain begins on its flop nearest its scan input, so hold there rests on
# buffers alone. Sign-off extracts the clock tree with the vias' resistance,
# which the router leaves out, and read 0.7 ps at scan_in[6] where the ECO had
# aimed at 10 ps (run S19). Repair here sees these inputs arrive 10 ps early.
set_input_delay {*}$core -min -10 [get_ports scan_in*]

# Hold aim on the read completions from the memory controller
# The completion data, id and valid go from the top's pins through a port
# buffer at the top straight to the slice's input registers, most of them
# behind the completion clock gate. Flat timing counts their budget from the
# register nearest the mean over both levels, and read them 6.9 ps worse than
# the slice alone (-2.9 ps at the fast corner on the router's parasitics in
# every slice, runs S21 and T22). Repair here sees them arrive 10 ps early.
set_input_delay {*}$core -min -10 [get_ports mc_rdc_*]
