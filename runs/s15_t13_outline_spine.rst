======================================================================
Slice at 52%, pass-through stages on the spine (S15 to S19, T13, T14)
======================================================================

The slice outline was set to the specification's 52%, and the top's floorplan
changed with it: the die shrank and the three pass-through stages moved onto
the spine. The margins that runs S14 and T12 left thin were then taken back
at their causes. Every run here was built on 8 threads from an empty build
folder or from the stage that changed, and judged at global route before
detailed routing.

Slice outline (S15)
-------------------

The outline is 145.584 x 114.48 um, on the macro grid of 0.432 by 2.16 um,
derived in *Floorplan*, section "Slice outline". The register files' origins
now share one phase of the 2.16 um strap pitch, and the slice's M5 straps are
centred on each register file's middle.

Run S15 routed clean and signed off but for two items::

    FAIL  clocks       slew/func/TT: 61.685 ps (at most 60), u_merge.g_contents[3].entry_address[6]$_DFF_P_/CLK; 1 of 8334 pins over
    ERROR faults       floorplan check: utilization 53.2% is over 52.0%
    figures: cell_area_um2=6431.5 setup_slack_ns=0.015301 hold_slack_ns=0.004232

The routed cells had grown 174 um2 over S14's at the smaller outline. Hold
repair at the tree put 7,221 buffers in, mostly on the scan links: the chains
are stitched by location before the tree exists, and only 2,217 of 8,326
links joined two flops on the same leaf buffer.

Chains by clock leaf (S16)
--------------------------

After the tree is built, each chain keeps its flops and is stitched again by
leaf: the flops are grouped by the net on their clock pin, the groups follow
in the order of their members' mean place in the old chain, and the old order
stands within a group (``flow/common/scan_leaf_order.tcl``). The links within
one leaf went from 2,217 to 7,466, hold buffers at the tree from 7,221 to
3,838, and the routed cells from 6,431.5 to 6,081.5 um2 (50.5% of the
outline). Routed wire grew 4.5% at global route (437,186 to 457,030 um).

S16's sign-off failed only the clock slew at the typical corner, at three
registers of the merge buffer's entries::

    FAIL  clocks       slew/func/TT: 66.18 ps (at most 60), u_merge.g_contents[9].entry_address[5]$_DFF_P_/CLK; 3 of 8334 pins over
    figures: cell_area_um2=6081.5 setup_slack_ns=0.02195 hold_slack_ns=0.007387

The leaf is a BUFx10 with 12 loads that the flow read at 74.7 ps at the slow
corner, within its own aim of 75 ps. The flow's extraction leaves out the
vias' resistance, so its figure at the slow corner is only 13% above
sign-off's at the typical corner, not the quarter the aim was set from.

Leaf size (S17) and clock slew aim (S18)
-----------------------------------------

Run S17 held the leaves to 20 um and 24 registers (``-sink_clustering``). The
routed tree then read 261 ps of skew and 153 ps of slew, and global-route
repair added 3,125 hold buffers, so the run was stopped before sign-off and the
setting taken out. Run S18 instead aims the tree and repair at 62 ps of clock
slew at the slow corner (``constraints/ntw_slice_layout.sdc``).

Run S18 also chose each chain's first and last flop as the ones nearest the
chain's pins. Its sign-off failed the register equivalence (926 registers'
next states differed), the bench on the netlist and the power checks: the
scan output of chain 0 was driven through a buffer that also fed other logic,
and moving that buffer to the new last flop moved the other logic too. The
script now moves only the port or a buffer path that reaches the port alone,
and keeps the old last flop otherwise (run S19).

Top on the new floorplan (T13)
------------------------------

The die is 634.176 x 309.96 um. The three pass-through stages stand in
regions along the spine's south edge, the bus's pins in the 60 um below the
spine on both edges (*Floorplan*, section "Pass-through bus"). The top's four
chains are balanced (1,788 to 1,789 flops, from 1,672 to 2,136), and the
control clock's divider and mux move up the core tree after it is built.

