=============
Release notes
=============

Version 1.0 of the non-temporal write path: the hard block ``ntw_top`` with
eight placements of the hardened slice ``ntw_slice`` and the thermal and droop
sensor, in ASAP7 at 1.06 GHz.

Release run
===========

The release is the commit that carries these notes, tagged ``v1.0``. Its
databases are those of slice run S22 and top run T24, rebuilt from an empty
build folder from the flow of commits 007069a (slice) and a5a8f46 (top); the
later commits change records, documents and the pending list, not the flow's
inputs. ``make signoff`` was not run as one command: a clean clone ran its
builds, the release-bar sign-off runs, ``make handoff`` and the own checks, and a build of the same commits,
whose final DEF, netlist, Liberty and abstract equalled the clone's byte for
byte, ran the sign-off runs with ``--record``, the project's own checks and
``make handoff`` (*Sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Result
   * - slice (S22)
     - SIGNOFF PASS with the release bars, 30 checks passed: +21.0 ps setup,
       +9.5 ps hold, 0.31% static drop, 16,666 um2, 51.8% of the rows
   * - top (T24)
     - not signed off. With the release bars 29 checks pass, LVS, DRC, drop
       (1.22%), power, clocks and the record among them, and the run's
       figures equal those of the run with ``--record``; setup in ``func`` at the slow corner fails
       by up to 27.4 ps on 79 core-clock input paths, and the routing check
       stands open on 3,888 end-of-line keep-out markers at the slices' pin
       rows, both open items that the release bars fail
   * - flat timing
     - functional setup -22.7 ps on 116 endpoints, the worst at
       ``ing_data[46]`` and ``mc3_wr_ready`` (sign-off's parasitics); hold
       and shift mode pass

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

- the top's setup on its core-clock inputs, for which the flow's timing of
  both corners at once takes a budget reference 18.8 ps before sign-off's at
  the slow corner, and the memory controllers' write readys, whose window
  between the slice's hold arc and the top's input budget is narrower than
  the top's hold padding;
- the routing check's end-of-line markers where the top's M5 wires end on the
  slices' pins against the abstract's obstruction;
- flat functional setup on 116 endpoints, the worst at the same inputs;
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
