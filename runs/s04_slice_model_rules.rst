==================================================
Slice after the protocol models' rules (S04)
==================================================

The uncertain bit of the bias table (commit 1785e82) lengthened three paths
of the slice, each seen in turn at global placement:

.. list-table::
   :header-rows: 1

   * - Worst path
     - WNS (ps)
     - Change
   * - the flip unit's table-line address adder, now with the uncertain bit
     - -55.5
     - the sum is taken over three register stages, and an assertion checks
       that the flip unit has been busy two cycles before a commit
   * - the check-bit encoder in front of the bias SRAM's write data
     - -23.2
     - the entry's check bits are registered in the flip and refill units
   * - two merge-buffer paths into the tag count and the credit return
     - -30.1
     - the count of a merged write and the credit of a freed entry come a
       cycle later, which the two-cycle spacing of writes allows

After the three changes::

    cells 28000
    registers 8334
    check_placed: utilization_pct 47.1
    check_placed: setup_slack_slow_ps 30.9
    check_placed: setup_tns_slow_ps 0.0
    check_placed: hold_slack_fast_ps 1.7
    check_floorplan: PASS

A refill takes two cycles longer and a freed entry returns its credit one
cycle later than in run S03. Hold is with ideal clocks.
