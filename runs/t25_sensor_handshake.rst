==================================================
Sensor enable handshake: top run T25 on slice S22
==================================================

A select change written as two AXI4-Lite writes back to back (SENS_CTRL =
0x00, then 0x51) left the enable register at 0 for about four ``clk_ctrl``
cycles, shorter than a sensor cycle. In most sensor phases no ``clk_sens``
edge sampled the 0, so the sensor kept select 2 while SENS_CTRL read 5, and
the next code of select 2 set SENS_CODE.arrived after the enable write
(*Design review*, row SC-1). The new top test ``test=sensor_select`` fails on
the RTL of release 1.0 in its first trial::

    BENCH FAIL SENS_CODE 04010403 294.5 ns after the write of select 5: arrived with a code of select 2 (cycle 2156, test sensor_select)

Fix
---

The registers now return the sensor side's enable through a two-flop
synchronizer and change the enable toward the sensor only when the two agree
(commit feb1361). A 0 written while a rise is still on its way is held
pending and sent once the rise has come back, the select toward the sensor
is loaded only as that enable rises, and codes are dropped after an enable
written from 0 to 1 until the sensor side has taken the new select. The test
passes on the mended RTL (16 trials, 24 codes checked after the changes; 40
trials with ``+trials=40``), and sign-off's ``crossings`` check passes with
the returned enable listed as a synchronizer crossing.

The slice's RTL did not change. It was built again from an empty build folder
at 6 threads and equalled S22 in every figure of its sign-off (SIGNOFF PASS
with the release bars, 30 passed, +21.0 ps setup, +9.5 ps hold, 56.94 mW), so
it keeps the name S22.

Top build and its one flow change
---------------------------------

The top was built from synthesis at 8 threads (22,096 cells after synthesis,
7,161 of them registers). The control and sensor clocks now have 471
flops, eight more than before, and the top's chains hold 1,790 to 1,791 flops.

A first sign-off run of the top, on the ECO before the change below, was
stopped after its first checks (its bench list was being changed). Its
setup read -26.2 ps on four write readys, and its electrical check failed
on two ports::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ing_data[461], scan_out[2]

Scan stitching joins each ``scan_out`` to its chain's last flop, and this
time the last flop of chain 2 also fed an inverter, so no repair buffer came
between. The input's port buffer was replaced by a wire-length buffer during
the resize step (``3_4_place_resized``) and that buffer was removed by timing
repair (``3_6_place_repair_timing``). The ECO stage now gives every signal
port whose loads or driver are not a buffer a buffer at its pin, keeps it
from repair and routes it before its repair rounds (commit 21fb65c). On T25
it buffered exactly those two ports, and the whole sign-off run with
``--record`` followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - T24 (release 1.0)
     - T25
   * - ECO setup, hold (flow's parasitics)
     - -17.5 ps, +1.7 ps
     - -30.3 ps, +2.0 ps
   * - Sign-off setup ``func`` SS
     - -27.4 ps, 79 endpoints
     - -28.5 ps, 5 endpoints (write readys only)
   * - Sign-off hold (FF), shift setup
     - +7.0 ps, +56.9 ps
     - +7.0 ps, +332.3 ps
   * - Global-route overflow (tracks)
     - 6,985
     - 2,959
   * - Routing check, M5 end-of-line markers
     - 3,888
     - 3,888
   * - Flat timing ``func`` setup, hold (own check)
     - -22.7 ps, +2.9 ps
     - -18.9 ps, -5.7 ps
   * - Sign-off verdict
     - FAIL, 26 passed
     - OPEN, 28 passed (setup and routing pending)

Write readys
------------

Every remaining setup miss is a memory controller's write ready into its
slice, the window that *Design review* row RB-3 describes. On mc1_wr_ready
the path leaves the port 330.2 ps after the reference register's clock
(1.1808 ns at the slow corner), passes four buffers of hold padding (87 ps
in all) and reaches the slice's pin at 1.2710 ns. The inputs into the top's
own port registers, which missed by up to 19.9 ps in T24, now pass. No
closure work was done in this run beyond the port buffers.

Not run or not checked
----------------------

- No closure work on the write readys (*Design review*, row RB-3) or on the
  routing markers was tried in this run.
- Flat hold now misses by 5.7 ps from top chain 3's last flop to
  ``scan_out[3]`` in ``func``, where flat timing takes the port's reference
  register inside slice 7's tree. The top's own sign-off reads that hold
  met. It was not mended.
- The first sign-off run's remaining checks were not run.
