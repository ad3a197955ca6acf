=============
Release notes
=============

Version 1.0 of the non-temporal write path: the hard block ``ntw_top`` with
eight placements of the hardened slice ``ntw_slice`` and the thermal and droop
sensor, in ASAP7 at 1.06 GHz.

Release run
===========

The release is the commit that carries these notes, tagged ``v1.0``. Its
databases are those of slice run S20 and top run T16, built from the flow of
commit 74c205f (the later commits change checks, constraints of the sign-off
configuration and documents, not the flow's inputs). ``make signoff`` was not
run as one command: its steps were run one by one on one build folder, and
neither level's sign-off ran with the release bars (*Sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Result
   * - slice (S20)
     - SIGNOFF PASS, 29 checks passed: +7.5 ps setup, +8.7 ps hold, 0.31%
       static drop, 16,666 um2, 51.5% of the rows
   * - top (T16)
     - not signed off: timing (+6.3 ps setup, +4.0 ps hold), LVS, power,
       drop (1.20%) and the rest pass; the port register skew (3 registers,
       up to 1.8 ps over), DRC (one M2 marker at a slice's pin edge) and the
       routing check (end-of-line keep-out on M5 at the slices' pins) fail
   * - flat timing
     - functional setup -22.5 ps at the top's outputs; hold and shift mode
       pass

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
       place of the installed helpers and every exception's reason
   * - Sensor views
     - ``views/thermal_sensor.lef`` and its Liberty, as the top read them

Open items
==========

Each is listed with its cause in the README ("Open items") and, where a check
still fails, in ``signoff/pending``:

- the top's port register skew, DRC and routing checks, and a whole sign-off of
  the top with the corrected crossing list and drop sources;
- flat functional setup at the top's outputs, for which the slices' clock pins
  would be aimed about 24 ps later (trial run T17: -21.6 ps on one output);
- ``make signoff`` as one command, with the release bars.

How to rebuild
==============

From a clean checkout, with the tools named in ``tools/README.rst`` and the
sign-off command installed::

    make signoff SIGNOFF_CORES=12

It rebuilds both levels (about 15 minutes for the slice and 35 for the top on
8 threads on this machine), runs both sign-offs,
writes the hand-off views and runs the project's own checks. ``build/`` may be
a link to a cache folder.
