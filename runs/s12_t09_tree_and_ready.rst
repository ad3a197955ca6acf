=======================================================================
Read ready, the top's clock tree, sensor crossings and grid (S12, T09, T10)
=======================================================================

Run T08 failed sign-off on four counts: port skew (137 ps against 47 ps at
the slow corner), setup into the slices at ``mc*_rd_ready`` (-11.2 ps),
shift-mode hold on one scan step into the sensor interface (-12.3 ps) and
static drop (2.59% on VDD, 2.07% on VSS, against 1.6%). Clock slew at the
typical corner (78.8 ps against 60 ps) was on the pending list.

Why the pass-through stages were clocked late
---------------------------------------------

The clock arrival of every ``clk_core`` register of T08 was read in a session of the
router on the routed database and its own parasitics at the slow corner
(not part of the flow). The port registers of the pass-through stages were
the late ones: the west stage up to 865 ps and the east stage up to 817 ps,
against a mean of 741 ps; all other groups lay within 715 to 730 ps. Their
branch of the tree ran between the edge rows south of the slices and the
spine::

    clkbuf_10_0__f  ( 88.7, 123.4)
    clkbuf_11_0_0   ( 35.7,   2.4)   BUFx5, 82 ps of slew at its output
    clkbuf_12_0_0   (  6.3, 120.7)
    clkbuf_13_0__f  ( 26.4,   2.4)
    clkbuf_leaf_15  (  2.2, 120.7)   23 registers of the west stage, y 0 to 120

The regions that hold the pass-through stages in the margins and the channel
during placement (``flow/ntw_top/port_regions.tcl``) keep every cell outside
their groups out of their boxes at legalization. A trial on T08's placement
moved each tree buffer to the median of its driver and loads: the legalizer
put 9 of them back 11 to 57 um away, at the same edge rows. With the regions
removed before the tree, the same placement gave (placement estimates, slow
corner)::

    with regions:    port registers 744.0 - 897.0 ps, 135 over 47 ps from their mean; largest register clock slew 133.6 ps
    without regions: port registers 752.4 - 760.3 ps, 0 over;                          largest register clock slew  45.0 ps

