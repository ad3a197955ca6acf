Both levels rebuilt from a clean build folder (S13, T11)
=======================================================

The build folder of runs S12 and T10 was lost with its machine. Both levels
were built again from commit 4ffede1 on an empty build folder, on 8 threads:
``make slice-eco slice-views``, then ``make top-synth top-floorplan
top-place top-route top-eco``.

Slice run S13
-------------

Flow (about 45 minutes from synthesis to the ECO's GDS)::

    ECO: worst slack max +7.23 ps, min +10.16 ps (the flow's constraints; S12 +7.16, +10.83)

Whole sign-off (``signoff run signoff/ntw_slice.toml -j 4 --record``)::

    SIGNOFF PASS ntw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.01607 hold_slack_ns=0.008928 power_mw=56.501 utilisation_pct=51.17
             ir_drop_pct=0.392 clock_slew_ps=40.8 port_skew_ns=0.0212 clock_skew_ns=0.0474

Top run T11
-----------

Flow (about 9 minutes from synthesis to the ECO's GDS)::

    ECO (setup aim 12 ps): worst slack max +14.26 ps, min +3.35 ps; antenna 0 pin, 0 net violations

Sign-off of slack and electrical alone (``--only slack,electrical -j 4``,
own folder), before the slice's run had ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    setup_slack_func_SS_ns 0.020578, hold_slack_func_FF_ns 0.001911, hold_slack_shift_FF_ns 0.002018

Whole sign-off (``signoff run signoff/ntw_top.toml -j 13 --record``, 1 hour
22 minutes), after S13's run had ended::

    PASS  ir           4 of 4 items passed (VDD 8.19 mV, 1.17%; VSS 9.77 mV, 1.40%)
    PASS  drc          3 of 3 items passed, 4896 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ntw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.020578 hold_slack_ns=0.001911 power_mw=492.45 clock_slew_ps=29.9
             port_skew_ns=0.0191 clock_skew_ns=0.0341 placed_cells=52563

The project's simulation checks on T11's netlists (``make check-sim``)::

    check-scan: PASS, slice 8 chains of 1041 to 1042 flops, top 4 chains of 1672 to 2136 flops and 64 slice chains through its ports
    check-xprop: PASS, rtl 0 of 122 unknown; gate 0 of 122 unknown
    check-passthrough: PASS, rtl 3 cycles on all 560 bits; gate 3 cycles on all 560 bits

Flat timing on the sign-off runs' netlists and parasitics (``make -f
tools/checks_layout.mk flat-timing MODE=func|shift FLAT_FROM=signoff``, 4
threads each)::

    flat_timing func flat setup: FAIL; worst setup slack -2.3 ps, 1 failing endpoints (cpl_tag[1] from u_completion_merge)
    flat_timing func flat hold: FAIL; worst hold slack -2.9 ps, total -4.6 ps, 3 failing endpoints (mc3/mc4_wr_ready to u_slice3/4 u_drain.u_queue.out_valid)
    flat_timing shift flat setup: PASS; worst setup slack 72.0 ps
    flat_timing shift flat hold: FAIL; worst hold slack -2.0 ps, total -2.5 ps, 2 failing endpoints

The rest of ``check-layout`` (floorplan, sensor, clock report and the broken
copies) was not run on S13 and T11.
