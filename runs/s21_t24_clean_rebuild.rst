==========================================================
Clean rebuild: slice runs S21 and S22, top runs T22 to T24
==========================================================

The release is built from a clean checkout into an empty build folder. Every
earlier build was gone, so slice run S20 and top run T20 had to be made again
from the committed flow (commit ad89109, slice on 6 threads, top on 8).

First rebuild: not the layouts of S20 and T20
---------------------------------------------

Synthesis, floorplan and placement repeat exactly at a fixed thread count (two
slice builds from the same commit gave the same netlist and the same placed
database, byte for byte), but the clock tree of this first rebuild was not
S20's. The slice's tree came out at 348.5 to 360.2 ps of insertion with 11.7 ps
of skew before routing (the tree step's own report; 22,679 um of clock wire),
where S20's clock report had read 274 to 339 ps and 65 ps, and the top's registers took their clock at 846.1 ps on average, against
748.1 ps in T20. The cause of the difference was not found; the tools report
the same versions as before (``tools/README.rst``). Sign-off of that slice
failed (whole run, stopped after the timing checks)::

    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.015693 ns, u_merge.bias[31][1]$_DFFE_PP_/QN to u_bias.g_way[0].u_sram.u_macro/addr_in[7]
        fail hold/func/FF: -0.055145 ns, ing_data[157] to in_data[157]$_DFF_P_/D; 361 of 17301 endpoints miss

and the top built on it ended its ECO at -40.1 ps of setup.

Slice: a clock net round the pin-edge congestion (S21)
------------------------------------------------------

The 361 hold misses are the ingress registers behind the ingress data's clock
gate. Below the gate, one buffer drives four along the north pin edge, 109 um
apart, and global routing took that net down to 40 um from the south edge and
back, 310 um of wire (``scripts/clock_net_detours.py`` on the routed DEF,
which sets each clock net's wire length against its components' span)::

    clknet_0__08722_   routed 310.4 um  span 109.1 um  ratio 2.84
    sign-off, FF: clkbuf_0__08722_/Y 0.1521 ns, clkbuf_2_2__f__08722_/Y 0.2790 ns (127 ps for one buffer and its wire)

The band between the bias SRAMs and the pin edge is the slice's most crowded
(44 tracks wanted where 31 are left on the top gcell row). The tree is
balanced on straight wires, so a detour on a clock net is skew that nothing
after it sees: the ECO's own rounds read hold met (+3.8 ps), because with both
corners loaded the port budget's reference register was one of the late ingress
registers themselves (``in_data[15]``, 238.5 ps at the fast corner), where
sign-off, one corner at a time, took ``u_flip.page[17]`` at 179.0 ps. A timing
run on the same database with the fast corner alone read -52.0 ps, as sign-off
did. This difference between the flow's multi-corner timing and sign-off's is
listed as a weakness in the sign-off note.

From S21 on, a hook before global routing (``flow/common/clock_net_lengths.tcl``)
bounds each clock net's length to 1.25 times its pins' span, and at least the
span plus 20 um. The congestion figures of global routing did not move (5,343
tracks over the derated capacity in both), but the net now runs along the
edge: 36.2 ps for the same buffer at the fast corner, and hold at the fast
corner alone +0.1 ps on the router's parasitics. Sign-off of S21, the timing
checks alone (``--only slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=0.9434 setup_slack_ns=0.019857 hold_slack_ns=0.003688

Top on S21 (T22)
----------------

The top's first rebuild had leaf nets of the core tree routed up to 5.5 times
their span (``clknet_15_1__f_clk_core``, 244 um for 72 um). T22 bounds the
top's clock nets the same way and aims the slices' clock pins 343 ps ahead of
the top's register mean, S21's insertion from its own timing. Its ECO ended at
-4.3 ps of setup and +2.0 ps of hold. Flat timing on the router's parasitics::

    flat_timing func flat setup: PASS; worst setup slack 5.6 ps, 0 failing endpoints, block registers clocked 19.8 ps before the top's
    flat_timing func flat hold: FAIL; worst hold slack -2.9 ps, total -1037.8 ps, 770 failing endpoints
    hold, worst: -2.9 ps, mc7_rdc_data[99] to u_slice7/completion_data[99]$_DFF_P_/D
    flat_timing shift: setup 238.5 ps, hold -3.0 ps

Every hold miss was a read completion from the memory controller
(``mc*_rdc_*``), -2.5 to -2.9 ps in each of the eight slices, where the slice
alone read +4.0 ps: flat timing counts their budget from the register nearest
the mean over both levels, and the completion registers sit behind the
completion clock gate, 58 ps after that register.

Slice: hold aim on the read completions (S22)
---------------------------------------------

The slice's layout constraints have repair see ``mc_rdc_*`` 10 ps early, as
they already did for the scan inputs. S22, the timing checks alone::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=0.9434 setup_slack_ns=0.02098 hold_slack_ns=0.009472

Slice clock target (T23, T24)
-----------------------------

The flat timing of T22 put the slices' registers 325.5 ps after their pins
(804.8 - 479.3 ps); the slice alone reads 343.3 ps, since its constraints
drive its clock port from a BUFx4. T23, on S22, aimed the pins 325 ps ahead
of the top's mean. Its ECO padded the write readys, which run from the top's
pins straight into the slices (``mc2_wr_ready`` took 157.8 ps of buffers on a
path of 5 um), and ended at -48.4 ps::

    u_slice2/mc_wr_ready       mc2_wr_ready                  -43.0 ps
    scan_slice_out[16]         u_slice2/clk_core             -48.1 ps
    u_ingress.pair_data[529]   u_ingress.u_port.out_data[17] -42.4 ps, clock skew -54.6 ps

T24 returns to 343 ps on S22. It keeps T23's placement and tree (its
registers at 788.0 ps) and aims the pins at 445.0 ps. Its ECO ended at -17.5 ps with the 32 ps output margin of
the layout constraints, on ``scan_slice_out[16]`` from slice 2; the worst
paths without that margin were the write readys into slices 6 and 3 (-7.4 and
-7.2 ps) and the device-read id into slice 4 (-7.4 ps). The same ECO without
the 4 ps of extra hold uncertainty on the slices' clock pins ended at -16.5
ps, so that setting stays. Flat timing on the router's parasitics::

    flat_timing func flat setup: FAIL; worst setup slack -24.4 ps, total -1165.6 ps, 149 failing endpoints, block registers clocked 3.8 ps before the top's
    flat_timing func flat hold: PASS; worst hold slack 6.3 ps
    flat_timing shift: PASS; setup 175.9 ps, hold 6.3 ps
    setup, worst: -24.4 ps, mc6_wr_ready to u_slice6/u_drain.u_queue.out_payload[294]$_DFF_P_/D

The write ready's window is the cause. Its budget counts from the top's port
register nearest the mean (``u_ingress.pair_data[724]`` at 826.7 ps at the
slow corner), the drain's output registers inside the slice sit behind their
clock gate 103 ps before it, and at the fast corner the slice's model wants
the ready 139.7 ps after the slice's clock pin for hold, so the top pads the
ready with 70 ps of delay cells (three ``HB1xp67``) on a wire of 5 um::

    fast: u_slice6/clk_core at 291.5 ps, + 14.0 uncertainty + 139.7 hold = 445.2 ps; ready arrives 447.7 ps
    slow: ready 330.2 ps after the reference at 809.7 ps, + 94.5 ps of cells = 1235.4 ps; required 1228.0 ps

So the top's cells between the pin and the slice may take at most 88.1 ps at
the slow corner and must take at least 36.4 ps at the fast one (32.4 ps with
sign-off's 10 ps of hold uncertainty in place of the ECO's 14), a ratio of
2.4; the port buffer and the two hold cells the repair chose take 94.5 and
38.4 ps, a ratio of 2.46. A run of the same database with the fast corner
alone takes the same reference register (408.8 ps), so this is not the
difference between one corner and two that hid the slice's miss (*Design
review*, the row on the port budgets' reference).
A trial ECO on T24's routed database barred the hold cells (HB*) so that
repair would pad the readys with plain buffers; it ended at -28.1 ps, with
``mc6_wr_ready`` at -28.4 ps behind 119.0 ps of cells, so the step was not
kept. T22 met the same path (+5.6 ps flat) on its own tree.

Sign-off of T24 found all 79 setup misses on core-clock inputs (below). Its
slow corner took ``u_ingress.pair_line[45]`` at 828.5 ps as the budgets'
reference, where the flow, with both corners loaded, had taken
``u_ingress.u_port.out_data[403]`` at 809.7 ps, so each input had 18.8 ps
less in sign-off than in the ECO (*Design review*, the same row). A second
trial ECO on T24's routed
database gave the registers and slice clock pins behind the core-clock
inputs that offset as extra setup uncertainty (17.9 ps on the routed database,
1,878 clock pins). Its rounds ended at -35.2 ps, and flat timing read -36.9
ps on 243 endpoints (top alone -35.4 ps, against -28.1 ps for T24): the other
paths into those registers and slices paid the same 17.9 ps. A third trial
moved only the core-clock inputs' budgets by the same offset (their
``set_input_delay -max`` set again, with the same reference, in the ECO's
constraints). Its rounds ended at -34.8 ps, and flat timing on the router's
parasitics read -40.6 ps on 167 endpoints (top alone -38.7 ps), the worst at
``mc2_wr_ready``: the readys that no cell choice can fit take the repair's
rounds, and the other inputs gained too little. Neither was kept; the layout
carried forward is T24.

