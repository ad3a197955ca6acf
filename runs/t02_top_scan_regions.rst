=====================================================
Scan chains and port registers at the top (T02)
=====================================================

Swapping the top's 7,148 flops for scan flops and stitching four chains
after a first placement (commit d8ae7c1 and the runs before it) took the
placed top from -33.5 ps (run T01, no scan) to -321.7 ps at the slow corner.
Each step below was read from the worst path and changed one cause.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst path
     - WNS (ps)
   * - chains stitched after a first placement, in stripes from west to east
     - ``pt_in_data[97]`` to ``u_passthrough.west_q[97]``, the register 634 um
       from its pin, pulled east by its chain, whose pins are on the west edge
     - -321.7
   * - chains stitched after timing-driven placement, each running away from
       its pins and back
     - ``u_passthrough.out_data[265]`` to ``pt_out_data[265]``, the east
       stage 168 um inside the spine
     - -199.1
   * - chains kept to one clock domain in turn (core, control, sensor)
     - ``u_sensor_if.sensor_en`` to ``scan_out[2]``, a sensor-clock flop at
       the end of a chain timed against the core clock
     - -897.6
   * - port registers held in the west and east margins and the centre stage
       in the spine by regions made after the scan swap (regions made before
       it lost their members)
     - ``cpl_ready`` to ``u_completion_merge.u_port.u_port.in_ready``, gates
       still at their placement sizes
     - -314.0
   * - the flow's timing repair after placement
     - scan link from ``u_passthrough.west_q[532]`` to
       ``u_sensor_if.u_enable_sync.first``, core clock to sensor clock
     - -48.8
   * - control and sensor flops in one chain as core, control, sensor,
       control, core
     - none: all paths met
     - +70.6

The last run's repair report::

    final |    4488 |   40447 |     1094 |      0 |    41 |    -0.2% |   70.600 |        0.0 |      0
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    check_top: all passed

The chains hold 1,671, 2,134, 1,671 and 1,672 flops; the one with the
control and sensor flops is the longest. Hold is repaired here with ideal
clocks only, and the slice boundary is timed with the placed slice's view,
so paths inside the slices are not part of these figures.
