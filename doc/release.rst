=============
Release notes
=============

Version 1.2 of the non-temporal write path: the hard block ``ntw_top`` with
eight placements of the hardened slice ``ntw_slice`` and the thermal and droop
sensor, in ASAP7 at 1.06 GHz.

Changes since 1.1
=================

- The bias-table move is mended (*Design review*, row TM-1). After an
  apply, the top reports the slice's STATUS.empty as 0 until 8 core cycles
  after it has sent the slice its apply, by which time every request
  steered to the slice before its ready fell is inside it. The documented
  move then always ends with the slice ready on its new base, whatever the
  host and the device send around the disable (*Interface*, section
  "Applying a configuration"). The top testbench has a new test,
  ``test=table_move``, which fails on release 1.1.
- *Interface*, section "Reset of one domain": a sensor code taken in the
  last two ``clk_ctrl`` cycles of a control reset may show as an arrival
  after it.
- The project's flat timing on the sign-off runs counts the port budgets
  from the reference registers that sign-off took, read from the hand-off
  SDC of each corner, and first checks that the hand-off views come from
  the run it times.

Release run
===========

The release is the commit that carries these notes, tagged ``v1.2``. Its
databases are those of slice run S22 and top run T26, built from an empty
build folder in a clean clone from the flow of commit 81ef831; the later
commits change checks, records and documents, not the flow's inputs. An
earlier build of the same RTL and flow, made before a comment in the top's
layout constraints changed, gave the same final DEF of the top byte for
byte. ``make signoff`` was not run as one command: the clean clone ran its
builds, the slice's release-bar run, the top's release-bar run, ``make
handoff`` and the own checks; the top's run with ``--record`` ran before,
on the same build folder, from the working checkout at a commit with the
same flow inputs (*Sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Result
   * - slice (S22)
     - SIGNOFF PASS with the release bars, 30 checks passed: +21.0 ps setup,
       +9.5 ps hold, 0.31% static drop, 16,666 um2, 51.8% of the rows
   * - top (T26)
     - not signed off. With the release bars 29 checks pass, LVS,
       DRC, drop (1.22%), power, clocks, crossings and the record among
       them, and the run's figures lie within those of the run with
       ``--record`` (SIGNOFF OPEN, 28 passed). Setup in ``func`` at the slow corner
       fails by up to 24.2 ps on 205 input paths (into the top's port
       registers and pass-through stage, and five write readys into the
       slices), and the routing check stands open on 3,888 end-of-line
       keep-out markers at the slices' pin rows, both open items that the
       release bars fail
   * - flat timing
     - functional setup -24.5 ps on 225 endpoints of the same kind,
       functional hold +6.6 ps (sign-off's parasitics, budgets from the
       hand-off SDC); shift mode passes

Views handed over
=================

``make handoff`` writes them into ``build/handoff/ntw_slice/`` and
``build/handoff/ntw_top/``, each folder with a ``MANIFEST.json`` that lists
every file with its size, checksum, the sign-off run and the commit that made
it (*Integration notes*, section "Hand-off views").

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - GDS
     - the slice's, and the top's with the slice merged in
   * - LEF abstract
     - the slice's (pins, M1-M5 obstructions, supply pins), the top's (pins
       by edge and layer, obstructions to M7, M8-M9 supplies, VDDA and VSSA)
   * - Liberty
     - slow, typical and fast: the slice's timing model and the top's
   * - Netlist and SPEF
     - each level, SPEF at the slow and fast extraction corners
   * - SDC
     - each level, ``func`` and ``shift``, one file a corner, with numbers in
       place of the installed Tcl procedures and every exception's reason
   * - Sensor views
     - ``views/thermal_sensor.lef`` and its Liberty, as the top read them

Open items
==========

Each is listed with its cause in the README ("Open items") and, where a check
still fails, in ``signoff/pending``:

- the top's setup on 205 input paths, which carry the fast corner's hold
  cells into capture registers clocked before the budgets' reference, and
  on five write readys, whose window between the slice's hold arc and the
  top's input budget is narrower than the top's hold padding;
- the routing check's end-of-line markers where the top's M5 wires end on the
  slices' pins against the abstract's obstruction;
- flat functional setup on the same paths;
- ``make signoff`` as one command.

How to rebuild
==============

From a clean checkout, with the tools named in ``tools/README.rst`` and the
sign-off command installed::

    make signoff SIGNOFF_CORES=12

It rebuilds both levels (about 10 minutes for the slice on 6 threads and 20
for the top on 8 on this machine), runs both sign-offs,
writes the hand-off views and runs the project's own checks. ``build/`` may be
a link to a cache folder.
