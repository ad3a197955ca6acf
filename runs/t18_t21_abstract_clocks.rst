=====================================================================
Slice abstract, slice clock target and late port registers (T18 to T21)
=====================================================================

Run T16's sign-off failed on three layout items and flat timing failed on
the top's outputs (see the record of runs S15 to T17). Runs T18 to T21 take
each at its cause, all on slice run S20, whose layout is unchanged; only its
abstract is written anew. Each run is a whole top build (synthesis to the ECO)
on 8 threads in a folder of its own.

Routing markers and the M2 marker at the slices' pins
----------------------------------------------------

Sign-off's routing check of T16 read 10,252 end-of-line keep-out markers on
M5, each pair at the inner end of a slice pin where a top wire ends::

    Lef58EolKeepOut/M5: _07156_ and inst:u_slice2 at 322.944 119.664 um

The abstract written with ``-edge_detail 1`` keeps every shape within 1 um of
the slice's edges, and that includes each pin's own metal, written a second
time as an obstruction (389 M5 and 29 M3 rectangles equal to a pin, 713
within one). A top wire ending on the pin merges with it, and its end then
meets the obstruction. The same abstract left the gaps between the real
shapes open on every layer, and the top's router ran 9,192 wire segments
through the slices' edge bands in T16 (7,009 on M3, 1,143 on M4, 1,040 on
M2); the one DRC marker (M2.S.6 at 384.69, 119.01 um) lies in such a band.

- T18 closed M1 to M5 over the whole outline and opened a window round each
  signal pin (the pin grown by the end-of-line clearances). Detailed routing
  ended with 11,533 violations that did not move: the pins lie 12 nm off the
  top's M5 tracks, the next track fell inside the windows, and the router
  ran wires there (9,066 M5 spacing, 1,790 M5 shorts against the slices).
- T19 on keeps the edge-detail abstract and mends its obstructions
  (``flow/common/abstract_obstructions.tcl``): rectangles inside a signal pin
  on the same layer are dropped, and M1 and M2, which carry no signal pin,
  are closed over the outline (14,174 rectangles dropped, 10,898 kept).
  Detailed routing closed with 0 violations in T19 and T20; global routing
  left 8,210 tracks of overflow in T16, 7,504 in T19 and 8,112 in T20.

Control clock after scan reordering (T19)
-----------------------------------------

T19's tree step stopped in the flow's own check::

    post_cts.tcl: clk_core registers at 748.1 ps, clk_ctrl registers at 1522.5 ps, divider clock at 747.4 ps; source wanted at -27.0 ps
    post_cts.tcl: no core tree buffer within 160 um of the divider arrives by -27.0 ps

The chains are reordered by clock leaf after the tree, and the divider's scan
link went to a flop far off: the divider's output, which is the control
clock's source, then drove 58.9 fF (271 ps) and the inverter behind it 357
ps. Its scan inputs now get a buffer beside the divider before the control
clock is balanced: 1,123.2 ps, and 748.3 against 748.1 ps once balanced.

Slices' clock target (T19, T20)
-------------------------------

T19 aimed the slices' clock pins 24 ps after the latest pin, the setting
that T17 had tried, and flat timing on the router's parasitics read::

    flat_timing func flat setup: FAIL; worst setup slack -62.3 ps, 655 failing endpoints, block registers clocked 36.2 ps after the top's
    setup, worst: -62.3 ps, mc2_wr_ready to u_slice2/u_drain.u_queue.g_entry[0].u_gate.u_cell/ENA

On T19's tree the unbuffered pins already came 35 ps later than on T16's, so
a fixed step after the latest pin put the slices' registers far behind the
top's; the write readys then took five hold buffers each, and lost setup. From
T20 the target follows the top: the slices' registers take their clock 316 ps
after the pin on average (flat timing of S20 in T16 and T19: 724.1 - 407.7
and 783.1 - 466.6 ps), so the pins aim at the top's register mean less 316
ps, or at the latest pin where that lies later, and a pin within half a step
of the target keeps the tree's leaf. T20::

    post_cts.tcl: top registers at 748.1 ps, latest slice pin at 426.2 ps, pins aimed at 432.1 ps
    flat_timing func flat setup: FAIL; worst setup slack -1.2 ps, total -2.3 ps, 2 failing endpoints, block registers clocked 3.9 ps after the top's
    flat_timing func flat hold: PASS; worst hold slack 8.1 ps
    flat_timing shift: PASS; setup 327.2 ps, hold 8.8 ps

Output margin (T19 on)
----------------------

In T17 the east pass-through stage's output ``pt_out_data[439]`` read +9.0 ps
in the top's own timing and -21.6 ps flat: flat timing counts the budgets
from the register nearest the mean over both levels, in a slice, which shares
only the clock root with the top's output registers, so 30.6 ps of clock
reconvergence pessimism is lost. Layout and the ECO time the top's core-clock
outputs with 32 ps more external delay; sign-off and the hand-off keep the
specification's budgets. In T20 no output is among the flat misses.

Port skew (T19 on)
------------------

In T16 three device-read port registers lay 48.5 ps after the port registers'
mean (limit 47.2 ps), behind the late leaves east of the sensor, where every
leaf within 30 um was as late. The ECO now swaps the clock buffers ahead of
any port register more than 40 ps after the mean for a faster size or Vt
(``ECO_PORT_SKEW_PS``). On T16's routed database it swapped nine leaf buffers
(for example ``clkbuf_leaf_92_clk_core`` BUFx10 R to BUFx12f SL: 786.6 to
762.5 ps). In T19 and T20 no port register lay over 40 ps after the mean on
the router's parasitics (2,430 port registers, mean 739.4 and 728.0 ps), so
nothing was swapped.

Slice-pin hold aim in the ECO (T21)
-----------------------------------

T20's two flat misses are ``mc2_wr_ready`` into slice 2's write-drain clock
gate, where hold at the fast corner had 14.7 ps: the ECO held the slices'
clock pins at 4 ps more hold uncertainty than the top's own registers, a
setting from run T11, when the slices were clocked 20 ps early and flat timing
read their hold 4.8 ps worse than the top's. With the slices clocked with the
top's, flat hold equals the top's own, and T21 ran T20's ECO again with the
slices' pins at the common 10 ps. Its rounds ended at -75.9 ps of setup
(+2.3 ps hold), so the setting stays, and T20 is the layout carried forward;
its two flat misses of 1.2 ps stand in the pending list.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract
     - Slice pin target
     - Detailed route
     - ECO setup / hold (ps)
     - Flat func setup / hold (ps)
     - Flat shift setup / hold (ps)
   * - T16
     - edge detail
     - latest pin
     - 0
     - +6.70 / +1.82
     - -22.5 / +0.9 (sign-off parasitics)
     - +332.6 / +0.2
   * - T18
     - closed, pin windows
     - latest + 24 ps
     - 11,533
     - -
     - -
     - -
   * - T19
     - mended edge detail
     - latest + 24 ps
     - 0
     - -31.37 / +0.98 (with the output margin)
     - -62.3 / +5.4
     - +267.8 / +7.0
   * - T20
     - mended edge detail
     - top mean - 316 ps
     - 0
     - +6.10 / +2.11 (with the output margin)
     - -1.2 / +8.1
     - +327.2 / +8.8
   * - T21
     - mended edge detail
     - top mean - 316 ps
     - -
     - -75.93 / +2.30
     - -
     - -
