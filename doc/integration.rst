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

Version 1.1 comes from slice run S22 and top run T25 (*Release notes*). The
slice is signed off (SIGNOFF PASS with the release bars, 30 checks). The top
is not: its LVS, DRC, drop, power and other checks pass, but its whole
sign-off run misses setup in ``func`` at the slow corner by up to 28.5 ps on
five of the memory controllers' write readys into the slices, and its
routing check stands open on end-of-line keep-out markers where the top's M5
wires end on the slices' pins. The project's flat timing across both levels
misses functional setup on the same readys (-18.9 ps on sign-off's
parasitics) and functional hold by 5.7 ps on ``scan_out[3]``. The README
lists each open item with its cause. Views are those of these runs.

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
controllers' write readys (``mc_`` inputs) miss setup in three of the eight
placements, by -4.5 to -18.9 ps (``u_slice1``, ``u_slice4`` and
``u_slice5``; the others pass by 0.8 to 10.4 ps), for the cause given in the
README ("Open items"). The slices' scan outputs also miss setup in ``func``
in ``u_slice0`` and ``u_slice4`` (-8.2 and -7.3 ps to ``scan_slice_out``),
ports whose value matters only in shift mode, where they pass by far. Every other group of every placement meets its budget.
It reads the top's netlist and parasitics with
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

.. table:: ``func`` mode, setup slack at SS in ps, runs S22 and T25

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          82.2      63.1      74.3      80.5      72.9      51.8      46.4      74.1
   ``ing_``   output        354.7     453.1     486.4     174.8     401.2     474.0     529.7     381.4
   ``cpl_``   input         330.5     510.0     480.6     404.2     373.4     479.9     488.9     361.3
   ``cpl_``   output        119.8     162.7      91.8      90.0     153.2     122.5      98.2     112.8
   ``drd_``   input          54.3     163.0     246.7     181.4      44.2     138.9     171.5     174.3
   ``drd_``   output        310.8     526.1     514.0     499.8     376.3     509.6     549.5     489.1
   ``inv_``   input         200.6     419.5     362.4     459.4     125.8     257.6     390.8     488.2
   ``inv_``   output         26.6     197.8      30.3     111.2      92.4     224.7      29.0      89.7
   ``mc_``    input           0.8     -18.9       7.1       9.8      -4.5     -11.9      10.4      10.2
   ``mc_``    output        114.1     117.1     169.8     156.7     117.9     125.2     155.6     157.2
   ``cfg_``   input          86.4     289.1     200.4      75.3      90.7     300.4     198.1      81.4
   ``sts_``   output        108.8     378.3     222.4      40.4     210.2     354.3     386.1     121.6
   ``scan_``  output         -8.2       0.7      42.8      31.5      -7.3      13.4      27.9      32.7
   ``rst_``   input         716.1     519.1     516.9     479.7     729.2     623.0     531.6     488.7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``func`` mode, hold slack at FF in ps, runs S22 and T25

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          89.6      53.7      75.6      76.9      74.6      67.7      72.6     102.6
   ``ing_``   output        182.9     115.2     130.0     270.8     150.4     112.7     115.5     183.4
   ``cpl_``   input         154.2      53.7      74.4     112.0     154.7      69.1      74.0     126.0
   ``cpl_``   output        120.0      34.0      48.3      75.1      97.2      33.0      53.0      62.2
   ``drd_``   input          96.4      70.0      58.6      75.4     158.9      52.3      67.0      65.4
   ``drd_``   output        161.5      55.0      94.3      55.9     139.6      83.2      84.2     105.9
   ``inv_``   input          77.9      47.4     113.0      82.8     165.4      49.1     108.6      70.9
   ``inv_``   output        142.1      59.2      61.0      41.9     131.4      48.0      61.6      42.5
   ``mc_``    input          14.6      15.2      13.3      14.2      17.5      14.9      12.7      14.0
   ``mc_``    output         23.3      29.9      31.9      31.8      20.0      25.3      31.7      46.4
   ``cfg_``   input         109.3      64.2      77.4     110.7      96.7      76.3      73.9      82.6
   ``sts_``   output        124.3      32.4      53.8     166.2      99.4      30.8      36.6     137.0
   ``scan_``  output         52.3      61.5      67.2      48.8      49.2      55.0      47.4      75.2
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, setup slack at SS in ps, runs S22 and T25

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input       9,138.8   9,119.7   9,130.9   9,137.1   9,129.5   9,108.4   9,103.0   9,130.7
   ``ing_``   output      9,411.3   9,509.7   9,543.0   9,231.4   9,457.8   9,530.6   9,586.3   9,438.0
   ``cpl_``   input       9,387.1   9,566.6   9,537.2   9,460.8   9,430.0   9,536.5   9,545.5   9,417.9
   ``cpl_``   output      9,176.4   9,219.3   9,148.4   9,146.6   9,209.8   9,179.1   9,154.8   9,169.4
   ``drd_``   input       9,110.9   9,219.6   9,303.3   9,238.0   9,100.8   9,195.5   9,228.1   9,230.9
   ``drd_``   output      9,367.4   9,582.7   9,570.6   9,556.4   9,432.9   9,566.2   9,606.1   9,545.7
   ``inv_``   input       9,257.2   9,476.1   9,419.0   9,516.0   9,182.4   9,314.2   9,447.4   9,544.8
   ``inv_``   output      9,083.2   9,254.4   9,086.9   9,167.8   9,149.0   9,281.3   9,085.6   9,146.3
   ``mc_``    input       5,389.0   5,369.3   5,395.3   5,398.0   5,383.7   5,376.3   5,398.6   5,398.3
   ``mc_``    output      5,506.7   5,528.0   5,513.7   5,526.2   5,510.6   5,551.1   5,525.2   5,526.8
   ``cfg_``   input       9,143.0   9,345.7   9,257.0   9,131.9   9,147.3   9,357.0   9,254.7   9,138.0
   ``sts_``   output      9,165.4   9,434.9   9,279.0   9,097.0   9,266.8   9,410.9   9,442.7   9,178.2
   ``scan_``  input       5,565.9   5,572.1   5,555.1   5,548.8   5,553.9   5,585.2   5,551.9   5,562.3
   ``scan_``  output      5,526.0   5,553.1   5,536.2   5,542.6   5,526.9   5,585.7   5,538.9   5,543.8
   ``rst_``   input         716.1     519.1     516.9     479.7     729.2     623.0     531.6     488.7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: ``shift`` mode, hold slack at FF in ps, runs S22 and T25

   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   Ports      Direction  u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   ``ing_``   input          89.6      53.7      75.6      76.9      74.6      67.7      72.6     102.6
   ``ing_``   output        182.9     115.2     130.0     270.8     150.4     112.7     115.5     183.4
   ``cpl_``   input         154.2      53.7      74.4     112.0     154.7      69.1      74.0     126.0
   ``cpl_``   output        120.0      34.0      48.3      75.1      97.2      33.0      53.0      62.2
   ``drd_``   input          96.4      70.0      58.6      75.4     158.9      52.3      67.0      65.4
   ``drd_``   output        161.5      55.0      94.3      55.9     139.6      83.2      84.2     105.9
   ``inv_``   input          77.9      47.4     113.0      82.8     165.4      49.1     108.6      70.9
   ``inv_``   output        142.1      59.2      61.0      41.9     131.4      48.0      61.6      42.5
   ``mc_``    input          14.9      15.5      13.5      14.4      17.8      15.2      13.0      14.3
   ``mc_``    output         37.0      32.6      21.2      21.1      42.0      27.9      21.0      21.1
   ``cfg_``   input         109.3      64.2      77.4     110.7      96.7      76.3      73.9      82.6
   ``sts_``   output        124.3      32.4      53.8     166.2      99.4      30.8      36.6     137.0
   ``scan_``  input          14.5       7.4      19.8      29.9      11.1       6.7      33.1      21.8
   ``scan_``  output         66.0      64.2      56.5      38.1      71.2      57.7      36.7      35.1
   =========  =========  ========  ========  ========  ========  ========  ========  ========  ========

