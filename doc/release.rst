=============
Release notes
=============

Version 1.1 of the non-temporal write path: the hard block ``ntw_top`` with
eight placements of the hardened slice ``ntw_slice`` and the thermal and droop
sensor, in ASAP7 at 1.06 GHz.

Changes since 1.0
=================

- The sensor enable's crossing is mended (*Design review*, row SC-1). The
  control side returns the sensor side's enable through a synchronizer and
  changes its own enable toward the sensor only when the two agree, so a
  disable and an enable written back to back always reach the sensor and
  the new select is taken. After an enable written from 0 to 1, SENS_CODE
  takes only codes of the new select (*Interface*, section "Sensor"). The
  top testbench has a new test, ``test=sensor_select``.
- The top's ECO gives a buffer to every port that reaches it without one.
- *Interface*, *Integration notes* and the specification give corrected and
  added figures at the ports: the control port's concurrency, the apply
  window after a core reset, the 16 core cycles between the resets' release,
  reset timing at the pins, the credit of a merged write, the disable's
  four cycles, the lines ahead of a flip's table write and the least delay
  of ``inv_done``.

Release run
===========

The release is the commit that carries these notes, tagged ``v1.1``. Its
databases are those of slice run S22 and top run T25, built from an empty
build folder from the flow of commit 21fb65c; the later commits change
records and documents, not the flow's inputs. ``make signoff`` was not run
as one command: a clean clone ran its builds, the release-bar sign-off runs,
``make handoff`` and the own checks, and a build of the same inputs, whose
final DEFs of both levels and the slice's Liberty equalled the clone's byte
for byte, ran the top's sign-off with ``--record``, the project's own checks
and ``make handoff`` (*Sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Result
   * - slice (S22)
     - SIGNOFF PASS with the release bars, 30 checks passed: +21.0 ps setup,
       +9.5 ps hold, 0.31% static drop, 16,666 um2, 51.8% of the rows
   * - top (T25)
     - not signed off. With the release bars 29 checks pass, LVS, DRC, drop
       (1.22%), power, clocks, crossings and the record among them, and the
       run's figures equal those of the run with ``--record`` (SIGNOFF OPEN,
       28 passed). Setup in ``func`` at the slow corner fails by up to
       28.5 ps on five of the memory controllers' write readys into the
       slices, and the routing check stands open on 3,888 end-of-line
       keep-out markers at the slices' pin rows, both open items that the
       release bars fail
   * - flat timing
     - functional setup -18.9 ps on 16 endpoints, the worst at
       ``mc1_wr_ready``, and functional hold -5.7 ps at ``scan_out[3]``
       (sign-off's parasitics); shift mode passes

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

- the top's setup on five of the memory controllers' write readys, whose
  window between the slice's hold arc and the top's input budget is
  narrower than the top's hold padding;
- the routing check's end-of-line markers where the top's M5 wires end on the
  slices' pins against the abstract's obstruction;
- flat functional setup on the same readys, and flat functional hold at
  ``scan_out[3]``, where flat timing takes another reference register than
  the top's own sign-off;
- ``make signoff`` as one command.

How to rebuild
==============

From a clean checkout, with the tools named in ``tools/README.rst`` and the
sign-off command installed::

    make signoff SIGNOFF_CORES=12

It rebuilds both levels (about 10 minutes for the slice on 6 threads and 15
for the top on 8 on this machine), runs both sign-offs,
writes the hand-off views and runs the project's own checks. ``build/`` may be
a link to a cache folder.
