===================================================
Top on the slice with pinned port buffers (T07, T08)
===================================================

The top of run T06 missed hold by 4.6 ps (functional) and 4.9 ps (shift)
on paths from ``drd_addr`` into the read steering, and 38 pins broke the
slew limit behind the slice's read-request outputs.

Why hold read differently
-------------------------

The routed database of T06 was timed at the fast corner with the same
constraints three ways (sessions of the router and of openroad, not part of the
flow)::

    flow's own parasitics (the router)                               -1.2 ps at skid_data[46]
    the router's extraction again, with the kit's via resistance set  -1.2 ps (its extraction leaves it out)
    openroad's extraction without via resistance                  -0.7 ps
    openroad's extraction with the kit's via resistance           -4.6 ps (sign-off's figure)
    sign-off's parasitics                                         -4.6 ps, -5.0 ps in the router

Sign-off extracts with the kit's resistance for each via, the router's
extraction leaves vias out, and the clock reaches the capturing registers
about 11 ps later through them. Reading the constraints before or after the
parasitics moved the figure by 0.2 ps only. The ECO's own figure, +2.5 ps,
was a further 3.7 ps above the flow's plain timing.

Changes (commits 45cd0d4 and 9aa8b93, layout constraints only):

- the inputs that end at the top's registers carry a minimum input delay of
  -8 ps in the flow; the memory controllers' inputs and ``scan_slice_in``,
  which end in the slices, keep sign-off's 0;
- ``scan_slice_in`` takes no input delay for setup in the flow: functional
  mode holds ``scan_en`` at 0 in sign-off, and the flow, which leaves it
  free, had spent its ECO rounds on those paths (first try below).

Run T07
-------

The top rebuilt from synthesis on slice run S10's views, on 8 threads. A
first try without the second change read -48.5 ps of setup on the routed
top, worst at ``u_slice0/scan_in[4]``, and was stopped after seven ECO
rounds that did not move it. Timed at the slow corner in a session of the router,
the paths from ``scan_slice_in`` into the slices' ``scan_in[4]`` missed by
6.4 to 31.6 ps before the ECO.

The run itself::

    slice clock pins levelled to 442.2 - 453.1 ps (placement estimate, SS)
    ECO, 34 rounds in 1,341 s: routed setup +1.4 ps, hold -28.6 ps;
         ended setup +5.5 ps, hold -7.3 ps (ECO's own figures), 167 pins at or over the flow's limits

Sign-off of slack and electrical only (``--only slack,electrical -j 4``, own
folder)::

    FAIL  electrical 13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ntw_top:electrical:slew/*: remove the row
    FAIL  slack      33 of 36 items passed
            fail setup/func/SS: -0.06988 ns, scan_slice_in[12] to u_slice1/scan_in[4]; 11 of 21998 endpoints miss, by 0.4392 ns in all
            fail hold/func/FF: -0.00082 ns, u_passthrough.west_q[208]$_DFF_P_/QN to u_passthrough.west_q[45]$_DFF_P_/SI; 1 endpoint
            fail hold/shift/FF: the same path

Slew at every pin now meets its limit, and the ``drd_addr`` paths meet hold.
Sign-off's functional mode times the slices' scan inputs at the core clock,
since the scan flops' setup arcs from SI stay with ``scan_en`` at 0, so the
second change above gave the flow a budget that sign-off does not. The path
arrives 0.3 ps before the slice's clock pin, while the slice's view asks
for 31 ps: S10's chain 4 started behind nine hold buffers (run S10).
The scan link of the pass-through read +2.4 ps in the flow's timing.

Changes for T08: the slice's ECO takes the hold buffers off its scan inputs
(run S11), and ``scan_slice_in`` keeps sign-off's setup budget in the flow
again (commit 430a0cd). A first try of T08 also gave the top's own
registers 4 ps more hold uncertainty in the layout constraints (commit
050154f): hold repair after the clock tree then put in 7,799 hold buffers,
and the routed top missed setup by 62.3 ps (-1,524 ps in all), so the try
was stopped and the setting moved to constraints read by the ECO alone
(commits c9ba2e6 and a78c127).

Run T08
-------

The top rebuilt from synthesis on slice run S11's views (commit dacf6c0 for
the flow; ``make top-synth top-floorplan top-place top-route top-eco`` on 8
threads)::

    slice clock pins levelled to 458.9 - 463.7 ps (placement estimate, SS)
    hold repair after the tree: 7,581 buffers
    global route: congestion on 650 gcell edges (M6 228, M7 213), largest 2 H / 3 V
    detailed route: 0 violations
    ECO, 29 rounds in 1,672 s: routed setup -33.2 ps, hold -35.2 ps;
         ended setup +6.0 ps, hold +2.1 ps (ECO's own figures), 210 pins at or over the flow's limits

A second ECO on the same routed top first called the tree repair with a 55 ps
slew aim at the slow corner: it left ``clk_core`` alone, whose slice pins
carry skew on purpose, and undid its one round on ``clk_sens``. It was
stopped, the setting was taken back (commit dacf6c0), and the first ECO's
database is the one signed off.

Sign-off of slack and electrical only (``--only slack,electrical -j 6``, own
folder, 6 minutes)::

    FAIL  electrical 13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ntw_top:electrical:slew/*: remove the row
    FAIL  slack      34 of 36 items passed
            fail setup/func/SS: -0.011184 ns, mc6_rd_ready to u_slice6/mc_rd_ready; 16 of 21998 endpoints miss, by 0.04496 ns in all
            fail hold/shift/FF: -0.012305 ns, u_registers.slice_bias_base[160]$_DFFE_PP_/QN to u_sensor_if.code_hold[0]$_DFFE_PP_/SI; 1 endpoint

Slew and functional hold pass, and the slices' scan inputs meet setup. The
readys' path into ``u_slice6`` is the port, a hold buffer of 24 ps that the
ECO put in, the input buffer and the slice's pin, which asks for 159 ps of
setup before its clock pin (S09's view asked 54 ps at its smallest slew,
S11's 128 ps). The scan link into the sensor interface crosses from
``clk_ctrl`` to ``clk_sens`` in functional mode, where it has no hold check.

Whole sign-off of T08
---------------------

``signoff run signoff/ntw_top.toml -j 12 --record`` on the database above
(the first ECO's), from 01:52 with the slice's whole run S11 passed, and
the pending list of commit 5cfa12a::

    PASS  lock, size, structure, design, placement, crossings (8), equiv, rtl, bench (16),
          coverage, grid, parasitics, electrical (13 of 13), corners, gatesim (24), macros,
          power, mutants, lvs, routing, exceptions (3), constrained (19), sdc (21)
    OPEN  slack        34 of 36 items passed
            fail setup/func/SS: -0.011184 ns, mc6_rd_ready to u_slice6/mc_rd_ready; 16 of 21998 endpoints miss
            fail hold/shift/FF: -0.012305 ns, u_registers.slice_bias_base[160] to u_sensor_if.code_hold[0]/SI; 1 endpoint
    OPEN  ir           2 of 4 items passed
            fail drop/VDD: 2.5853 %, 18.1 mV at hold26429 (29.889, 0.27)
            fail drop/VSS: 2.0653 %, 14.5 mV at u_slice0 (90.783, 62.91)
    FAIL  clocks       8 of 13 items passed
            fail port_skew/func/SS/clk_core: 0.13676 ns (at most 0.04717), u_passthrough.west_q[336] at 0.8722, mean 0.7354; 217 of 2434 port registers over
            fail port_skew/func/TT/clk_core: 0.11635 ns; 179 of 2434 over
            fail port_skew/func/FF/clk_core: 0.10179 ns; 179 of 2434 over
            fail slew/func/TT and slew/shift/TT: 78.811 ps (at most 60), u_passthrough.west_q[316]/CLK; 159 of 7153 pins over (pending)
    note: constrained: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ctrl_n, rst_sens_n

The timing audit took about an hour a mode, both modes side by side; the
earlier estimate of six hours had counted only the second half of its census
of the ports. Run T06's database, audited apart (``--only
sdc,exceptions,constrained,clocks -j 2``, 2.3 hours with the modes one after
the other), passed sdc, exceptions and constrained and every port-skew item,
and failed clock slew at the typical corner (65.7 ps on 63 pins).

Port skew is new in T08: the top's registers spread over 166 ps at the slow
corner (67 ps in T06), and the pass-through's west stage sits at the end of a
branch of slow clock buffers. Timed in a session of the router on the flow's
parasitics, the clock reaches ``u_passthrough.west_q[336]`` through
``clkbuf_11_0_0`` (BUFx5, 94 ps), ``clkbuf_12_0_0`` (BUFx8, 89 ps),
``clkbuf_13_0__f`` (BUFx8, 94 ps) and a leaf of 23 registers (85 ps), with
60 to 83 ps of slew. Port skew was not on the pending list, so the verdict
is FAIL; the row was added after the run (commit of this record).

The project's own checks on T08 and S11 (``make check-sim`` and ``make
check-layout FLAT_FROM=signoff``, after the whole runs)::

    check-scan: PASS, slice 8 chains of 1041 to 1042 flops, top 4 chains of 1672 to 2135 flops and 64 slice chains through its ports
    check-xprop: PASS, rtl 0 of 122 unknown; gate 0 of 122 unknown
    check-passthrough: PASS, 3 cycles on all 560 bits, RTL and gate
    check_floorplan_routed slice: PASS; utilization_pct 51.5, aspect 1.296, slvt_pct 9.9
    check_floorplan_routed top: PASS; channel_um 6.480 to 6.480, spine_um 70.200 to 70.200, slvt_pct 5.8
    check_sensor: PASS; keep-out 0 cells (nearest 10.016 um), blocked 7 of 7, 0 signal shapes over it, VDDA and VSSA reach their bumps
    clock_report top slow: clk_core 6690 registers 698 to 865 ps, skew 166; clk_ctrl skew 7; clk_sens skew 6; between levels -1 ps
    clock_report top fast: clk_core 6690 registers 392 to 513 ps, skew 120; between levels 6 ps
    flat_timing func: FAIL, setup -5.5 ps on 3 endpoints (+5.7 against the worse level), hold +4.2 ps
    flat_timing shift: FAIL, hold -12.2 ps on 1 endpoint (+0.1 against the worse level), setup +18.0 ps
    every check also failed on its broken copy, as it should

The flat misses are the readys' setup and the shift-mode scan link that
sign-off reports; flat timing finds the readys 5.7 ps better than the top's
sign-off, which times the slices by their Liberty.