.. list-table:: ECO variants on T24's routed database (flat timing on the router's parasitics, ps)
   :header-rows: 1

   * - ECO
     - ECO's last round
     - Flat func setup
     - Top alone
     - Flat func hold
   * - T24 as committed
     - -17.5
     - -24.4 (149 endpoints)
     - -28.1
     - +6.3
   * - without the slices' extra hold uncertainty
     - -16.5
     - not run
     - not run
     - not run
   * - hold cells (HB*) barred
     - -28.1
     - not run
     - not run
     - not run
   * - inputs' registers and slice pins with 17.9 ps more setup uncertainty
     - -35.2
     - -36.9 (243 endpoints)
     - -35.4
     - +6.0
   * - inputs' budgets moved by 17.9 ps
     - -34.8
     - -40.6 (167 endpoints)
     - -38.7
     - +6.2

Aiming the slices later buys setup there and costs the same in hold (T23), so the window itself, set
by the slice's hold arc and the top's 35% input budget, is what a later
release has to widen, in the slice or in the budgets.

Runs and thread counts
----------------------

All runs of this record were built on 6 threads (slice) and 8 (top). The
release clone's slice, built from the same commit in another folder while
other runs shared the machine, equalled S22 byte for byte in its final DEF,
netlist, Liberty and abstract, and the clone's top equalled T24 in its final
DEF and netlist; the GDS files differ in a few hundred bytes of header.