The least slack through the slices' pins in ``func`` is -18.9 ps of setup
(``mc_`` inputs of ``u_slice1``) and 12.7 ps of hold (``mc_`` inputs of
``u_slice6``). In ``shift`` it is 479.7 ps of setup (``rst_`` inputs of
``u_slice3``) and 6.7 ps of hold (``scan_`` inputs of ``u_slice5``). Over all
paths the same run gives -18.9 ps of setup and -5.7 ps of hold in ``func``,
and 479.7 ps and 4.4 ps in ``shift``.

.. End of the generated tables.

Sensor supply
=============

The sensor has its own supply, VDDA at 0.7 V and VSSA, drawing 0.5 mW. Each
comes from a dedicated bump above the sensor, at the one site of the VDD and
of the VSS bump grid that falls on the sensor, and the two are never joined to
VDD and VSS. The chip must provide these two bumps and keep the supply clean.
The static drop on VDDA and VSSA is held to 1.6% inside the top, like the core
rails; run T25 read 0.064% on VDDA (0.45 mV) and 0.029% on VSSA (0.20 mV),
taking the sensor's straps under each bump as its source points (6 for VDDA,
4 for VSSA).

The sensor's centre is at x = 393.2 um, y = 154.98 um from the block's
lower left corner. Inside the block no cell lies within 10 um of it (the
keep-out runs from x = 368.2 to 418.2 um and from y = 129.98 to 179.98 um),
and nothing is routed over it below M8: signal wires and the power grid's
straps alike are blocked on M1 to M7 (the top's LEF carries the blockage).
Chip-level wiring must not cross the block there below M8 either.

The sensor's paths meet its data sheet at every corner in both modes; the
slack of each is in *Sign-off*, section "Sensor paths" (run T25). The least
is hold at the fast corner: +0.037 ns at ``sel``, +0.040 ns at ``en``, and
+0.044 ns at the registers that take ``code`` and ``valid``.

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
