# Write-buffer slice, scan shift mode (ps, fF)

# Clock
set period 10000
create_clock -name scan_clk -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at one typical point only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Mode
# Shift mode: test_mode high, as at the top.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
set_load 10 [get_ports -filter "direction == output" {ing_* cpl_* drd_* inv_* sts_*}]
set_load 4 [get_ports -filter "direction == output" {mc_* scan_out*}]

# Port budgets
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Functional ports, which still toggle while the chains shift
set functional_inputs [get_ports -filter "direction == input" {ing_* cpl_* drd_* inv_* cfg_* mc_*}]
set functional_outputs [get_ports -filter "direction == output" {ing_* cpl_* drd_* inv_* sts_* mc_*}]
set_input_delay {*}$scan -max [expr {0.40 * $period}] $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max [expr {0.40 * $period}] $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# Reset
# The raw core reset reaches only the slice's reset synchronizer, which takes assertion and release
# on the clock. We bound its wire to 471.7 ps, as in functional mode, instead of timing it to a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 471.7
# No hold check on the raw reset, for the same reason.
set_false_path -hold -from [get_ports rst_core_n]
