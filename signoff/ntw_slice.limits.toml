# Write-buffer slice of the non-temporal write path: one hardened partition,
# placed eight times (south row as drawn, north row mirrored about x).
kind = "block"
kit = "asap7"

# Planned 25,000 cells at a tracker depth of 32; the bar is twice that.
cells = 50000

[limits]
# Static drop budget of 2% per rail is shared: 0.4% inside the slice, 1.6% at the top.
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# Static power for the drop analysis, per macro instance.
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# Functional mode: core clock 1.06 GHz.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.010, 0.028]

# Scan shift at 100 MHz, on the core clock pin.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline fixed at RTL freeze: the slice at 52% utilization. Run S14 holds
# 6,257.6 um2 of cells and 2,340.8 um2 of SRAM (8,598.4 um2), which at 52%
# needs 16,535 um2 of rows; with the two empty rows at the north and south
# edges the outline comes to about 16,700 um2 (for example 145.8 x 114.48 um).
[[goal]]
figure = "die_area_um2"
max = 16700
