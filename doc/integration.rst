=================
Integration notes
=================

The non-temporal write path is delivered as one hard block, ``ntw_top``, which
contains eight placements of the hardened slice ``ntw_slice`` and the thermal
and droop sensor. It is 634.176 x 309.96 um, with its
signal pins on all four edges and its supply on M9. These notes list what the
chip must provide and what it receives.

Status
======

Version 1.0 comes from slice run S20 and top run T16 (*Release notes*). The
slice is signed off (SIGNOFF PASS, 29 checks passed). The top is not: its
timing, LVS, power and other checks pass, but its whole sign-off run failed
the port register skew (3 of 2,431 registers 1.3 to 1.7 ps over 5% of the
period), DRC (one M2 corner-spacing marker at a slice's pin edge), the routing check (end-of-line keep-out on M5 where the top's wires
meet the slices' pins) and, before their configuration was corrected, the
crossing list and one drop source point. The project's flat timing across
both levels misses functional setup at the top's outputs (-46.0 ps on the
router's parasitics). The README lists each open item with its cause. Views
are those of these runs.

Hand-off views
==============

``make handoff`` writes the views of each level into its own folder,
``build/handoff/ntw_slice/`` and ``build/handoff/ntw_top/``, and ``make
signoff`` runs it after the sign-off runs. The views come from the routed
database of each level after its ECO stage and from the whole sign-off run of
that level (``build/signoff/ntw_slice`` and ``build/signoff/ntw_top``). The
target stops if a sign-off run did not read the layout and slice views that
are handed over, so sign-off must run again after every rebuild. In the table
``LEVEL`` stands for ``ntw_slice`` or ``ntw_top``. Times are in ps and
capacitances in fF.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - The flow's ``6_final.gds``. The top's already holds the slice's layout,
       which is compared cell by cell with the slice's own GDS (KLayout would
       merge it in if the top's cell were empty). The sensor and the SRAMs are
       black boxes with no layout.
   * - LEF
     - ``LEVEL.lef``
     - Slice: the abstract that the top's build reads, with signal pins on M3
       and M5 at the north and south edges, VDD and VSS on M5 (rail ends on
       M1 and M2) and obstructions on M1 to M5: M1 and M2 closed over the whole
       outline, M3 to M5 closed inside and drawn shape by shape within 1 um of
       the edges, without the pins' own metal. Top: the routed top closed on
       M1 to M7 over its whole outline, signal pins on M4 and M6 at the west
       and east edges and on M5 and M7 at the north and south edges, and VDD,
       VSS, VDDA and VSSA pins made of their M8 and M9 straps and the
       sensor's M8 bars. A check holds each abstract to the netlist's ports
       and to these edges and layers.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` on the routed database with the router's
       parasitics, one corner a session, from the ``func`` SDC without its
       driving cells. The slice's are those of the slice's build.
   * - Netlist
     - ``LEVEL.v``
     - Sign-off's netlist of the layout, without physical cells. The top's has
       the slices and the sensor as instances.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Sign-off's extraction at its slow and fast corners, which counts the
       vias' resistance. ASAP7 has one set of RC rules, so the two files hold
       the same values. The top's leaves out the inside of the slices.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at the slow,
       typical and fast corners
     - The mode SDC of ``constraints/`` written out in OpenSTA, with numbers
       in place of variables and expressions, ports and pins by name, and the
       comments that give the reasons. Port delays count from the register
       that sign-off found nearest the clock's mean arrival. Sign-off finds
       that register at each corner anew, so there is one file a corner. Each
       file reads without a message in OpenSTA on the level's netlist, and
       the constraints read back equal those of sign-off's session.
   * - Sensor
     - ``thermal_sensor.lef``, ``thermal_sensor_ss.lib``, ``_tt.lib``,
       ``_ff.lib`` (top only)
     - ``views/``, written from the sensor's data sheet.
   * - Manifest
     - ``MANIFEST.json``
     - Every file with its size, SHA-256 and source, the sign-off run and its
       verdict, the routed databases, and the commit of the checkout with its
       changed files.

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

Port budgets
============

A port's budget is the share of its clock's period that the far side of the
boundary may use, as input delay for an input and as output delay for an
output. It counts from the mean clock arrival at the registers of the level
being timed, and every minimum delay is 0. The figures below are those of
each level's sign-off constraints, which its sign-off configuration holds to
at least the same shares. The periods are 0.9434 ns for ``clk_core`` and
1.8868 ns for ``clk_ctrl`` in ``func``, and 10 ns for ``scan_clk`` in
``shift``. Every input, clocks included, is timed as driven by a
``BUFx4_ASAP7_75t_R``.

Top
---

These are the budgets that the chip must meet at the block's pins. They are
the shares of *Interface*, section "Top ports".

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 16 16 16 10

   * - Ports
     - Mode
     - Clock
     - Input
     - Output
     - Driver
     - Load
   * - ``ing_``, ``cpl_`` (CXL controller)
     - func
     - ``clk_core``
     - 40% (0.377 ns)
     - 40% (0.377 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``mc0_`` to ``mc7_`` (memory controllers)
     - func
     - ``clk_core``
     - 35% (0.330 ns)
     - 35% (0.330 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``drd_``, ``inv_`` (device cache)
     - func
     - ``clk_core``
     - 50% (0.472 ns)
     - 50% (0.472 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``pt_in_``, ``pt_out_`` (pass-through)
     - func
     - ``clk_core``
     - 45% (0.425 ns)
     - 45% (0.425 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``ctl_`` (AXI4-Lite)
     - func
     - ``clk_ctrl``
     - 45% (0.849 ns)
     - 45% (0.849 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``ctl_phase``
     - func
     - ``clk_core``
     - none
     - 45% (0.425 ns)
     - none
     - 10 fF
   * - ``scan_in``, ``scan_out``, ``scan_slice_out``
     - func
     - ``clk_core``
     - 50% (0.472 ns)
     - 50% (0.472 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - every functional and scan port
     - shift
     - ``scan_clk``
     - 40% (4 ns)
     - 40% (4 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``rst_core_n``, ``rst_ctrl_n``, ``rst_sens_n``
     - both
     - none
     - asynchronous, with 0.943 ns inside from the pin to each reset
       synchronizer and no hold check
     - none
     - ``BUFx4_ASAP7_75t_R``
     - none

``test_mode`` and ``scan_en`` are held by case analysis in each mode (both 0
in ``func``, both 1 in ``shift``) and have no budget. ``scan_slice_in`` is
not timed in ``func``, because it reaches only the scan inputs of the slices'
first scan flops, which ignore it while ``scan_en`` is 0. The top's sign-off
configuration asks for exactly these shares in ``func`` and for at least 35%
of every other port. The memory-controller ports connect straight to the
slices, so the chip sees the slice's port registers behind one buffer in the
north or south margin.

Slice
-----

A slice's budgets are the share that the top takes on its side of each
boundary, and the slice meets its own paths in the rest. How they were
chosen is set out in the *Non-temporal write path specification*, section
"Port budgets of the slice".

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 16 18 12

   * - Ports
     - Mode
     - Input
     - Output
     - Driver
     - Load
   * - ``ing_``, ``cpl_``, ``drd_``, ``inv_`` (inner edge)
     - func
     - 60% (0.566 ns)
     - 60% (0.566 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``cfg_`` inputs, ``sts_`` outputs (inner edge)
     - func
     - 60% (0.566 ns)
     - 60% (0.566 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``mc_`` (outer edge)
     - func
     - 40% (0.377 ns)
     - 50% (0.472 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in``, ``scan_out``
     - func
     - 50% (0.472 ns)
     - 50% (0.472 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``ing_``, ``cpl_``, ``drd_``, ``inv_``, ``cfg_``, ``sts_``
     - shift
     - 40% (4 ns)
     - 40% (4 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``mc_``, ``scan_in``, ``scan_out``
     - shift
     - 40% (4 ns)
     - 40% (4 ns)
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``rst_core_n``
     - both
     - asynchronous, with 0.472 ns inside from the pin to the reset
       synchronizer and no hold check
     - none
     - ``BUFx4_ASAP7_75t_R``
     - none

Every port is on ``clk_core`` in ``func`` and on ``scan_clk`` in ``shift``.
``test_mode``, which the slice leaves unread, and ``scan_en`` are held by
case analysis as at the top. The slice's sign-off configuration asks for
these shares in ``func`` and for at least 40% of every other port, so the
scan ports have 50% where 40% would pass. The slice's layout flow times
``mc_rd_ready`` at 45% (0.425 ns) so that repair shortens the path behind it,
while sign-off keeps 40%.

One set of budgets for all eight placements
-------------------------------------------

Slices 0 to 3 (``u_slice0`` to ``u_slice3``) sit in the south row as drawn,
and slices 4 to 7 in the north row, mirrored about the x axis. Mirroring
keeps each pin's distance to the spine and to the die edge, and the pins keep
their x order, so the same budgets hold in every placement. Flat timing
across both levels shows it. It reads the top's netlist and parasitics with
each slice's own, times the top's constraints, and reports the worst slack of
the paths through each slice's pins of each port group, setup at the slow
corner and hold at the fast one. ``rst_core_n`` has no hold check, the
slices' ``scan_in`` pins are not timed in ``func`` (see "Top" above), and
``clk_core`` and ``test_mode`` carry no data path. Any other group of any
placement without a timed path fails the check.

The tables below are generated by ``scripts/port_slack_table.py`` from the
reports ``flat_timing_func.txt`` and ``flat_timing_shift.txt`` of ``make
flat-timing``, run once in each mode. ``make signoff`` writes them to
``build/checks_layout/``, and the release run's figures are put in with::

    python3 scripts/port_slack_table.py --func build/checks_layout/flat_timing_func.txt \
        --shift build/checks_layout/flat_timing_shift.txt --run "NAME OF THE RUN" \
        --update doc/integration.rst

.. Generated by scripts/port_slack_table.py from the flat timing reports.

.. table:: ``func`` mode, setup slack at SS in ps, flat timing on the router's parasitics, runs S20 and T16

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          19.0      35.3      18.7      33.1      16.6      51.6      13.0      37.8
   ``ing_``   output        514.9     582.1     635.9     433.3     482.8     588.7     572.2     517.4
   ``cpl_``   input         376.1     542.8     410.0     438.5     527.6     497.3     447.8     401.1
   ``cpl_``   output         22.2     107.6     104.0      24.6      63.2     119.2     102.0      13.5
   ``drd_``   input           8.3      92.6     193.6      52.8       8.2      58.8     128.9      45.3
   ``drd_``   output        628.2     556.3     588.2     399.4     438.9     599.6     652.4     460.3
   ``inv_``   input          19.8      14.6     305.0     395.7     207.1      66.1     403.2     445.4
   ``inv_``   output         27.7     105.3      93.8     129.8      10.4     105.2      86.5     145.2
   ``mc_``    input          25.6      33.1      27.2      26.5      28.6      35.0      34.3      26.1
   ``mc_``    output        192.8     189.1     218.9     220.1     187.2     186.2     239.2     220.6
   ``cfg_``   input          34.8     291.5     249.6      35.7      46.3     301.0     238.5      41.3
   ``sts_``   output         83.4     376.8     320.4      14.5     219.8     535.6     352.2     123.5
   ``scan_``  output         61.6      69.4      78.5      91.5      58.4      61.8     110.3      83.5
   ``rst_``   input         714.8     563.9     339.9     329.8     777.5     573.3     443.8     336.1
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``func`` mode, hold slack at FF in ps, flat timing on the router's parasitics, runs S20 and T16

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          74.9      81.5     123.5     137.5      73.5      82.6     136.9     147.1
   ``ing_``   output         95.7      80.1      17.8     101.0     117.7      74.4      65.8      56.9
   ``cpl_``   input         134.8      57.1     148.9     110.3      71.8      73.7     125.1     129.5
   ``cpl_``   output        111.4      62.0       7.2      28.8     117.4      62.3       6.6      46.1
   ``drd_``   input          93.1     132.0     143.2     141.0     156.2      86.2     140.3     103.1
   ``drd_``   output         37.7      19.3      25.2     113.5     126.2      74.5      14.3     109.0
   ``inv_``   input         153.5     136.1     148.5     134.7     152.3      83.8     140.3     115.4
   ``inv_``   output         72.0       6.2      69.0      48.9      48.4       6.5      61.2      39.4
   ``mc_``    input          13.3      15.0       9.4      12.8      17.0      13.8       8.6      13.0
   ``mc_``    output         20.3      20.2      30.7      48.2      19.5      21.0      32.4      28.7
   ``cfg_``   input         161.8      86.7     104.8      93.7     116.5      66.9     107.8     173.2
   ``sts_``   output         97.4       6.5      30.4     176.3     125.4      15.8      62.2     155.8
   ``scan_``  output         49.9      45.3      63.6      68.8      60.2      45.6      59.9      57.9
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, setup slack at SS in ps, flat timing on the router's parasitics, runs S20 and T16

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input       9,075.6   9,091.9   9,075.3   9,089.7   9,073.2   9,108.2   9,069.6   9,094.4
   ``ing_``   output      9,571.5   9,638.7   9,692.5   9,489.9   9,539.4   9,645.3   9,628.8   9,574.0
   ``cpl_``   input       9,432.7   9,599.4   9,466.6   9,495.1   9,584.2   9,553.9   9,504.4   9,457.7
   ``cpl_``   output      9,078.8   9,164.2   9,160.6   9,081.2   9,119.8   9,175.8   9,158.6   9,070.1
   ``drd_``   input       9,064.9   9,149.2   9,250.2   9,109.4   9,064.8   9,115.4   9,185.5   9,101.9
   ``drd_``   output      9,684.8   9,612.9   9,644.8   9,456.0   9,495.5   9,656.2   9,709.0   9,516.9
   ``inv_``   input       9,076.4   9,071.2   9,361.6   9,452.3   9,263.7   9,122.7   9,459.8   9,502.0
   ``inv_``   output      9,084.3   9,161.9   9,150.4   9,186.4   9,067.0   9,161.8   9,143.1   9,201.8
   ``mc_``    input       5,411.8   5,419.3   5,413.4   5,412.7   5,414.8   5,421.2   5,420.5   5,412.4
   ``mc_``    output      5,601.6   5,581.2   5,584.3   5,585.5   5,616.1   5,578.2   5,584.7   5,586.0
   ``cfg_``   input       9,091.4   9,348.1   9,306.2   9,092.3   9,102.9   9,357.6   9,295.1   9,097.9
   ``sts_``   output      9,140.0   9,433.4   9,377.0   9,071.1   9,276.4   9,592.2   9,408.8   9,180.0
   ``scan_``  input       5,546.3   5,548.1   5,529.8   5,545.1   5,553.9   5,552.9   5,546.0   5,546.3
   ``scan_``  output      5,611.9   5,602.9   5,585.5   5,598.5   5,653.2   5,595.4   5,597.2   5,590.4
   ``rst_``   input         714.8     563.9     339.9     329.8     777.5     573.3     443.8     336.1
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, hold slack at FF in ps, flat timing on the router's parasitics, runs S20 and T16

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          74.9      81.5     123.5     137.5      73.5      82.6     136.9     147.1
   ``ing_``   output         95.7      80.1      17.8     101.0     117.7      74.4      65.8      56.9
   ``cpl_``   input         134.8      57.1     148.9     110.3      71.8      73.7     125.1     129.5
   ``cpl_``   output        111.4      62.0       7.2      28.8     117.4      62.3       6.6      46.1
   ``drd_``   input          93.1     132.0     143.2     141.0     156.2      86.2     140.3     103.1
   ``drd_``   output         37.7      19.3      25.2     113.5     126.2      74.5      14.3     109.0
   ``inv_``   input         153.5     136.1     148.5     134.7     152.3      83.8     140.3     115.4
   ``inv_``   output         72.0       6.2      69.0      48.9      48.4       6.5      61.2      39.4
   ``mc_``    input          12.6      14.3       8.7      12.2      16.3      13.2       8.0      12.3
   ``mc_``    output         23.2      33.3      18.2      16.6      22.4      44.9      20.0      16.2
   ``cfg_``   input         161.8      86.7     104.8      93.7     116.5      66.9     107.8     173.2
   ``sts_``   output         97.4       6.5      30.4     176.3     125.4      15.8      62.2     155.8
   ``scan_``  input          47.6      44.6      35.9      36.4      39.5      33.4      37.1      36.9
   ``scan_``  output         52.8      58.4      51.2      44.9      63.1      69.5      47.4      45.5
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

The least slack through the slices' pins in ``func`` is 8.2 ps of setup
(``drd_`` inputs of ``u_slice4``) and 6.2 ps of hold (``inv_`` outputs of
``u_slice1``). In ``shift`` it is 329.8 ps of setup (``rst_`` inputs of
``u_slice3``) and 6.2 ps of hold (``inv_`` outputs of ``u_slice1``). Over all
paths the same run gives -46.0 ps of setup and 0.8 ps of hold in ``func``, and
329.8 ps and 0.1 ps in ``shift``.

.. End of the generated tables.

Sensor supply
=============

The sensor has its own supply, VDDA at 0.7 V and VSSA, drawing 0.5 mW. Each
comes from a dedicated bump above the sensor, at the one site of the VDD and
of the VSS bump grid that falls on the sensor, and the two are never joined to
VDD and VSS. The chip must provide these two bumps and keep the supply clean.
The static drop on VDDA and VSSA is held to 1.6% inside the top, like the core
rails; run T16 read 0.064% on VDDA (0.45 mV) and 0.029% on VSSA.

The sensor's centre is at x = 393.2 um, y = 154.98 um from the block's
lower left corner. Inside the block no cell lies within 10 um of it (the
keep-out runs from x = 368.2 to 418.2 um and from y = 129.98 to 179.98 um),
and nothing is routed over it below M8: signal wires and the power grid's
straps alike are blocked on M1 to M7 (the top's LEF carries the blockage).
Chip-level wiring must not cross the block there below M8 either.

The sensor's paths meet its data sheet at every corner in both modes; the
slack of each is in *Sign-off*, section "Sensor paths" (run T16). The least
is hold at the fast corner: +0.004 ns at ``sel``, +0.020 ns at ``en``, and
+0.041 ns at the registers that take ``code`` and ``valid``.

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

A slice chain holds 1,041 or 1,042 flops and a top chain 1,788 or 1,789
(release run; the project's scan shift simulation shifts through every one).
The chains are stitched by location, reordered by clock leaf once the tree is
built, and their order is in the hand-off netlist. The top's chain that holds
the control and sensor flops passes between those clocks and the core clock
without lock-up latches; in shift mode all three come from ``clk_core`` and
are balanced.
ASAP7's scan flop has only an inverted output, so a chain inverts at each
flop.
Only ``func`` and ``shift`` are timed, so capture at speed is not covered.
