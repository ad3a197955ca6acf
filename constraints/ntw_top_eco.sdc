# Top of the non-temporal write path: additions for the timing ECO on the routed top (ps)
#
# Read by the ECO after the layout constraints. Run T07 missed hold by 0.8 ps in
# sign-off on one scan link of the pass-through, u_passthrough.west_q[208] to
# west_q[45]/SI, where the flow read +2.4 ps: the flow's extraction leaves vias
# out, sign-off's counts them. Here the top's own registers take 4 ps more hold
# uncertainty, so that the ECO pads such links a little further.
# In the layout constraints instead (run T08's first try), the same setting
# reached hold repair after the clock tree, which then put in 7,799 hold
# buffers, and the routed top missed setup by 62 ps.
set_clock_uncertainty -hold 14 [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"]
# The slices' clock pins take the same 4 ps. They were set when the slices'
# registers were clocked up to 20 ps before the top's, and flat timing read the
# write readys' hold 4.8 ps worse than the top's own timing (run T11). With the
# slices clocked with the top's (SLICE_CLOCK_INSERTION_PS in the flow), an ECO
# without them ended its rounds at -75.9 ps of setup (run T21), where the same
# routed top's ECO with them ended at +6.1 ps (run T20).
set_clock_uncertainty -hold 14 [get_pins -filter "name == clk_core" -of_objects [get_cells -filter "ref_name == ntw_slice" *]]
