# Write-buffer slice, functional mode (ps, fF)

# Clock
set period 943.4
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at one typical point only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Mode
# Functional mode: test_mode low, as at the top.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan muxes take their functional inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers
# The block's timing views are written with TIMING_VIEWS set and no drivers, because the timing
# model would count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
# Spine outputs drive the top's wire up to its first repeater, memory outputs a short stub to the die pin.
set_load 10 [get_ports -filter "direction == output" {ing_* cpl_* drd_* inv_* sts_*}]
set_load 4 [get_ports -filter "direction == output" {mc_* scan_out*}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Spine interfaces: ingress, completions, device reads, invalidates, configuration, status
set spine_inputs [get_ports -filter "direction == input" {ing_* cpl_* drd_* inv_* cfg_*}]
set spine_outputs [get_ports -filter "direction == output" {ing_* cpl_* drd_* inv_* sts_*}]
set_input_delay {*}$core -max [expr {0.60 * $period}] $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max [expr {0.60 * $period}] $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Memory controller
set memory_inputs [get_ports -filter "direction == input" mc_*]
set memory_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$core -max [expr {0.40 * $period}] $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max [expr {0.50 * $period}] $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Scan chains, timed at the core clock as well
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Reset
# The raw core reset reaches only the slice's reset synchronizer, which takes assertion and release
# on the clock. We bound its wire to half a core period instead of timing it to a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] [expr {0.50 * $period}]
# No hold check on the raw reset, for the same reason.
set_false_path -hold -from [get_ports rst_core_n]
