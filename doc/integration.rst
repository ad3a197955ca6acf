=================
Integration notes
=================

The non-temporal write path is delivered as one hard block, ``ntw_top``, which
contains eight placements of the hardened slice ``ntw_slice`` and the thermal
and droop sensor. It is 648.0 x 311.04 um, with its
signal pins on all four edges and its supply on M9. These notes list what the
chip must provide and what it receives.

Status
======

Both levels have been routed from a clean build folder, merged to GDS and
run through sign-off (runs S14 and T12). The slice is signed off (SIGNOFF
PASS, 27 checks passed), and so is the top (SIGNOFF PASS, 29 checks
passed). The project's flat timing across both levels, on sign-off's
netlists and parasitics, passes in both modes with +0.3 ps of setup and
+3.3 ps of hold at worst. Open items that matter to integration: the
narrow hold window on the memory controllers' write readys into the slices
(+1.1 ps by the top's own sign-off, +3.3 ps flat), and setup at the ingress
data inputs (+0.3 ps flat). Views are those of these runs.

Hand-off views
==============

Every view is built by the Makefile from the routed databases of the two
levels, after their ECO stage (``make signoff``; the slice's views with
``make slice-views``).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``ntw_slice``
     - ``ntw_top``
   * - GDS
     - the routed slice
     - the routed top with the slice and sensor layouts merged in
   * - LEF
     - abstract with pins on M3 and M5 and obstructions on M1 to M5
     - abstract with pins on M4 and M6 (west and east) and on M5 and M7
       (north and south), supply on M9
   * - Liberty
     - slow (SS, 0.63 V, 100 C), typical and fast (FF) corners, each written
       in a session of its own from the routed block and its parasitics, with
       no driving cell on the ports
     - not written; the top is delivered as GDS and LEF
   * - netlist
     - final Verilog with scan chains stitched
     - final Verilog, slices and sensor as instances
   * - SPEF
     - one, from the flow's extraction; sign-off extracts its own per corner
     - the same, without the inside of the slices
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

The sensor's own views (LEF, Liberty and a simulation model) are written from
its data sheet and are handed over with the top.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Frequency
     - Notes
   * - ``clk_core``
     - 1.06 GHz in ``func``, 100 MHz in ``shift``
     - Root of every clock tree in the block. The control clock (530 MHz) is
       divided from it inside and does not leave the block. Its phase is
       given by ``ctl_phase``.
   * - ``clk_sens``
     - 50 MHz
     - Asynchronous to ``clk_core``. Not used in ``shift``.

The block is timed with 28 ps of setup and 10 ps of hold uncertainty on every
clock. The AXI4-Lite master runs on ``clk_core`` and follows ``ctl_phase``, as
the document *Interface* describes under "Control port".

Resets
======

``rst_core_n``, ``rst_ctrl_n`` and ``rst_sens_n`` are active low and may be
asserted and released at any time. They are synchronized inside the block.
Each must be held low for at least four cycles of its own clock while that
clock runs. The control clock stops during a core reset, so at power-up
``rst_ctrl_n`` should be released at least eight core cycles after
``rst_core_n``.

The device cache and the memory controllers must be reset with
``rst_core_n``. The AXI4-Lite master must be reset with ``rst_ctrl_n`` or have
no access open when that reset comes.

Rules for the chip
==================

The block relies on the rules listed in *Interface*, section "Integrator
rules". For the integrator they come to the following.

* Each memory controller orders a read behind every write to the same line
  that it has already accepted.
* The completion of a device read comes only after the device cache has
  installed or delivered the data.
* The device cache pulses ``inv_ack`` once per invalidate, in order, only when
  no line of the page can hit any more, and never installs a line from a read
  marked uncached (``rd_user[8]`` = 1).
* Software reserves the lines of every bias table.

The port budgets in *Interface*, section "Top ports", are the share of each
period that the chip may use outside the block. The memory-controller ports
connect straight to the slices, so the chip sees the slice's port registers
behind one buffer in the north or south margin.

Sensor supply
=============

The sensor has its own supply, VDDA at 0.7 V and VSSA, drawing 0.5 mW. Each
comes from a dedicated bump above the sensor, at the one site of the VDD and
of the VSS bump grid that falls on the sensor, and the two are never joined to
VDD and VSS. The chip must provide these two bumps and keep the supply clean.
The static drop on VDDA and VSSA is held to 1.6% inside the top, like the core
rails.

The sensor sits in the spine at x = 401.8 um, y = 155.52 um from the
block's lower left corner. Inside the block no cell lies within 10 um of it
and no signal wire crosses it below M8. Chip-level wiring must not cross the
block there either.

Power
=====

VDD and VSS are fed from bumps on two 40 um grids, offset by half a pitch, on
the block's M9 straps. Each bump must land on a pad of at least 16 um that is
joined to every M9 strap of its rail under it (the strap through the bump site
and those 8 um either side), since the drop analysis takes each bump as such a
pad. The block's static drop is held to 2% from bump to cell
(0.4% inside a slice and 1.6% at the top), and the drop outside the block is
the chip's. SRAM power in the drop analysis is 3 mW for each 256x64 and 2 mW
for each 64x64 macro.

Scan
====

The block has full scan on muxed scan flops. ``shift`` mode has
``test_mode`` = 1 and ``scan_en`` = 1, with the scan clock on ``clk_core`` at
100 MHz. In that mode every clock inside the block is ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Pins
     - Numbering
   * - 4 in the top
     - west edge
     - ``scan_in[c]`` to ``scan_out[c]``, c = 0 to 3
   * - 8 in each slice
     - south edge for slices 0 to 3, north edge for slices 4 to 7
     - chain c of slice k from ``scan_slice_in[8k + c]`` to
       ``scan_slice_out[8k + c]``

A slice chain holds 1,041 or 1,042 flops and a top chain 1,672 to 2,135
(run T08; the project's scan shift simulation measured every one). The
chains are stitched by location, and their order is in the hand-off netlist.
ASAP7's scan flop has only an inverted output, so a chain inverts at each
flop.
Only ``func`` and ``shift`` are timed, so capture at speed is not covered.
