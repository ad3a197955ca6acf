=====================================================================
Slices clocked with the top, reset wire bounded, flat timing (S14, T12)
=====================================================================

The build folder was lost with its machine once more, and both levels were
built again on an empty build folder on 8 threads. The slice (run S14) is
built from the same files as S13; the top (run T12) from commit 742a31f.

What flat timing of T11 showed
------------------------------

Flat timing on the sign-off runs S13 and T11 failed on two counts: hold at
the memory controllers' write readys into the slices (-2.9 ps, where the
top's own sign-off read +1.9 ps) and setup at the output ``cpl_tag[1]``
(-2.3 ps, where the top's worst was +20.6 ps). Both come from the point
that the port budgets count from. The budgets count from the mean clock
arrival at the registers (*signoff help timing*). The top's own timing sees
the slices through their timing views, so its mean is that of the top's
registers alone; flat timing takes the mean over every register, most of
them in the slices, whose registers were clocked 18.1 ps (slow corner) and
7.0 ps (fast corner) before the top's. Each input's window was therefore
split differently by the two, and the top's repair never saw the misses.

Changes (commit 742a31f)
------------------------

- ``flow/ntw_top/post_cts.tcl`` and ``config.mk``: the slices' clock pins
  aim ``SLICE_CLOCK_LATER_PS`` past the latest pin after the first buffer,
  so that the slices' registers are clocked with the top's. A first build
  at 18 ps put them 12.7 ps after the top's (flat timing on the router's
  parasitics), so the setting is 8 ps.
- ``constraints/ntw_top.sdc`` and ``ntw_top_shift.sdc``: the first build
  at 18 ps read -102.6 ps flat from ``rst_core_n`` to slice 3's reset
  synchronizer. The top timed its reset wire to the slices only through the
  slice view's setup arc at ``rst_core_n``, which counts the slice's clock
  insertion (-232 ps at the slow corner) while ``-ignore_clock_latency``
  leaves it out at the top, so the wire could take about 1.2 ns and repair
  buffered it for slew alone (13 buffers, 967 ps). The top's part now has a
  bound of half a core period of its own to the slices' pins, which flat
  timing, where those pins are hierarchical, leaves out (warning STA-3440).
- ``constraints/ntw_top_eco.sdc``: the slices' clock pins take the same
  4 ps of extra hold uncertainty in the ECO as the top's registers.

Slice run S14
-------------

Flow: ECO worst slack max +7.23 ps, min +10.16 ps, as S13. Whole sign-off
(``signoff run signoff/ntw_slice.toml -j 4 --record``)::

    SIGNOFF PASS ntw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.01607 hold_slack_ns=0.008928 power_mw=56.501 utilisation_pct=51.17 (as S13)

Top run T12
-----------

Flow, from synthesis to the ECO's GDS (22 minutes beside the slice's
sign-off)::

    post_cts.tcl: slice clock pins behind 1 to 2 BUFx6f, arrivals 524.6 to 539.9 ps against a target of 532.6 ps
    ECO (setup aim 12 ps): worst slack max +13.58 ps, min +1.01 ps

Flat timing on the router's parasitics (``FLAT_FROM=flow``), before
sign-off::

    flat_timing func flat setup: FAIL; worst setup slack -6.0 ps, 10 failing endpoints (ing_data into u_ingress.u_port), block registers clocked 7.3 ps after the top's
    flat_timing func flat hold: PASS; worst hold slack 5.7 ps
    flat_timing shift: PASS; setup 363.7 ps, hold 5.1 ps

Whole sign-off (``signoff run signoff/ntw_top.toml -j 13 --record``, about
80 minutes), after S14's run had ended::

    PASS  slack        36 of 36 items passed
    PASS  ir           4 of 4 items passed
    PASS  drc          3 of 3 items passed, 2293 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ntw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.01187 hold_slack_ns=0.000972 (shift, FF; func FF 0.001102) power_mw=493.23
             ir_drop_mv=9.769 ir_drop_pct=1.396 clock_slew_ps=25.472 port_skew_ns=0.0180
             clock_skew_ns=0.0316 placed_cells=56831

