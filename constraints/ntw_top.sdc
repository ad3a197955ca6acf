# Top of the non-temporal write path, functional mode (ps, fF)

# Core clock
set core_period 943.4
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Control clock
# The divider's own output would stop the tree builder, so the divided clock is created on the
# test clock mux behind it. Functional mode holds that mux on the divider.
set ctrl_period [expr {2 * $core_period}]
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_reset.u_ctrl_clock_mux.u_cell/Y]

# Sensor clock
set sensor_period 20000
create_clock -name clk_sens -period $sensor_period [get_ports clk_sens]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
# Functional mode: test clock muxes pass the divided control clock and the sensor clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan muxes take their functional inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# CXL controller: ingress and completions
set controller_inputs [get_ports -filter "direction == input" {ing_* cpl_*}]
set controller_outputs [get_ports -filter "direction == output" {ing_* cpl_*}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $controller_inputs
set_input_delay {*}$core -min 0 $controller_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $controller_outputs
set_output_delay {*}$core -min 0 $controller_outputs

# Memory controllers
set memory_inputs [get_ports -filter "direction == input" mc*]
set memory_outputs [get_ports -filter "direction == output" mc*]
set_input_delay {*}$core -max [expr {0.35 * $core_period}] $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max [expr {0.35 * $core_period}] $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Device cache: device reads and invalidates
set cache_inputs [get_ports -filter "direction == input" {drd_* inv_*}]
set cache_outputs [get_ports -filter "direction == output" {drd_* inv_*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $cache_inputs
set_input_delay {*}$core -min 0 $cache_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $cache_outputs
set_output_delay {*}$core -min 0 $cache_outputs

# Pass-through bus
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# AXI4-Lite control port
set control_inputs [get_ports -filter "direction == input" ctl_*]
set control_outputs [get_ports -filter "direction == output" {ctl_*ready ctl_*valid ctl_*resp ctl_rdata*}]
set_input_delay {*}$ctrl -max [expr {0.45 * $ctrl_period}] $control_inputs
set_input_delay {*}$ctrl -min 0 $control_inputs
set_output_delay {*}$ctrl -max [expr {0.45 * $ctrl_period}] $control_outputs
set_output_delay {*}$ctrl -min 0 $control_outputs

# Control clock phase, a core clock register
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports ctl_phase]
set_output_delay {*}$core -min 0 [get_ports ctl_phase]

# Scan chains, timed at the core clock as well
set scan_inputs [get_ports {scan_in* scan_slice_in*}]
set scan_outputs [get_ports {scan_out* scan_slice_out*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# The slices' chains pass from scan_slice_in straight to each slice's scan_in
# pins, which reach only the scan inputs of the chains' first flops. With
# scan_en at 0 no flop takes them, but the slice's timing view has no modes, so
# functional mode would time a path that cannot occur. One slice chain begins on
# a register behind 125 ps of hold buffers and missed by 100 ps at the core
# clock on the first top built on slice run S15. Shift mode times these paths at
# the scan clock, and flat timing checks that no path from these ports is timed
# in functional mode, where it reads both netlists with scan_en at 0.
set_false_path -from [get_ports scan_slice_in*]

# Resets
# Each raw reset reaches only reset synchronizers (three at the top, one in each slice), which take
# assertion and release on their own clock. We bound the wires to one core period instead of timing them.
set resets [get_ports {rst_core_n rst_ctrl_n rst_sens_n}]
set_max_delay -ignore_clock_latency -from $resets $core_period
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
    -to [get_pins -of_objects [get_cells -filter "ref_name == ntw_slice" *] -filter "name == rst_core_n"] [expr {0.50 * $core_period}]

# Sensor crossings
# The sensor interface meets the registers only through two-flop synchronizers and a code word held
# until its toggle has crossed. We bound each direction to one control period instead of timing it.
set_max_delay -ignore_clock_latency -from [get_clocks clk_sens] -to [get_clocks clk_ctrl] $ctrl_period
# Control to sensor: the enable is synchronized and the select is taken when the enable rises.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_sens] $ctrl_period
# No hold check from the sensor clock to the control clock, because the two are asynchronous.
set_false_path -hold -from [get_clocks clk_sens] -to [get_clocks clk_ctrl]
# No hold check from the control clock to the sensor clock, for the same reason.
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_sens]
