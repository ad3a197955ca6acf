==================================================
Bias-table move: top run T26 on slice S22
==================================================

The documented bias-table move (*Interface*, section "Applying a
configuration") could leave a slice disabled for good. A host write or a
device read steered to the slice in the cycles around the disable's APPLY
write reached the slice's input register after a STATUS read had already
shown empty = 1, so the enable's apply found the slice not empty and was
dropped (*Design review*, row TM-1). The new top test ``test=table_move``
(42 moves; a request taken from 4 cycles before to 16 after the disable's
APPLY, STATUS read with the APPLY's response or one control cycle later)
fails on the RTL of release 1.1 (commit 934636f)::

    BENCH FAIL table move, trial 16, host write at offset 4, slice 0, ... STATUS 00000002, slice not ready 327 cycles after the enable's apply

Six of the 42 moves hung there: requests 4 to 7 cycles after the APPLY with
the early STATUS read, 6 or 7 with the later one, the same on seeds 1 to 5.

Fix
---

The apply serializer keeps each slice busy from its apply request until 8
core cycles after the top has sent the slice its apply, and the status copy
reports a busy slice as not empty (commit 09f9e2b). The count covers the
apply register, the enable and the slice's ready, the steering's copy of the
ready, the last request in the steering's output register, the slice's
input register and its empty flag, with two cycles to spare (the comment in
``ntw_cfg_apply`` derives it). Two assertions in ``ntw_top`` check in every
simulation that a request steered to a slice whose ready has fallen lies
inside that window. The slice is unchanged. ``test=table_move`` passes on
the mended RTL with seeds 1 to 4 and with the two read timings swapped
(ready read 277 to 279 cycles after the enable's apply), and the other top
runs pass as before (sign-off's bench, run T26).

Builds
------

The slice's RTL did not change. It was built from an empty build folder at 6
threads and equalled S22 in every figure of its sign-off (SIGNOFF PASS with
the release bars, 30 passed, +21.0 ps setup, +9.5 ps hold, 56.94 mW), so it
keeps the name S22.

The top was built from synthesis at 8 threads, with the flow of release 1.1
unchanged: 7,193 registers (32 more than T25, the eight slices' busy
counts), top scan chains of 1,798 to 1,799 flops. Global routing ended with
6,887 tracks over the derated capacity (T25: 2,959). The ECO stage began at
-17.0 ps of setup and -51.9 ps of hold on the router's parasitics, inserted
6,350 hold buffers, and ended after seven kept rounds at -7.44 ps of setup
and +3.04 ps of hold (its own figures, both corners in one session). The
release's build from an empty build folder in a clean clone (commit 81ef831)
and an earlier build of the same RTL and flow, made before a comment in the
top's layout constraints changed, gave the same final DEF byte for byte
(MD5 4874bc5b0c126c3569390b768da24e90).

.. list-table::
   :header-rows: 1

   * - Figure
     - T25 (release 1.1)
     - T26
   * - ECO setup, hold (flow's parasitics)
     - -30.3 ps, +2.0 ps
     - -7.4 ps, +3.0 ps
   * - Sign-off setup ``func`` SS
     - -28.5 ps, 5 endpoints (write readys only)
     - -24.2 ps, 205 endpoints, 2.048 ns in all
   * - Sign-off hold (FF)
     - +7.0 ps
     - +7.3 ps
   * - Global-route overflow (tracks)
     - 2,959
     - 6,887
   * - Routing check, M5 end-of-line markers
     - 3,888
     - 3,888
   * - Flat timing ``func`` setup, hold (own check)
     - -18.9 ps, -5.7 ps
     - -24.5 ps, +6.6 ps
   * - Sign-off verdict
     - OPEN, 28 passed (setup and routing pending)
     - OPEN, 28 passed (setup and routing pending)

Setup at the slow corner
------------------------

The 205 endpoints that miss are inputs: 92 on ``ing_data``, 56 on
``pt_in_data``, 33 on ``drd_addr``, a few on ``ing_addr``, ``inv_ack``,
``ing_tag``, ``drd_id``, ``drd_valid``, ``cpl_ready`` and two scan inputs,
and five memory controllers' write readys into the slices
(``mc2_wr_ready`` -23.5 ps, the worst of them). The worst path,
``ing_data[313]`` into the ingress port register (-24.2 ps), leaves the
port 377.4 ps after the budgets' reference register's clock edge (its 40%
input budget), passes five hold cells (287 ps at the slow corner) and two
gates, and is captured by a register that takes the clock 111 ps before the
reference register (771.6 against 882.7 ps). The ECO, which times both
corners in one session, read no path worse than -7.4 ps (*Design review*,
row RB-2).
No closure work on them was done in this run.

Flat timing's reference register
--------------------------------

Flat timing reads both netlists, and with them the port budgets' reference,
the register nearest each clock's mean arrival, was chosen among the slices'
registers too: for run T25 a register behind a clock gate in slice 7, so
that ``scan_out[3]`` read -5.7 ps of hold flat, where the top's sign-off,
which chooses among the top's registers, read it met. The budgets handed
over count from the register that sign-off took, and the hand-off SDC names
it, so flat timing on sign-off's runs now reads the hand-off SDC of each
corner, after checking that the hand-off netlist is the sign-off run's
(commit 73e519a). The check refuses a top netlist with one cell changed
(``tests/cases/flat_timing_other_run.py``). On T25's runs the flat ``func``
hold then read +7.0 ps, the top's own sign-off figure. On T26's record run
it reads +6.6 ps of hold and -24.5 ps of setup on 225 endpoints; with the
reference chosen over both netlists, as before, the same run reads -7.8 ps
of setup (the unplanted run of ``make flat-timing-broken``).

Not run or not checked
----------------------

- No closure work on the input paths or on the routing markers was tried.
  An ECO option to take the hold buffers off the write readys' inputs was
  tried on T26's database and found none to take, since the ECO adds them
  itself; it was not kept.
- ``test=table_move`` moves one slice at a time while the other slices are
  idle, and sweeps one request a move (see the README's open items).
