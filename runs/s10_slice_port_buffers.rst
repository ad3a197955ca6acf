=============================================================
Slice with its port buffers at the pins (S10, S11)
=============================================================

The slice of run S09 drove the read requests' outputs toward the memory
controllers through about 100 um of wire after its port buffers: global
placement had left those buffers beside their registers. Its views gave these
outputs 280 ps of transition at the slow corner before any load and 32 fF of
wire as pin capacitance, and 38 pins of the top of run T06 broke the slew
limit behind them. S09 also failed clock slew at the typical corner on one
gated leaf, which the router had taken 80 um round a macro corner.

Changes (commits cadf306 and 167f99c):

- after global placement each of the 1,470 port buffers moves to the core's
  edge at its pin, and detailed placement legalizes it there
  (``flow/common/port_buffers.tcl``; the buffers moved 6.5 um on average, the
  51 of the read requests' outputs over 100 um each);
- the ECO may first repair the routed clock tree toward a slew aim at the
  slow corner (55 ps for the slice).

Run S10 (``make slice-eco slice-views`` on 8 threads, then sign-off with
``-j 4``)::

    port_buffers.tcl: 1470 port buffers moved to their pins, 6.5 um on average
    tree:   leaves aim at 37.5 ps at the registers
    ECO:    routed clock tree: its one repair round undone (it lost slack); the tree met the aim already
            routed setup -12.6 ps, hold +10.9 ps; ended setup +8.4 ps, hold +10.9 ps, 13 pins at or over limits

The worst register clock slew on the routed slice, read by a session of
the router on the flow's own parasitics at the slow corner, is 45.6 ps (84.3 ps
in S09), at a clock gate of the merge buffer.

The views changed as follows (slow corner, from the Liberty files):

.. list-table::
   :header-rows: 1

   * - Figure
     - S09
     - S10
   * - largest output pin capacitance (wire inside the slice)
     - 32.3 fF, ``mc_rd_user[1]``
     - 5.1 fF, ``mc_rd_id[0]``
   * - ``mc_rd_addr[9]`` output transition at the smallest load
     - 280 ps
     - 24.6 ps
   * - ``mc_rd_ready`` setup at the smallest slew
     - 53.8 ps
     - 127.5 ps
   * - ``scan_in[4]`` setup at the smallest slew
     - -123.5 ps
     - 1.4 ps

The ready's setup grew with the new placement of the read queue's control.
Chain 4 now starts behind nine hold buffers, 70 ps more than hold at the fast
corner asks for in shift mode (a session of the router on the flow's parasitics,
shift constraints); the top's flow then read -31.6 ps on the paths from
``scan_slice_in`` (run T07), see there.

Whole sign-off, first run (``-j 4``, 47 minutes)::

    27 passed; failed: clocks (10 of 11 items)
      fail pending/slew/*/TT: nothing fails under the pending row ntw_slice:clocks:slew/*/TT: remove the row
    figures: setup_slack_ns=0.012048 hold_slack_ns=0.007509 power_mw=57.382 cell_area_um2=6403.1

The clock slew items passed at every corner, so the row came off the pending
list (commit 3f34bec). A second whole run with ``--record`` was stopped after
its timing checks had passed again, because the top's sign-off of run T07 on
S10's views then missed setup by 69.9 ps from ``scan_slice_in[12]`` into
``u_slice1/scan_in[4]``: chain 4's first stage sat behind nine hold buffers.

Run S11 (commit b9938e8) is S10's routed slice with a new ECO: the hold
buffers between each ``scan_in`` port and its first stage are taken out
(38 of them), and the ECO's hold repair puts back what its 10 ps margin asks
for. ``make slice-eco slice-views`` on 8 threads::

    eco.tcl: 38 hold buffers on the inputs scan_in*
    after taking them out: setup -12.6 ps, hold -60.1 ps, 0 overflow, 0 violations
    ECO round 1: setup -1.5 ps, hold +10.8 ps; ended setup +8.4 ps, hold +10.9 ps

Setup of the views at the scan inputs, slow corner, at the smallest slew
(ps; a trial with the same script on 6 threads gave the same views)::

    scan_in     0       1       2       3       4       5       6       7
    S10      -52.7   -69.8   -72.1   -73.8    +5.3   -56.9   -57.6   -46.9
    S11      -98.5   -74.0  -114.2   -97.1  -110.8   -97.6  -119.0   -91.8

Hold at the fast corner in shift mode from ``scan_in[4]`` to its first
stage went from +70.1 ps to +18.1 ps (a session of the router on the flow's
parasitics).


Whole sign-off of S11 (``-j 4 --record``, 70 minutes beside the top's runs)::

    SIGNOFF PASS ntw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.013329 hold_slack_ns=0.008172 power_mw=57.382
             cell_area_um2=6400.9 utilisation_pct=52.01 placed_cells=41974
             clock_slew_ps=32.0 (typical) clock_skew_ns=0.0298 port_skew_ns=0.0170
             ir_drop_pct=0.392 (2.75 mV against 2.8 mV)
    notes:   drc ran on 36 of the die's 180 windows; coverage left out 5 of 394 points in the tracker

The figures went to ``runs/signoff.csv``. The layout picture of the slice in
``doc/images`` is of this run.