Sign-off of S22 and T24
-----------------------

Whole sign-off of S22 (``signoff run signoff/ntw_slice.toml -j 6 --record``,
17 minutes), and again with the release bars from the release clone's build
of the same commit, whose layout equalled S22 byte for byte::

    SIGNOFF PASS ntw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ntw_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
    figures: die_area_um2=16666 cell_area_um2=6127.6 power_mw=56.942 setup_slack_ns=0.02098 hold_slack_ns=0.009472

Whole sign-off of T24 (``signoff run signoff/ntw_top.toml -j 8 --record``, 60
minutes, beside other runs)::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.027375 ns (at least 0), mc3_wr_ready to u_slice3/mc_wr_ready; 79 of 21934 endpoints miss, by 0.6032 ns in all
    OPEN  routing      rules/Lef58EolKeepOut/M5: 3888 markers, such as _08468_ and inst:u_slice6 at 395.424 190.313 um
    FAIL  clocks       fail pending/port_skew/func/*/clk_core: nothing fails under the pending row: remove the row
    FAIL  drc          fail pending/rule/M2.S.6: nothing fails under the pending row: remove the row
    figures: setup_slack_ns=-0.027375 hold_slack_ns=0.007021 power_mw=503.95 cell_area_um2=6827.8
    SIGNOFF FAIL ntw_top (not signed off): 26 passed; failed: drc, slack, clocks; open: routing; not applicable: frozen, antenna, rebuilt, record

The same layout from the release clone, with the release bars and the
pending list without T16's rows (``signoff run signoff/ntw_top.toml -j 8
--release``, 58 minutes)::

    FAIL  slack        35 of 36 items passed
    FAIL  routing      5 of 6 items passed   (the pending row's markers; open items fail under --release)
    PASS  drc          3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL ntw_top (not signed off): 29 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt

The port register skew and the M2 corner-spacing marker of T16 are gone, so
their pending rows were removed; the run's clocks and drc checks failed only
on those stale rows. The 79 setup misses are all core-clock inputs: six of the
eight write readys (``mc4_wr_ready`` and ``mc5_wr_ready`` meet), ``ing_data`` (-19.9 ps), ``pt_in_data`` (-18.0 ps),
``drd_addr`` (-14.6 ps), ``inv_ready`` (-10.3 ps), ``drd_id`` and
``ing_addr``.

Release clone: hand-off views and own checks
--------------------------------------------

In the release clone, after both of its release-bar runs, ``make handoff``
wrote both levels' views (14 files of the slice, 18 of the top, each manifest
naming commit 1bea708 and its sign-off run), and ``make signoff-checks`` gave
the same figures as on the record build::

    check-scan: PASS, slice 8 chains of 1041 to 1042 flops, top 4 chains of 1788 to 1789 flops and 64 slice chains through its ports
    check-xprop: PASS, rtl 0 of 122 unknown; gate 0 of 122 unknown
    check-passthrough: PASS, rtl 3 cycles on all 560 bits; gate 3 cycles on all 560 bits
    check_floorplan_routed slice: PASS; utilization_pct 51.3, aspect 1.272, slvt_pct 8.1
    check_floorplan_routed top: PASS; channel_um 6.480 to 6.480, spine_um 70.200 to 70.200, slvt_pct 8.0
    check_sensor: PASS; keep-out 0 cells (nearest 10.028 um), blocked 7 of 7
    flat_timing func: FAIL; setup -22.7 ps, hold 2.9 ps
    flat_timing shift: PASS; setup 205.3 ps, hold 6.0 ps
    check-layout: 8 of 9 passed; failed: flat-timing:func

Every ``-broken`` target failed its check on each planted fault, as it must.
