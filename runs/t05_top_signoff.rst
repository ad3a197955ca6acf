=======================================
Top to GDS and its whole sign-off (T05)
=======================================

The top of commit 3343cbc, on the slice views of run S06, went from synthesis
through placement, the clock tree, routing, fill, the ECO stage and the GDS
merge with the slices' GDS, and then through the whole ``signoff run`` (with
``--record``), which was stopped before its DRC and mutants had ended. The control port's two constant responses and two unread
address bits were allowed in commit 4fb1817, after this run had read its
configuration, so its structure check still lists them.

Flow figures::

    clock tree: latency 399.9 - 794.8 ps over the slices' pins and the top's registers
    after the tree: setup WNS +12.2 ps, hold WNS +15.0 ps (placement estimates)
    global route: 407 tracks over on 385 gcell edges (west and east margins)
    detailed route: 0 violations
    routed: setup slack -42.202, total -94.435, hold slack -18.526, pins at or over limits 3695
    ECO, 22 rounds: setup -2.60 ps, hold +11.33 ps

The tree builder balances the slices' clock pins (at about 435 ps) against
the slice's insertion from its timing view, so the top's own registers come
about 400 ps later. Repair after global routing was left out: at the top it
took 5,149 nets for long wires, added 33,984 buffers and left 424,612 tracks
of overflow in a first attempt.

Sign-off's lines for the misses::

    fail setup/func/SS: -0.013742 ns (at least 0), mc3_wr_ready to u_slice3/mc_wr_ready; 6 of 21998 endpoints miss
    fail hold/shift/FF: -0.002472 ns (at least 0), u_sensor_if.code_toggle$_DFF_P_/QN to u_registers.u_code_sync.first$_DFF_P_/D
    fail slew/func/SS: 9 pins over; worst max_length45819/A 0.4584 ns (at most 0.32)
    fail port_buffers: 32 ports meet logic with no buffer or pad between: ctl_awaddr[2], ...

    fail drop/VDD: 6.2023 % (at most 1.6), 43.4 mV at u_slice0 (90.756, 62.908)
    fail drop/VSS: 5.2014 % (at most 1.6), 36.4 mV at u_slice4 (90.75, 248.131)
    fail synth/test=rotate: fails from seed1, seed2, seed3, ones: Assertion failed in
         ntw_tb.dut.u_u_slice0.u_drain.u_queue.overflow_check
    ERROR sdc, exceptions, clocks, constrained: openroad had not finished after 60 minutes

The memory controllers' readys keep 47 ps for the top's buffer, wire and
skew (*Port budgets of the slice* in the specification), and six of them miss
it by up to 13.7 ps. The router buffers no port whose outside the
constraints give (signoff aim), so 32 control ports, which no repair
touched, have no buffer. The shift-mode hold miss is on a scan link from the
sensor's code toggle into the control domain's synchronizer.

Of the top's 291,728 supply nodes of VDD, 421 drop more than 1.6%, nearly
all in slice columns 0 and 1. The worst lie at the slices' supply pins, so the
drop is in the top's grid between the bumps and the slices' M5 straps; the
grid has not been reworked yet.

The gate-level check runs the top's netlists with the slices as RTL from
random starts. The slices' reset synchronizers could then show the reset
released before it had acted, and an assertion failed in the first cycle of
every run. The bench now turns the design's assertions on only once the
synchronizers have flushed under the held resets (commit bdf9daf); a run of
``--only design,bench,gatesim`` on the same netlists then passed 24 of 24
gatesim items.

Sign-off's timing audit, which enumerates the paths between every two clocks
and from every port, had not finished on the routed top after 60 minutes in
either mode, so sdc, exceptions, clocks and constrained could not judge it.
On the synthesized netlist, in the early run of CI, the same checks pass
(sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3).

The run was stopped after 104 minutes, with DRC and mutants unfinished:
the deck cuts the merged top GDS into 416 windows, of which 87 had been
checked at about 1.5 a minute. So the run wrote no report and no record
figures for the top. Every other check had ended.

The structure check's two findings, the control port's constant responses
and its two unread address bits, follow from the specification and are
allowed since commit 4fb1817.

Project checks on the same databases::

    check-scan: PASS, slice 8 chains of 1041 to 1042 flops, top 4 chains of 1672 to 2135 flops and 64 slice chains
    check-xprop: PASS, rtl 0 of 122 unknown; gate 0 of 122 unknown
    check-passthrough: PASS, rtl 3 cycles on all 560 bits; gate 3 cycles on all 560 bits
    check_floorplan_routed top: PASS; channel_um 6.480 to 6.480, spine_um 70.200 to 70.200, slvt_pct 4.5
    check_sensor: PASS; keep-out 0 cells (nearest 10.016 um), blocked 7 of 7, 0 signal shapes over it
    clock_report top slow: PASS; clk_core 6690 registers 670 to 746 ps, skew 76; between levels -21 ps

Flat timing, both levels' sign-off netlists and parasitics (each slice's
SPEF by path), one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Worst path
   * - func
     - -47.3 (13 endpoints)
     - +5.1
     - ``u_passthrough.out_data[227]`` to ``pt_out_data[227]``
   * - shift
     - +196.9
     - -1.6 (1 endpoint)
     - the sensor's code toggle, as in the top alone

Against each level alone, flat setup in functional mode is 33.6 ps worse
than the top's -13.7 ps. In flat timing the mean clock arrival, from which
every port delay counts, takes in the slices' registers, which take the clock
23.6 ps before the top's, so the top's output ports lose that much. Flat
hold in functional mode is 1.9 ps worse than the slice's +7.0 ps.