Two other trials on the tree with regions were dropped: moving the tree's
buffers to their loads' medians, and padding the early leaves toward the
90th percentile (147 buffers, 0 port registers over 47 ps by estimate, but
the legalizer's detours stayed).

Changes (commits 055b717, bfd4643, and the two after it):

- the slice's layout constraints time ``mc_rd_ready`` at 45% of the period
  in the flow; sign-off keeps 40% (slice run S12);
- the top removes the port register regions before the clock tree
  (``flow/ntw_top/pre_cts.tcl``);
- after the tree, each register input, data or scan, that a register on the
  other side of the sensor clock reaches gets three BUFx2 that repair may not
  remove (19 inputs): both synchronizers' first stages, the sensor code into
  the control registers, the sensor select, and the two scan steps;
- the top's grid gets an M6 strap of each rail at each slice row's
  mid-height, and M7 every 5.4 um a rail (T10).

Slice run S12
-------------

``make slice-eco slice-views`` on 8 threads (5 minutes), then
``signoff run signoff/ntw_slice.toml -j 4 --record`` (57 minutes)::

    ECO: worst slack max +7.16 ps, min +10.83 ps (the flow's constraints)
    SIGNOFF PASS ntw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    slack        setup +12.8 ps, hold +10.5 ps (FF)
    clocks       slew/func/TT 34.144 ps (at most 60); port_skew/func/SS/clk_core 0.012586 ns (at most 0.04717)
    ir           drop/VDD 0.38957 % (2.73 mV), drop/VSS 0.39214 % (2.75 mV), at most 0.4
    power        57.3 mW; utilization 51.97%

The slice's own path from ``mc_rd_ready`` at sign-off's 40%, read in a session of the
session on the routed slice: +105.9 ps (S11: +16.8 ps, through the pop logic
and three hold buffers ahead of ``u_read_queue.out_control[5]``). The slow
view's setup at ``mc_rd_ready`` is 76 to 115 ps over its slew table on the
rising edge and 79 to 136 ps on the falling edge (S11: 128 to 143 and 157 to
195 ps); the fast view's hold is 93 to 110 ps (S11: 109 to 114 ps).

Top run T09
-----------

The top on S12's views, from synthesis, on 8 threads (about 9 minutes to the
ECO's end)::

    tree: skew of clk_core 6.6 ps by the builder, largest slew at a register 37.5 ps
          (T08: 154.1 ps and 133.6 ps)
    slice clock pins each behind one BUFx6f, 444.4 - 450.2 ps (placement estimate, SS)
    ECO:  worst slack max +5.33 ps, min +8.49 ps

On the routed top and its own parasitics at the slow corner (a session of the router),
the 2,434 port registers lie within 15.1 ps of their mean, and all 6,690 of
the top's ``clk_core`` registers within 725 to 752 ps.

Sign-off of slack, electrical and ir (``--only slack,electrical,ir -j 8``,
own folder)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row ntw_top:slack:setup/func/SS: remove the row
                       fail hold/shift/FF: -0.007322 ns, u_sensor_if.code_toggle$_DFF_P_/QN to u_registers.u_code_sync.first$_DFF_P_/D; 2 of 21987 endpoints miss
    FAIL  ir           drop/VDD 0.882 %, drop/VSS 0.79114 % (pass), and the pending row has nothing under it

The drop figures of this run do not count the slices: the slice's own
sign-off (S12) was running and had emptied its folder, and the analysis's
power list gave each slice 0.0 W (T08's gave 0.0574 W). They are not used.

Run T09b: the top again from the tree, with the sensor crossings padded
(commit after bfd4643)::

    ECO: worst slack max +5.96 ps, min +8.60 ps
    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 38 items passed: both failures are the pending rows of setup/func/SS and
                       hold/shift/FF, with nothing under them
    setup (func, SS) +6.0 ps, drd_addr[29] to u_read_steer.u_port.out_data[31]; hold (shift, FF) +10.4 ps, (func, FF) +11.8 ps

Clock slew of the top's register clock pins at the typical corner, read in a
session of the router with the typical libraries and the flow's parasitics: 26.3 ps
at worst, none over 50 ps (sign-off's limit is 60 ps). Port registers within
14.3 ps of their mean at the slow corner.

The grid of T10
---------------

The static drop of the slices' nodes was estimated for grid variants on T09's
floorplan, each written by pdngen in a session of the router and solved by
openroad's analysis with sign-off's layer and via resistances, the bumps as
sources and only the slices' draw (57.4 mW each). On the unchanged grid the
estimate gave 12.6 mV (VSS) and 14.1 mV (VDD), where sign-off gave 14.5 and
15.2 mV with the top's own cells as well::

    variant                                           VSS worst   VDD worst   (mV)
    as T08                                              12.6        14.1
    M7 every 5.4 um a rail                               9.3        11.4
    M6 straps at the slices' mid-heights                 11.0        10.8
    both (T10)                                           8.3         7.5

Wider M6 straps (0.576 um) left strap ends on the die's edge that the analysis
found unconnected; that variant was not judged.

Top run T10
-----------

The top from its floorplan with the new grid, on S12's views, on 8 threads
(about 8 minutes to the ECO's end)::

    pdn: VDD strap at 62.730 um, VSS strap at 62.100 um (slices' mid-height 62.910 um)
         VDD strap at 248.130 um, VSS strap at 248.760 um (slices' mid-height 248.130 um)
    global route: 241 tracks over capacity on 227 gcell edges, all with free tracks (T08: 650)
    detailed route: 0 violations
    ECO (setup aim 5 ps): worst slack max +6.93 ps, min +0.80 ps

Sign-off of slack and electrical (``--only slack,electrical -j 8``, own
folder)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        fail setup/func/SS: -0.001018 ns, drd_addr[42] to u_read_steer.u_port.out_data[44]$_DFFE_PP_/D; 1 of 21998 endpoints miss

The ECO then ran again on the same routed database with a setup aim of 12 ps
(commit 797c3b4)::

    ECO (setup aim 12 ps): worst slack max +10.95 ps, min +0.81 ps
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed; setup +6.1 ps, hold +6.7 ps

Readings of the routed top on the flow's parasitics (sessions of the router):

- port registers of ``clk_core`` within 10.7 ps of their mean (739.4 to
  758.5 ps at the slow corner); all 6,690 of the top's ``clk_core`` registers
  within 735.7 to 759.5 ps;
- register clock pins at 25.5 ps of slew at worst at the typical corner;
- static drop (openroad's analysis as above, the slices' draw only): the
  slices' nodes at 6.1 to 7.5 mV on VDD and 6.2 to 8.3 mV on VSS.

Whole sign-off of T10 (``-j 11 --record``) passed every check that had
ended (lock, size, structure, design, placement, crossings, equiv, rtl,
bench, parasitics, electrical, slack, corners, grid, gatesim, power,
coverage, macros, mutants and ir: VDD 1.19%, VSS 1.41%) when the machine
was shut down; drc, routing, lvs, antenna, frozen, the timing audit, levels,
goals and faults had not ended, and the run gave no verdict. Its build folder
was lost with the machine, so the next record rebuilds both levels from the
same commits.
