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

Version 1.2 comes from slice run S22 and top run T26 (*Release notes*). The
slice is signed off (SIGNOFF PASS with the release bars, 30 checks). The top
is not: its LVS, DRC, drop, power and other checks pass, but its whole
sign-off run misses setup in ``func`` at the slow corner by up to 24.2 ps
on 205 input paths, into the top's port registers and pass-through stage
and five of the memory controllers' write readys into the slices, and its
routing check stands open on end-of-line keep-out markers where the top's
M5 wires end on the slices' pins. The project's flat timing across both
levels, with the budgets of the hand-off SDC, misses functional setup on the
same kind of paths (-24.5 ps on sign-off's parasitics) and meets functional
hold (+6.6 ps). The README lists each open item with its cause. Views are
those of these runs.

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
       the constraints read back equal those of sign-off's session, line for
       line and in order but for the library cells' derates, whose order
       OpenSTA does not keep.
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
controllers' write readys (``mc_`` inputs) miss setup in five of the eight
placements, by -2.7 to -14.9 ps (``u_slice0``, ``u_slice2``, ``u_slice3``,
``u_slice6`` and ``u_slice7``; the others pass by 8.8 to 12.1 ps), for the
cause given in the README ("Open items"). Every other group of every
placement meets its budget. Flat timing reads the top's netlist and
parasitics with each slice's own, times the top's constraints with the port
budgets of the hand-off SDC of each corner, and reports the worst slack of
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

.. table:: ``func`` mode, setup slack at SS in ps, runs S22 and T26

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          56.0      48.9      56.0      65.3      42.6      54.5      38.2      57.7
   ``ing_``   output        341.5     470.5     428.3     317.0     475.4     473.4     549.3     499.7
   ``cpl_``   input         365.0     519.6     489.4     379.0     443.5     482.4     447.0     363.8
   ``cpl_``   output        125.3     184.5      52.7      35.7     136.6      85.0      61.9     139.7
   ``drd_``   input          30.4     164.6     184.6     110.9      17.5     114.5     151.7     102.4
   ``drd_``   output        372.9     476.2     527.6     531.3     366.4     330.9     604.0     584.3
   ``inv_``   input          72.3     370.4     467.1     417.4      89.2     356.8     442.6     466.5
   ``inv_``   output         42.0      42.7      85.3     150.0      13.0      31.5     107.0     154.0
   ``mc_``    input         -12.6      12.1     -14.9      -2.7       8.8      12.1     -12.9      -3.7
   ``mc_``    output        150.2     156.4     149.4     166.5     159.6     156.4     161.9     167.5
   ``cfg_``   input          72.2     239.7     247.6      76.8      71.1     239.9     240.0      81.5
   ``sts_``   output        102.3     321.5     240.8      29.4     201.4     233.5     348.6     101.8
   ``scan_``  output         31.7      40.6      35.0      61.6      46.5      45.0      56.7      47.3
   ``rst_``   input         779.7     539.8     413.5     276.1     786.1     622.3     495.3     285.5
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``func`` mode, hold slack at FF in ps, runs S22 and T26

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          95.5      80.4      94.6      82.2      95.5      82.1     110.0     104.9
   ``ing_``   output        169.6     119.2     125.2     174.5     116.5     114.7      51.7     108.8
   ``cpl_``   input         142.8      79.2     100.8     135.7     108.2      91.9     116.6     147.7
   ``cpl_``   output        103.9      33.8      22.1      53.2      95.1      34.6      21.1      52.2
   ``drd_``   input         214.2     177.0      82.4     114.2     221.9     113.3      96.0      81.7
   ``drd_``   output        140.7      40.9      47.9      67.7      91.5      94.8      26.6      39.8
   ``inv_``   input         206.6     123.2      88.2     103.5     174.2     121.5      96.7      93.8
   ``inv_``   output         72.0      80.7      75.2      51.2      29.0      76.0      50.7      33.1
   ``mc_``    input          30.4      24.3      25.3      24.1      23.7      24.3      29.8      24.9
   ``mc_``    output         10.5       8.1      13.3       8.8       8.8       8.1       6.6       8.2
   ``cfg_``   input         218.3     112.0     100.8      73.2     194.9     115.3     119.1     209.1
   ``sts_``   output        113.5      31.3      70.5     176.0      39.8      32.2      27.0      83.3
   ``scan_``  output         44.3      37.2      50.2      43.7      39.6      33.1      34.3      44.3
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, setup slack at SS in ps, runs S22 and T26

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input       9,112.6   9,105.5   9,112.6   9,121.9   9,099.2   9,111.1   9,094.8   9,114.3
   ``ing_``   output      9,398.1   9,527.1   9,484.9   9,373.6   9,532.0   9,530.0   9,605.9   9,556.3
   ``cpl_``   input       9,421.6   9,576.2   9,546.0   9,435.6   9,500.1   9,539.0   9,503.6   9,420.4
   ``cpl_``   output      9,181.9   9,241.1   9,109.3   9,092.3   9,193.2   9,141.6   9,118.5   9,196.3
   ``drd_``   input       9,087.0   9,221.2   9,241.2   9,167.5   9,074.1   9,171.1   9,208.3   9,159.0
   ``drd_``   output      9,429.5   9,532.8   9,584.2   9,587.9   9,423.0   9,387.5   9,660.6   9,640.9
   ``inv_``   input       9,128.9   9,427.0   9,523.7   9,474.0   9,145.8   9,413.4   9,499.2   9,523.1
   ``inv_``   output      9,098.6   9,099.3   9,141.9   9,206.6   9,069.6   9,088.1   9,163.6   9,210.6
   ``mc_``    input       5,377.3   5,402.0   5,375.0   5,387.1   5,398.7   5,402.0   5,377.0   5,386.2
   ``mc_``    output      5,548.6   5,554.8   5,517.8   5,534.9   5,558.0   5,554.8   5,530.3   5,535.9
   ``cfg_``   input       9,128.8   9,296.3   9,304.2   9,133.4   9,127.7   9,296.5   9,296.6   9,138.1
   ``sts_``   output      9,158.9   9,378.1   9,297.4   9,086.0   9,258.0   9,290.1   9,405.2   9,158.4
   ``scan_``  input       5,542.6   5,536.6   5,547.7   5,536.5   5,541.4   5,545.9   5,548.5   5,536.6
   ``scan_``  output      5,571.6   5,580.6   5,544.9   5,571.5   5,586.4   5,584.9   5,566.6   5,557.3
   ``rst_``   input         779.7     539.8     413.5     276.1     786.1     622.3     495.3     285.5
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, hold slack at FF in ps, runs S22 and T26

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          95.5      80.4      94.6      82.2      95.5      82.1     110.0     104.9
   ``ing_``   output        169.6     119.2     125.2     174.5     116.5     114.7      51.7     108.8
   ``cpl_``   input         142.8      79.2     100.8     135.7     108.2      91.9     116.6     147.7
   ``cpl_``   output        103.9      33.8      22.1      53.2      95.1      34.6      21.1      52.2
   ``drd_``   input         214.2     177.0      82.4     114.2     221.9     113.3      96.0      81.7
   ``drd_``   output        140.7      40.9      47.9      67.7      91.5      94.8      26.6      39.8
   ``inv_``   input         206.6     123.2      88.2     103.5     174.2     121.5      96.7      93.8
   ``inv_``   output         72.0      80.7      75.2      51.2      29.0      76.0      50.7      33.1
   ``mc_``    input          28.0      22.0      23.0      21.7      21.4      22.0      27.4      22.5
   ``mc_``    output         13.5      11.0      16.3      11.8      11.8      11.1       9.6      11.2
   ``cfg_``   input         218.3     112.0     100.8      73.2     194.9     115.3     119.1     209.1
   ``sts_``   output        113.5      31.3      70.5     176.0      39.8      32.2      27.0      83.3
   ``scan_``  input          40.5      47.9      29.6      32.7      43.2      40.1      35.5      33.2
   ``scan_``  output         47.3      40.2      53.2      46.7      42.6      36.1      37.3      47.3
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

The least slack through the slices' pins in ``func`` is -14.9 ps of setup
(``mc_`` inputs of ``u_slice2``) and 6.6 ps of hold (``mc_`` outputs of
``u_slice6``). In ``shift`` it is 276.1 ps of setup (``rst_`` inputs of
``u_slice3``) and 9.6 ps of hold (``mc_`` outputs of ``u_slice6``). Over all
paths the same run gives -24.5 ps of setup and 6.6 ps of hold in ``func``, and
276.1 ps and 7.3 ps in ``shift``.

.. End of the generated tables.

Sensor supply
=============

The sensor has its own supply, VDDA at 0.7 V and VSSA, drawing 0.5 mW. Each
comes from a dedicated bump above the sensor, at the one site of the VDD and
of the VSS bump grid that falls on the sensor, and the two are never joined to
VDD and VSS. The chip must provide these two bumps and keep the supply clean.
The static drop on VDDA and VSSA is held to 1.6% inside the top, like the core
rails; run T26 read 0.064% on VDDA (0.45 mV) and 0.029% on VSSA (0.20 mV),
taking the sensor's straps under each bump as its source points (6 for VDDA,
4 for VSSA).

