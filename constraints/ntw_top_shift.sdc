# Top of the non-temporal write path, scan shift mode (ps, fF)

# Clock
# The test clock muxes pass the core clock pin to the control and sensor domains, so every
# scan flop, the slices' included, shifts on this one clock.
set period 10000
create_clock -name scan_clk -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sensor's views carry the data sheet's limits rather than a characterization per corner,
# so its delays carry 10% each way, as for a macro with a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */thermal_sensor]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */thermal_sensor]

# Mode
# Shift mode: test clock muxes select the core clock pin.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains
set scan_inputs [get_ports {scan_in* scan_slice_in*}]
set scan_outputs [get_ports {scan_out* scan_slice_out*}]
set_input_delay {*}$scan -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max [expr {0.40 * $period}] $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# Functional ports, which still toggle while the chains shift
set functional_inputs [get_ports -filter "direction == input" {ing_* cpl_* mc* drd_* inv_* pt_* ctl_*}]
set functional_outputs [get_ports -filter "direction == output" {ing_* cpl_* mc* drd_* inv_* pt_* ctl_*}]
set_input_delay {*}$scan -max [expr {0.40 * $period}] $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max [expr {0.40 * $period}] $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# Resets
# Each raw reset reaches only reset synchronizers (three at the top, one in each slice), which take
# assertion and release on their own clock. We bound the wires to one core period, as in functional
# mode, instead of timing them.
set resets [get_ports {rst_core_n rst_ctrl_n rst_sens_n}]
set_max_delay -ignore_clock_latency -from $resets 943.4
# No hold check on the raw resets, for the same reason.
set_false_path -hold -from $resets
# The slices' reset pins. The top's timing sees a slice through its timing view, whose setup arc
# at rst_core_n counts the slice's clock insertion (-232 ps at the slow corner), which
# -ignore_clock_latency leaves out at the top: the bound above then let the top's wire to a slice
# take about 1.2 ns, and repair buffered it for slew alone. Flat timing, which reads the slice's
# own path of about 80 ps behind the pin, read 1,020 ps from rst_core_n to slice 3's synchronizer
# (the first top build after run T11). Here the top's part is bounded to half a core period plus
# the view's arc, about 700 ps at the slow corner, so that the whole keeps the bound above. Flat
# timing, where the slice's pin is hierarchical and ends no path, keeps the bound above alone.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] \
    -to [get_pins -of_objects [get_cells -filter "ref_name == ntw_slice" *] -filter "name == rst_core_n"] 471.7
