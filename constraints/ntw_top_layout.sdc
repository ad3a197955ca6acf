# Top of the non-temporal write path, functional mode as laid out (ps, fF)

source $::env(PROJECT_ROOT)/constraints/ntw_top.sdc

# Scan enable
# Left free during layout, so that repair buffers its net, which case analysis
# would hide, and pads hold on the shift paths as well. Sign-off holds it
# constant in both modes, so its own paths are not timed: at the top they
# reach every clock domain from a core-clock input delay, and repair took
# the path to the sensor interface for a core-clock path 1 ns short.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Test mode
# Held at the clock muxes' select pins instead of the port, so that repair sees
# the port's net to the eight slices, which case analysis would hide: its weak
# buffers left 0.40 ns of slew at a slice pin (run T05). The slices leave the
# pin unread, and the muxes are the only other loads.
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_pins {u_clock_reset.u_ctrl_clock_mux.u_cell/A2 u_clock_reset.u_ctrl_clock_mux.u_select_inverter/A}]
set_case_analysis 0 [get_pins {u_clock_reset.u_sensor_clock_mux.u_cell/A2 u_clock_reset.u_sensor_clock_mux.u_select_inverter/A}]
set_input_delay {*}$core 0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# Hold aim on the inputs that end at the top's registers
# Sign-off extracts with the kit's resistance for each via, and the router's
# extraction leaves vias out. On the routed top of run T06 the same database
# and constraints gave -1.2 ps of hold on the drd_addr inputs with the flow's
# parasitics and -5.0 ps with sign-off's, since the clock reaches the
# capturing registers later through the vias, and the ECO, which aimed at
# 2 ps, read +2.5 ps where sign-off read -4.6 ps. Repair here sees these
# inputs arrive 8 ps earlier than sign-off does. The memory controllers'
# inputs and the slices' scan inputs end in the slices, whose readys leave a
# window of about 9 ps, and keep sign-off's value.
set_input_delay {*}$core -min -8 [get_ports -filter "direction == input" {ing_* cpl_* pt_in_* drd_* inv_* scan_in*}]
set_input_delay {*}$ctrl -min -8 $control_inputs

# Output margin
# Layout times the top's core-clock outputs with 32 ps more external delay;
# sign-off and the hand-off keep the specification's budgets. The margin was
# set when flat timing counted the budgets from a register inside a slice,
# which shares only the clock root with the top's output registers: on the
# same routed top the east pass-through stage's output pt_out_data[439] read
# +9.0 ps in the top's own timing and -21.6 ps flat (run T17). Flat timing now
# counts them from sign-off's top register, so the margin is no longer needed.
# It stays until the top is laid out again, since run T26 was laid out with it.
set flat_output_margin 32
set_output_delay {*}$core -max [expr {0.40 * $core_period + $flat_output_margin}] $controller_outputs
set_output_delay {*}$core -max [expr {0.35 * $core_period + $flat_output_margin}] $memory_outputs
set_output_delay {*}$core -max [expr {0.50 * $core_period + $flat_output_margin}] $cache_outputs
set_output_delay {*}$core -max [expr {0.45 * $core_period + $flat_output_margin}] [get_ports pt_out_*]
set_output_delay {*}$core -max [expr {0.45 * $core_period + $flat_output_margin}] [get_ports ctl_phase]
