# Top of the non-temporal write path: spine logic, eight hardened slices,
# the pass-through bus and the thermal and droop sensor.
kind = "block"
kit = "asap7"

# Planned 16,000 cells of the top's own logic; the bar is twice that.
cells = 32000

[limits]
# Static drop budget of 2% per rail is shared: 1.6% at the top (VDD, VSS,
# VDDA, VSSA), 0.4% inside each slice.
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The sensor's own supply and its draw.
volts.VDDA = 0.7
macro_mw.thermal_sensor = 0.5

# Functional mode clocks. The control clock is the core clock divided by two.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.8868
uncertainty_ns = [0.010, 0.028]

# Sensor clock, asynchronous to the others.
[[timing.clock]]
name = "clk_sens"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.028]

# Scan shift at 100 MHz, on the core clock pin.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Port budgets, as a share of the period of the port's clock.
# CXL controller: ingress and completions.
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Memory controllers, one port group per slice.
[[timing.port]]
name = "mc*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

# Device cache: device reads and invalidates.
[[timing.port]]
name = "drd_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Pass-through cache-response bus.
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# AXI4-Lite control port and its clock phase output.
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Sustained ingress rate: lines accepted per 1,000 cycles of the workload window.
[[goal]]
figure = "bench_ingress_lines_per_kcycle"
min = 1000

# Pass-through latency in core cycles, west pin to east pin.
[[goal]]
figure = "bench_passthrough_cycles"
min = 3
max = 3

# Worst ingress-to-invalidate latency over uncontended bias-cache hits.
[[goal]]
figure = "bench_hit_invalidate_cycles"
max = 10
