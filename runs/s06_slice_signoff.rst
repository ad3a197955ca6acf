=========================================
Slice to GDS and its whole sign-off (S06)
=========================================

The slice of commit 59d846f, 149.04 x 115.02 um, went from synthesis through
the clock tree, routing, fill, the ECO stage and the GDS merge, and then
through the whole ``signoff run`` (``make signoff``'s first sign-off step, with
``--record``). Its views for the top come from this database.

Flow figures::

    Latency 329.6 - 359.5 ps, skew 29.9 ps, largest slew at a register 45.4 ps
    hold repair after the tree: 7,091 buffers (+7.1% of cell area)
    global route: 1,125 tracks over on 901 gcell edges; detailed route: 0 violations
    ECO round 1 kept: setup slack 6.046, hold slack 10.103, pins at or over limits 0

Hold repair now also pads the scan chains' links, because the layout
constraints leave the scan enable free, as shift mode needs. With the scan
enable's own paths left untimed, the 4,100 buffers that padded its pins went
away. Each chain now shares the stripe's flops nearest the pins between its
two ends.

Sign-off gave 26 passes, one failure and seven checks with nothing to
judge::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks, sdc, constrained, exceptions, crossings, equiv, rtl, gatesim
    PASS  drc          3 of 3 items passed
    PASS  coverage     5 of 5 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.2326 % (at most 0.4), 43.6 mV at input812 (137.079, 114.75)
            fail drop/VSS: 20.394 % (at most 0.4), 143 mV at input812 (137.079, 115.02)
    figures: setup_slack_ns=0.012379 hold_slack_ns=0.007002 power_mw=56.923
             clock_skew_ns=0.0625 port_skew_ns=0.0411 clock_slew_ps=54.1
             utilisation_pct=51.10 lines_percent=100 branches_percent=100
             mutants_percent=93.3 control_mutants_percent=100

The drop inside the slice is small: of the 99,574 supply nodes of VDD,
the median drops 0.1 mV and 95% drop under 0.4 mV. The nodes over the limit
all lie on the rows at the slice's north and south edges. The outermost rails
run on the die's edge, and pdngen leaves them without vias to the M5 straps,
so their cells are fed along the rails from far away.

A trial with the rows one row in from both edges (core 0.27 um inside the
die, in a build folder of its own) gave::

    fail drop/VDD: 1.019 % (at most 0.4), 7.13 mV at u_line_store.g_word[2].u_sram.u_macro
    fail drop/VSS: 33.552 % (at most 0.4), 235 mV at input833 (140.589, 114.75)

A second trial also ran the M5 straps on to the die's edge
(``-extend_to_boundary``)::

    fail drop/VDD: 1.019 % (at most 0.4), 7.13 mV at u_line_store.g_word[2].u_sram.u_macro (98.788, 24.72)
    fail drop/VSS: 32.118 % (at most 0.4), 225 mV at input833 (140.589, 114.75)

So the north VSS rail is still cut off near the east end of the inner edge,
where the input buffers of the spine pins sit. The straps' ends were not the
cause; the M5 straps there share the edge with the M5 pins of the ingress bus,
and what pdngen leaves of them near the pins is the next thing to read. The
VDD drop that remains lies at a register file's supply bars. Neither trial
was taken further, so the slice handed to the top is the one above, and the
flow is unchanged.