Flat timing on the sign-off runs' netlists and parasitics (``make -f
tools/checks_layout.mk flat-timing MODE=func|shift FLAT_FROM=signoff``, 6
threads each)::

    flat_timing func: PASS; setup 0.3 ps (-11.6 against the worse level); hold 3.3 ps (+2.2 against the worse level)
    flat_timing shift: PASS; setup 373.1 ps (+170.5 against the worse level); hold 3.2 ps (+2.2 against the worse level)

    setup, worst: 0.3 ps, ing_data[107] to u_ingress.u_port.out_data[107]$_DFFE_PP_/D
    setup, worst into a slice: 4.5 ps, mc5_rd_ready to u_slice5/u_read_queue.queue_count[1]$_DFF_P_/D
    setup, clock: the slices' registers take clk_core 9.5 ps after the top's (means 838.9 and 829.4 ps)
    hold, worst: 3.3 ps, mc3_wr_ready to u_slice3/u_drain.u_queue.out_valid$_DFFE_PP_/D
    hold, clock: the slices' registers take clk_core 4.5 ps after the top's (means 486.6 and 482.2 ps)

The slices' registers are now clocked 9.5 ps after the top's at the slow
corner. Flat timing counts the inputs into the top's own registers from that
later mean, which leaves the ingress data 11.6 ps less than the top's own
sign-off gives it (+11.9 ps); flat setup holds with 0.3 ps.

The project's other checks on S14 and T12
-----------------------------------------

``make check-sim``::

    check-scan: PASS, slice 8 chains of 1041 to 1042 flops, top 4 chains of 1672 to 2136 flops and 64 slice chains of 1041 to 1042 through its ports
    check-xprop: PASS, rtl 0 of 122 unknown; gate 0 of 122 unknown
    check-passthrough: PASS, rtl 3 cycles on all 560 bits; gate 3 cycles on all 560 bits

The rest of ``check-layout``, target by target on the flow's databases and
parasitics, 2 threads::

    check_floorplan_routed slice: PASS; utilization_pct 50.7, aspect 1.296, slvt_pct 8.0
    check_floorplan_routed top: PASS; channel_um 6.480 to 6.480, spine_um 70.200 to 70.200, slvt_pct 5.4
    check_sensor: PASS; keep-out 0 cells (nearest 10.016 um), blocked 7 of 7, 0 signal shapes over it in 64625 routed nets, VDDA reaches its bump, VSSA reaches its bump
    clock_report slice slow: PASS; clk_core 8334 registers 309 to 358 ps, skew 49
    clock_report slice fast: PASS; clk_core 8334 registers 169 to 201 ps, skew 32
    clock_report top slow: PASS; clk_core 6690 registers 813 to 842 ps, skew 29; clk_ctrl 441 registers 1212 to 1217 ps, skew 5; clk_sens 22 registers 298 to 306 ps, skew 8; between levels 12 ps by the slice's view
    clock_report top fast: PASS; clk_core 6690 registers 462 to 494 ps, skew 32; clk_ctrl 441 registers 657 to 662 ps, skew 4; clk_sens 22 registers 171 to 172 ps, skew 1; between levels 6 ps by the slice's view
    broken copies (floorplan: SLVT share and channel; sensor: keep-out, wire, VDDA, blockage; clock report: tree not built): each failed on its planted fault

``make -f tools/checks_layout.mk flat-timing-broken`` (flat timing at a
period of 600 ps, on the router's parasitics)::

    flat_tight: worst setup slack -363.1 ps at 600 ps, against -6.0 ps as written

``make check-layout`` as one target was not run; each of its parts above,
and the two flat-timing runs on sign-off's parasitics, were.

The layout pictures in doc/images were made from S14 and T12 with
``make pictures``.