The sensor's centre is at x = 393.2 um, y = 154.98 um from the block's
lower left corner. Inside the block no cell lies within 10 um of it (the
keep-out runs from x = 368.2 to 418.2 um and from y = 129.98 to 179.98 um),
and nothing is routed over it below M8: signal wires and the power grid's
straps alike are blocked on M1 to M7 (the top's LEF carries the blockage).
Chip-level wiring must not cross the block there below M8 either.

The sensor's paths meet its data sheet at every corner in both modes; the
slack of each is in *Sign-off*, section "Sensor paths" (run T26). The least
is hold at the fast corner: +0.039 ns at ``sel``, +0.041 ns at ``en``, and
+0.040 ns at the registers that take ``code`` and ``valid``.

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

A slice chain holds 1,041 or 1,042 flops and a top chain 1,790 or 1,791
(release run; the project's scan shift simulation shifts through every one).
The chains are stitched by location, reordered by clock leaf once the tree is
built, and their order is in the hand-off netlist. The top's chain that holds
the control and sensor flops passes between those clocks and the core clock
without lock-up latches; in shift mode all three come from ``clk_core`` and
are balanced.
ASAP7's scan flop has only an inverted output, so a chain inverts at each
flop.
Only ``func`` and ``shift`` are timed, so capture at speed is not covered.