Four builds of the top on slices S15 and S16 found the following, in order.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Build
     - Seen
     - Fix
   * - control clock first moved onto a slice's clock buffer
     - control registers 176 ps later, not earlier: the buffer was 400 um
       away and the wire unbuffered
     - only buffers of the core tree within 40 um (160 um at most)
   * - divider moved 360 ps up the tree
     - its scan successor missed hold by 196 ps at the fast corner, and hold
       repair, timing the link at the core clock, gave up
     - the divider's data loads get their own buffers until 15 ps of hold
   * - slices' scan inputs in functional mode
     - -100 ps from ``scan_slice_in`` to a slice chain whose first flop sits
       behind 125 ps of hold buffers
     - functional mode does not time the path (no flop takes a scan input
       with ``scan_en`` at 0); shift mode times it
   * - detailed route, first
     - 877 violations, 835 on M5 at the slices' inner edges: the spine's M5
       straps ended on the slices' pin edges
     - the straps stop 0.54 um short of those edges (``post_pdn.tcl``)
   * - detailed route, second
     - 325 violations, shorts between the top's wires and the slice's
       obstruction over its pins: the abstract's shapes, grown by the default
       bloat, closed over the ingress pins 0.249 um apart
     - the slice's abstract keeps shapes within 1 um of its edges
       (``-bloat_factor 1 -edge_detail 1.0``)
   * - detailed route, third
     - 0 violations; ECO +8.97 ps setup, +3.28 ps hold
     -

Global route of the third build read 5,189 tracks over the derated capacity,
all with free tracks, the tightest gcell at (378.5, 127.7) um, just south-west
of the sensor's keep-out where the centre stage's wires meet the ingress to
slice 2. Flat timing on the router's parasitics (S16 with the third build)::

    flat_timing func flat setup: FAIL; worst setup slack -26.6 ps, 2 failing endpoints, block registers clocked 3.1 ps before the top's
    flat_timing func flat hold: PASS; worst hold slack 7.3 ps
    flat_timing shift flat hold: FAIL; -53.5 ps, u_registers.ctl_awready to ctl_awready

The func miss was the top's scan chains 0 and 1 ending on ingress skid
registers 184 um from their scan outputs, behind 300 ps of buffers; chains
now end on the flop nearest their scan output. The shift miss came from the
control clock: in shift mode the mux passes its core-clock input, which
misses the divider's clock to output, so the control registers came about
40 ps before the core registers there. That input now gets buffers of its
own until it lags the divided input by at most 5 ps. The stage regions were
also widened from 54 to 108 um after the plan review (FP-2).

Slice runs S19 and S20
----------------------

Run S19, with the scan outputs left where they shared a buffer, signed off
but for one register at 60.15 ps of clock slew (limit 60), and its hold came
to +0.7 ps at ``scan_in[6]``: each chain now begins on its flop nearest its
scan input, where hold rests on buffers alone, and sign-off's extraction,
which counts the vias' resistance, read 9 ps less than the ECO had aimed at.
Run S20 aims the tree at 56 ps of clock slew at the slow corner, has repair
see the scan inputs 10 ps early, and follows a shared scan output's buffers to
the first one that serves the port alone.

Whole sign-off of S20 (``signoff run signoff/ntw_slice.toml -j 5 --record``)::

    SIGNOFF PASS ntw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: die_area_um2=16666 cell_area_um2=6078.3 power_mw=55.779 setup_slack_ns=0.007481 hold_slack_ns=0.008709
    ir_drop_pct=0.309 (2.16 mV) clock_slew_ps=50.44 utilisation_pct=51.52

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (um2)
     - Hold buffers at the tree
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Clock slew (TT)
     - Sign-off
   * - S14 (149.04 x 115.02 um)
     - 6,257.6
     - 7,300 (S09)
     - +16.1
     - +8.9
     - 0.39%
     - within 60 ps
     - PASS
   * - S15 (145.584 x 114.48 um)
     - 6,431.5
     - 7,221
     - +15.3
     - +4.2
     - passed
     - 61.7 ps
     - clocks, floorplan check (53.2%)
   * - S16 (chains by leaf)
     - 6,081.5
     - 3,838
     - +22.0
     - +7.4
     - passed
     - 66.2 ps
     - clocks
   * - S19 (ends by the pins)
     - 6,067.6
     - 3,917
     - +25.2
     - +0.7
     - passed
     - 60.15 ps
     - clocks
   * - S20
     - 6,078.3
     - 3,845
     - +7.5
     - +8.7
     - 0.31%
     - 50.4 ps
     - PASS

Tops T14 to T17
---------------

Run T14, on S18, put a chain's first flop in the sensor's reset synchronizer
(-898 ps from ``scan_in[2]``) and a sensor flop next to a core flop: the
reordering took each chain as a whole. It now keeps each run of one clock root
in its place and reorders within it. Run T15, on S19, closed its ECO at
-28.4 ps over 289 endpoints, most of them the ingress data into the west port
register: that register stood 150 to 247 um from its pins and both column-pair
fan-out registers about 250 um from the west edge, so the ingress data spent
449 ps between pin and register, 159 ps of it in hold delay cells. Run T16
holds the port register within 64.8 um of the west edge and each fan-out
register within 32.4 um of its channel. Its ECO closed at +6.70 ps setup and
+1.82 ps hold, with the control registers at 741.8 ps, as the core registers.
Global route left 14 tracks over the derated capacity, all with free tracks
(5,189 in T13), and detailed routing none.

