======================================
Slice outline set from placement (S03)
======================================

The outline was set from run S02: 5,571 um2 of cells
and 2,341 um2 of SRAM at 52% need 15,200 um2, and routing grows the cells by
about 8 to 24%, so we took 145.8 x 115.02 um (16,770 um2, aspect 1.27). With
the RTL changes of commit 733fa32 the first run met the floorplan check, and
the worst path moved to the ECC event counters (-69.4 ps), which added three
event bits into an 8-bit count in one cycle. Adding a registered two-bit sum
first gave::

    check_placed: utilization_pct 47.1
    check_placed: setup_slack_slow_ps -6.8
    check_placed: setup_tns_slow_ps -11.8
    check_placed: hold_slack_fast_ps -2.3
    check_floorplan: aspect 1.268
    check_floorplan: chain_lengths 1038 1039 1038 1039 1039 1038 1039 1039
    check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - S02
     - S03
   * - Outline (um)
     - 129.6 x 102.6
     - 145.8 x 115.02
   * - Utilization
     - 59.5%
     - 47.1%
   * - Setup WNS, slow (ps)
     - -71.6
     - -6.8
   * - Setup TNS, slow (ps)
     - -1,404.5
     - -11.8

The worst remaining path ends at the flip unit's credit counter. The check
still failed on one unconstrained endpoint, the first flop of the reset
synchronizer, whose input had a maximum delay but no input delay; that is a
matter of the constraints. The die grows with the slice to
648.0 x 311.04 um.
