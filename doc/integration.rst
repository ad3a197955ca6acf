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

Version 1.0 comes from slice run S22 and top run T24 (*Release notes*). The
slice is signed off (SIGNOFF PASS with the release bars, 30 checks). The top
is not: its LVS, drop, power and other checks pass, but its whole sign-off
run failed setup in ``func`` at the slow corner by up to 27.4 ps on
79 core-clock input paths (the memory controllers' write readys into the
slices and inputs into the top's port registers), and its routing check
stands open on end-of-line keep-out markers where the top's M5 wires end on
the slices' pins. The project's flat timing across both levels misses
functional setup on the same inputs (-22.7 ps on sign-off's parasitics). The
README lists each open item with its cause. Views are those of these runs.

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
``rst_ctrl_n`` must be released at least 16 core cycles after ``rst_core_n``.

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
across both levels shows it, with one exception in this release: the memory
controllers' write readys (``mc_`` inputs) miss setup in six of the eight
placements, by -7.5 to -21.0 ps (+7.9 and +13.6 ps in ``u_slice4`` and
``u_slice5``), for the cause given in the README ("Open items"); every other
group of every placement meets its budget. It reads the top's netlist and parasitics with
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

.. table:: ``func`` mode, setup slack at SS in ps, flat timing on sign-off's netlists and parasitics, runs S22 and T24

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          59.4      82.0      81.1      85.9      49.6      73.7      73.6      78.7
   ``ing_``   output        457.5     500.0     493.3     346.6     405.3     523.2     502.0     370.7
   ``cpl_``   input         474.7     525.8     498.8     428.4     521.5     491.7     461.4     480.1
   ``cpl_``   output         29.2      76.6      64.8      29.5      43.9      77.9      68.2      68.0
   ``drd_``   input          23.9     129.0     281.4     127.3      14.9      95.2     204.1     121.6
   ``drd_``   output        303.2     581.7     538.5     206.0     547.1     572.0     526.5     349.2
   ``inv_``   input          27.1     183.9     450.1     484.5     109.6     353.8     427.4     512.5
   ``inv_``   output         45.1      89.3      36.7     120.9      32.5     101.4      61.7     104.3
   ``mc_``    input          -7.5      -9.5     -15.6     -21.0       7.9      13.6     -19.9     -16.1
   ``mc_``    output        124.4     121.1     113.7     128.6     128.0     122.7     116.4     142.7
   ``cfg_``   input          86.3     207.1     204.7      35.2      89.1     213.8     261.4      93.3
   ``sts_``   output         85.1     430.0     226.9      37.9     286.8     504.7     400.8     129.9
   ``scan_``  output         24.9       4.5       9.5      28.5      11.7      22.4      18.0      62.8
   ``rst_``   input         735.3     583.7     345.5     205.3     811.4     668.5     442.1     249.0
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``func`` mode, hold slack at FF in ps, flat timing on sign-off's netlists and parasitics, runs S22 and T24

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          85.9      67.7     101.3      86.7      85.5      66.8      78.0     116.2
   ``ing_``   output        144.3     118.8     124.8     170.4     165.7     105.1     112.3     152.1
   ``cpl_``   input          93.3      61.1      90.3     129.2      76.1      74.2     102.3      99.1
   ``cpl_``   output        117.7      15.7      44.5      78.1     115.2      49.4      60.5      54.2
   ``drd_``   input          63.7     101.0      73.0      80.6     176.4      84.1      74.1      73.4
   ``drd_``   output        149.5      27.3      69.3     202.1      81.0      31.8      73.5     143.2
   ``inv_``   input          98.7      95.1     117.2      87.3     165.0      82.0      98.2      77.8
   ``inv_``   output         74.9      10.8      83.1      48.1      68.2      11.4      60.9      25.0
   ``mc_``    input          15.6      15.2      14.0      14.4      14.2      15.5      14.5      12.8
   ``mc_``    output         18.1      20.1      41.5      38.0      17.4      18.8      39.2      52.3
   ``cfg_``   input         125.3      80.7      88.9      75.5     100.2      67.4      82.8      73.4
   ``sts_``   output        105.2       8.0      85.2     167.7      66.8       6.7      59.4     129.2
   ``scan_``  output         56.9      54.7      91.4      75.8      50.7      60.9      90.4      85.4
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, setup slack at SS in ps, flat timing on sign-off's netlists and parasitics, runs S22 and T24

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input       9,116.0   9,138.6   9,137.7   9,142.5   9,106.2   9,130.3   9,130.2   9,135.3
   ``ing_``   output      9,514.1   9,556.6   9,549.9   9,403.2   9,461.9   9,579.8   9,558.6   9,427.3
   ``cpl_``   input       9,531.3   9,582.4   9,555.4   9,485.0   9,578.1   9,548.3   9,518.0   9,536.7
   ``cpl_``   output      9,085.8   9,133.2   9,121.4   9,086.1   9,100.5   9,134.5   9,124.8   9,124.6
   ``drd_``   input       9,080.5   9,185.6   9,338.0   9,183.9   9,071.5   9,151.8   9,260.7   9,178.2
   ``drd_``   output      9,359.8   9,638.3   9,595.1   9,262.6   9,603.7   9,628.6   9,583.1   9,405.8
   ``inv_``   input       9,083.7   9,240.5   9,506.7   9,541.1   9,166.2   9,410.4   9,484.0   9,569.1
   ``inv_``   output      9,101.7   9,145.9   9,093.3   9,177.5   9,089.1   9,158.0   9,118.3   9,160.9
   ``mc_``    input       5,383.8   5,381.8   5,375.7   5,370.3   5,399.3   5,405.0   5,371.4   5,375.2
   ``mc_``    output      5,515.7   5,512.5   5,513.1   5,512.3   5,519.3   5,514.0   5,515.8   5,514.0
   ``cfg_``   input       9,142.9   9,263.7   9,261.3   9,091.8   9,145.7   9,270.4   9,318.0   9,149.9
   ``sts_``   output      9,141.7   9,486.6   9,283.5   9,094.5   9,343.4   9,561.3   9,457.4   9,186.5
   ``scan_``  input       5,547.8   5,553.3   5,562.0   5,570.3   5,527.5   5,556.5   5,583.9   5,570.7
   ``scan_``  output      5,557.8   5,537.3   5,550.4   5,553.7   5,544.5   5,555.2   5,558.9   5,561.7
   ``rst_``   input         735.3     583.7     345.5     205.3     811.4     668.5     442.1     249.0
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, hold slack at FF in ps, flat timing on sign-off's netlists and parasitics, runs S22 and T24

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          85.9      67.7     101.3      86.7      85.5      66.8      78.0     116.2
   ``ing_``   output        144.3     118.8     124.8     170.4     165.7     105.1     112.3     152.1
   ``cpl_``   input          93.3      61.1      90.3     129.2      76.1      74.2     102.3      99.1
   ``cpl_``   output        117.7      15.7      44.5      78.1     115.2      49.4      60.5      54.2
   ``drd_``   input          63.7     101.0      73.0      80.6     176.4      84.1      74.1      73.4
   ``drd_``   output        149.5      27.3      69.3     202.1      81.0      31.8      73.5     143.2
   ``inv_``   input          98.7      95.1     117.2      87.3     165.0      82.0      98.2      77.8
   ``inv_``   output         74.9      10.8      83.1      48.1      68.2      11.4      60.9      25.0
   ``mc_``    input          15.2      14.8      13.6      14.0      13.8      15.1      14.1      12.4
   ``mc_``    output         17.6      19.6      41.0      37.5      17.0      18.3      38.7      43.3
   ``cfg_``   input         125.3      80.7      88.9      75.5     100.2      67.4      82.8      73.4
   ``sts_``   output        105.2       8.0      85.2     167.7      66.8       6.7      59.4     129.2
   ``scan_``  input          25.6      29.7      13.5      10.5      35.3      25.7       8.9       6.7
   ``scan_``  output         56.5      54.2      91.0      75.4      50.2      60.5      90.0      79.5
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

The least slack through the slices' pins in ``func`` is -21.0 ps of setup
(``mc_`` inputs of ``u_slice3``) and 6.7 ps of hold (``sts_`` outputs of
``u_slice5``). In ``shift`` it is 205.3 ps of setup (``rst_`` inputs of
``u_slice3``) and 6.7 ps of hold (``scan_`` inputs of ``u_slice7``). Over all
paths the same run gives -22.7 ps of setup and 2.9 ps of hold in ``func``, and
205.3 ps and 6.0 ps in ``shift``.

.. End of the generated tables.

Sensor supply
=============

The sensor has its own supply, VDDA at 0.7 V and VSSA, drawing 0.5 mW. Each
comes from a dedicated bump above the sensor, at the one site of the VDD and
of the VSS bump grid that falls on the sensor, and the two are never joined to
VDD and VSS. The chip must provide these two bumps and keep the supply clean.
The static drop on VDDA and VSSA is held to 1.6% inside the top, like the core
rails; run T24 read 0.064% on VDDA (0.45 mV) and 0.029% on VSSA (0.20 mV),
taking the sensor's straps under each bump as its source points (6 for VDDA,
4 for VSSA).

The sensor's centre is at x = 393.2 um, y = 154.98 um from the block's
lower left corner. Inside the block no cell lies within 10 um of it (the
keep-out runs from x = 368.2 to 418.2 um and from y = 129.98 to 179.98 um),
and nothing is routed over it below M8: signal wires and the power grid's
straps alike are blocked on M1 to M7 (the top's LEF carries the blockage).
Chip-level wiring must not cross the block there below M8 either.

The sensor's paths meet its data sheet at every corner in both modes; the
slack of each is in *Sign-off*, section "Sensor paths" (run T24). The least
is hold at the fast corner: +0.009 ns at ``sel``, +0.014 ns at ``en``, and
+0.045 ns at the registers that take ``code`` and ``valid``.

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