Flat timing of S20 with T16 on the router's parasitics::

    flat_timing func flat setup: FAIL; worst setup slack -46.0 ps, 10 failing endpoints, block registers clocked 23.6 ps before the top's
    flat_timing func flat hold: PASS; worst hold slack 0.8 ps
    flat_timing shift flat setup: PASS; worst setup slack 329.8 ps
    flat_timing shift flat hold: PASS; worst hold slack 0.1 ps
    scan_input_proof 64 register inputs, all scan inputs under scan_en

The failing endpoints are the top's outputs (``pt_out_data``, ``drd_ready``),
which the top alone reads at -5.9 ps. With the target on the latest slice
clock pin, the slices' registers came 23.6 ps before the top's, and flat
timing counts the output budgets from the mean over both levels. Run T17, a
trial in a folder of its own on S20, aimed the slices' clock pins 24 ps past
the latest pin (``SLICE_CLOCK_LATER_PS``). Its ECO closed at +12.61 ps setup
and +2.52 ps hold, and flat timing on the router's parasitics read::

    flat_timing func flat setup: FAIL; worst setup slack -21.6 ps, 1 failing endpoint, block registers clocked 3.9 ps after the top's
    flat_timing func flat hold: PASS; worst hold slack 6.8 ps
    flat_timing shift: PASS; setup 335.2 ps, hold 6.8 ps

The one miss is ``pt_out_data[439]`` from the east pass-through stage, the
next endpoint +2.8 ps. The session ended before T17 could be signed off, so
the release stays on T16, and the setting stays at 0 in the committed flow.

The flat check's proof for the untimed ``scan_slice_in`` paths was seen to
fail on a bad input: named for ``ing_data*`` instead, it stopped with "reach
1024 register inputs that are not scan inputs under scan_en".

Sign-off of T16
---------------

Whole sign-off of T16 (``signoff run signoff/ntw_top.toml -j 7 --record``, on
slice run S20; 72 minutes)::

    SIGNOFF FAIL ntw_top (not signed off): 25 passed; failed: crossings, routing, ir, drc, clocks; not applicable: frozen, antenna, rebuilt, record
    FAIL  drc          rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (384.69, 119.01) in ntw_top
    PASS  levels, goals (4 of 4), faults (13 of 13)

    PASS  slack        36 of 36 items passed   (+6.3 ps setup func SS, +4.0 ps hold FF)
    PASS  lvs, equiv, rtl, bench, gatesim, power, electrical, parasitics, corners, grid, macros, coverage, mutants, sdc, exceptions, constrained
    FAIL  crossings    unlisted/func: 64 crossings with no [[crossing]] entry: scan_slice_in[63] (asynchronous) to u_slice7.scan_in[7]
    ERROR ir           drop/VSSA: power.sources: ['M9', 395.2, 168.0] lies on no wire of VSSA
    FAIL  clocks       port_skew/func/SS/clk_core: 0.048544 ns (at most 0.04717), u_read_steer.u_port.skid_data[16]; 3 of 2431 port registers over
    FAIL  routing      rules/Lef58EolKeepOut/M5: 10252 markers, such as _07156_ and inst:u_slice2 at 322.944 119.664 um

The crossing list now names the functional-mode ``scan_slice_in`` paths, and
the analog drop sources follow the sensor's straps as built; ``--only
ir,crossings`` on the same database passed both (drop 1.05% on VDD, 1.20% on
VSS, 0.064% on VDDA). The port skew, DRC and routing misses stand in
``signoff/pending``; the DRC marker lies just inside slice 2's pin edge and
was not traced before the session ended. The routing markers lie where the top's M5 wires end on
the slices' inner pins, against the abstract written with ``-edge_detail``
since S20; the top's own detailed routing read none there.

Flat timing on sign-off's netlists and parasitics (S20, T16)::

    flat_timing func flat setup: FAIL; worst setup slack -22.5 ps, 5 failing endpoints, block registers clocked 20.2 ps before the top's
    flat_timing func flat hold: PASS; worst hold slack 0.9 ps
    flat_timing shift flat setup: PASS; worst setup slack 332.6 ps
    flat_timing shift flat hold: PASS; worst hold slack 0.2 ps

Own checks on S20 and T16, all passing, each with its planted faults failing
as it must: scan shift (slice chains of 1,041 to 1,042 flops, top chains of
1,788 to 1,789), four-state reset (0 of 122 unknown), pass-through latency
(3 cycles on all 560 bits, RTL and netlist), routed floorplan, sensor and
clock report. ``make handoff`` was not run on T16: the top's run finished
after these records were written.

Not run: ``make signoff`` as one command, either sign-off with the release
bars, and a sign-off of T17.
