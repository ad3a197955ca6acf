====
Runs
====

Every run that decided something is listed here, with the stage it reached
and its figures at the slow corner (setup) and the fast corner (hold). Slack
before the clock tree is with ideal clocks and wires estimated from placement.
A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `S01 <s01_slice_size.rst>`__
     - 8fbd4f2
     - slice
     - synthesis, tracker depth 16, 32 and 48
     - -6 (estimate)
     - -
     - -
     - -
     - -
     - 6,836 with SRAMs (depth 16)
   * - `S02 <s02_slice_first_place.rst>`__
     - 8fbd4f2
     - slice
     - global placement, 129.6 x 102.6 um
     - -71.6
     - -1,404.5
     - -1.3
     - -
     - -
     - 5,571 cells, 59.5%
   * - `S03 <s03_slice_outline.rst>`__
     - 733fa32
     - slice
     - global placement, 145.8 x 115.02 um
     - -6.8
     - -11.8
     - -2.3
     - -
     - -
     - 5,558 cells, 47.1%
   * - `S04 <s04_slice_model_rules.rst>`__
     - 1785e82
     - slice
     - global placement
     - +30.9
     - 0
     - +1.7
     - -
     - -
     - 5,561 cells, 47.1%
   * - `T01 <t01_top_first_place.rst>`__
     - 60a659c
     - top
     - detailed placement
     - -33.5
     - -48.3
     - -
     - -
     - -
     - 4,464 cells of its own
   * - `T02 <t02_top_scan_regions.rst>`__
     - d8ae7c1
     - top
     - placement with timing repair, scan stitched
     - +70.6
     - 0
     - -
     - -
     - -
     - 4,464 cells of its own before repair
   * - `T03 <t03_top_global_route.rst>`__
     - d8ae7c1
     - top
     - clock tree and global route (no timing repair)
     - -
     - -
     - -
     - 1,836 tracks on 1,703 edges
     - -
     - -
   * - `S05 <s05_slice_first_route.rst>`__
     - fa44812 (before)
     - slice
     - routed, ECO, sign-off timing checks, 145.8 x 115.02 um
     - -21.1 (sign-off)
     - -21.1
     - +10.2
     - 2,632 tracks on 2,164 edges
     - 0
     - 52.7%
   * - `T04 <t04_top_congestion.rst>`__
     - 59d846f
     - top
     - global route, six floorplans of pins and regions
     - -
     - -
     - -
     - 2,785 down to 407 tracks
     - -
     - -
   * - `S06 <s06_slice_signoff.rst>`__
     - 59d846f
     - slice
     - GDS, whole sign-off (fails on ir only)
     - +12.4 (sign-off)
     - 0
     - +7.0
     - 1,125 tracks on 901 edges
     - 0
     - 6,328 cells, 51.1%
   * - `T05 <t05_top_signoff.rst>`__
     - 3343cbc
     - top
     - GDS, whole sign-off, flat timing
     - -13.7 (sign-off), -47.3 (flat)
     - -31.6
     - -2.5 (shift)
     - 407 tracks on 385 edges
     - 0
     - 6.48 um channels
   * - `S07 <s07_slice_grid.rst>`__
     - 2d115d1
     - slice
     - routed trials of the power grid, drop only
     - -
     - -
     - -
     - -
     - 0 (router)
     - drop 0.39% (case C)
   * - `S08 <s08_slice_signoff.rst>`__
     - dcfac0a
     - slice
     - GDS, whole sign-off (fails on clock slew)
     - +34.5 (sign-off)
     - 0
     - +9.9
     - -
     - 0
     - 6,474 cells
   * - `S09 <s08_slice_signoff.rst>`__
     - 0f8dc0d
     - slice
     - GDS, whole sign-off (fails on clock slew)
     - +26.3 (sign-off)
     - 0
     - +3.7
     - 3,480 on gcell edges
     - 0
     - 6,474 cells, 52.0% of the outline
   * - `T06 <t06_top_fixes.rst>`__
     - a15675b
     - top
     - GDS, sign-off without the timing audit, flat timing
     - +2.0 (sign-off), +2.0 (flat)
     - 0
     - -4.6 (func), -4.9 (shift)
     - 499 on gcell edges
     - 0 (sign-off, 416 windows)
     - 6.48 um channels
   * - `S10 <s10_slice_port_buffers.rst>`__
     - 167f99c
     - slice
     - GDS, whole sign-off (fails on a pending row that no longer failed)
     - +12.0 (sign-off)
     - 0
     - +7.5
     - -
     - 0
     - 6,403 cells
   * - `T07 <t07_top_hold_aim.rst>`__
     - 9aa8b93
     - top
     - GDS, sign-off of slack and electrical only
     - -69.9 (sign-off, into the slices' scan inputs)
     - -439.2
     - -0.8
     - -
     - -
     - -
   * - `S11 <s10_slice_port_buffers.rst>`__
     - b9938e8
     - slice
     - GDS, whole sign-off: SIGNOFF PASS
     - +13.3 (sign-off)
     - 0
     - +8.2
     - -
     - 0
     - 6,401 cells, 52.0% of the rows
   * - `T08 <t07_top_hold_aim.rst>`__
     - dacf6c0
     - top
     - GDS, whole sign-off with the timing audit (fails on port skew)
     - -11.2 (sign-off), -5.5 (flat)
     - -45.0
     - +4.2 (func), -12.3 (shift)
     - 650 on gcell edges
     - 0 (sign-off, 416 windows)
     - 6.48 um channels
   * - `S12 <s12_t09_tree_and_ready.rst>`__
     - 055b717
     - slice
     - GDS, whole sign-off: SIGNOFF PASS
     - +12.8 (sign-off)
     - 0
     - +10.5
     - -
     - 0
     - 6,393 cells, 52.0% of the rows
   * - `T09 <s12_t09_tree_and_ready.rst>`__
     - bfd4643
     - top
     - GDS, sign-off of slack, electrical and ir only; then again from the tree
     - +6.0 (sign-off, second build)
     - 0
     - -7.3 (shift, first build), +10.4 (second build)
     - -
     - -
     - 6.48 um channels
   * - `T10 <s12_t09_tree_and_ready.rst>`__
     - 797c3b4
     - top
     - GDS, whole sign-off stopped after ir (machine shut down)
     - +6.1 (sign-off)
     - 0
     - +6.7
     - 241 on gcell edges
     - 0 (detailed route)
     - 6.48 um channels
   * - `S13 <s13_t11_rebuild.rst>`__
     - 4ffede1
     - slice
     - GDS from a clean build folder, whole sign-off: SIGNOFF PASS
     - +16.1 (sign-off)
     - 0
     - +8.9
     - -
     - 0
     - 51.2% of the rows
   * - `T11 <s13_t11_rebuild.rst>`__
     - 4ffede1
     - top
     - GDS from a clean build folder, whole sign-off: SIGNOFF PASS
     - +20.6 (sign-off)
     - 0
     - +1.9
     - -
     - 0 (sign-off routing)
     - 6.48 um channels
   * - `S14 <s14_t12_levels.rst>`__
     - 742a31f
     - slice
     - GDS from a clean build folder, as S13; whole sign-off: SIGNOFF PASS
     - +16.1 (sign-off)
     - 0
     - +8.9
     - -
     - 0
     - 51.2% of the rows
   * - `T12 <s14_t12_levels.rst>`__
     - 742a31f
     - top
     - slices clocked with the top, reset wire bounded; whole sign-off: SIGNOFF PASS; flat timing passes
     - +11.9 (sign-off)
     - 0
     - +1.0
     - -
     - 0 (sign-off routing)
     - 6.48 um channels
   * - `S15 <s15_t13_outline_spine.rst>`__
     - 1dc55e3 (parent)
     - slice
     - 145.584 x 114.48 um; sign-off FAIL: clock slew 61.7 ps, own utilization 53.2%
     - +15.3 (sign-off)
     - 0
     - +4.2
     - -
     - 0
     - 6,431.5 um2 of cells
   * - `S16 <s15_t13_outline_spine.rst>`__
     - 1dc55e3 (parent)
     - slice
     - chains reordered by clock leaf; sign-off FAIL: clock slew 66.2 ps
     - +22.0 (sign-off)
     - 0
     - +7.4
     - -
     - 0
     - 6,081.5 um2 of cells
   * - `S17 <s15_t13_outline_spine.rst>`__
     - 1dc55e3 (parent)
     - slice
     - leaves of 20 um: routed tree 261 ps of skew; stopped before sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - `S18, S19 <s15_t13_outline_spine.rst>`__
     - 1dc55e3 (parent)
     - slice
     - chain ends by the pins; S18 broke function (moved a shared buffer), S19 FAIL: clock slew 60.15 ps, hold +0.7 ps
     - +25.2 (S19)
     - 0
     - +0.7
     - -
     - 0
     - 6,067.6 um2 of cells
   * - `S20 <s15_t13_outline_spine.rst>`__
     - 1dc55e3
     - slice
     - GDS and whole sign-off: SIGNOFF PASS (29 passed)
     - +7.5 (sign-off)
     - 0
     - +8.7
     - -
     - 0
     - 51.5% of the rows, 16,666 um2
   * - `T13 <s15_t13_outline_spine.rst>`__
     - 1dc55e3 (parent)
     - top
     - stages on the spine; 877, then 325, then 0 routing violations; flat func -26.6 ps, shift hold -53.5 ps
     - +8.97 (ECO)
     - -
     - +3.28 (ECO)
     - 5,189 (soft)
     - 0
     - 634.176 x 309.96 um
   * - `T14, T15 <s15_t13_outline_spine.rst>`__
     - 1dc55e3 (parent)
     - top
     - T14: chain begun in the sensor's reset synchronizer; T15: ingress registers far from their pins
     - -28.4 (T15 ECO)
     - -2,051.5
     - +1.2
     - -
     - 0
     - -
   * - `T16 <s15_t13_outline_spine.rst>`__
     - 74c205f
     - top
     - ingress registers held by their pins; GDS and whole sign-off (see record); flat func setup -46.0 ps (router's parasitics)
     - +6.70 (ECO)
     - -
     - +1.82 (ECO)
     - 14 (soft)
     - 0
     - 634.176 x 309.96 um
   * - `T17 <s15_t13_outline_spine.rst>`__
     - 74c205f with SLICE_CLOCK_LATER_PS = 24
     - top
     - trial; flat func setup -21.6 ps on one output; not signed off
     - +12.61 (ECO)
     - -
     - +2.52 (ECO)
     - -
     - 0
     - -
   * - `T18 <t18_t21_abstract_clocks.rst>`__
     - eecaa2c (first abstract)
     - top
     - detailed route; abstract closed to M5 with pin windows
     - -
     - -
     - -
     - -
     - 11,533
     - -
   * - `T19 <t18_t21_abstract_clocks.rst>`__
     - eecaa2c with SLICE_CLOCK_LATER_PS = 24
     - top
     - ECO; mended abstract; flat func setup -62.3 ps (router's parasitics)
     - -31.37 (ECO, with output margin)
     - -70.24
     - +0.98 (ECO)
     - 7,504
     - 0
     - 634.176 x 309.96 um
   * - `T20 <t18_t21_abstract_clocks.rst>`__
     - ac3478d
     - top
     - ECO; slice pins aimed from the top's mean; flat func setup -1.2 ps, hold +8.1 ps (router's parasitics)
     - +6.10 (ECO, with output margin)
     - 0
     - +2.11 (ECO)
     - 8,112
     - 0
     - 634.176 x 309.96 um
   * - `T21 <t18_t21_abstract_clocks.rst>`__
     - eecaa2c
     - top
     - ECO of T20 without the slices' extra hold uncertainty; not kept
     - -75.93 (ECO)
     - -2,493.69
     - +2.30 (ECO)
     - -
     - -
     - -
   * - `S20 rebuilt <s21_t24_clean_rebuild.rst>`__
     - ad89109
     - slice
     - clean rebuild of S20's flow: another clock tree (348 to 360 ps); sign-off timing FAIL, stopped after it
     - -15.7 (sign-off)
     - -
     - -55.1 (sign-off)
     - 5,343
     - -
     - -
   * - `T20 rebuilt <s21_t24_clean_rebuild.rst>`__
     - ad89109
     - top
     - ECO on the rebuilt slice; registers at 846 ps
     - -40.08 (ECO)
     - -
     - +2.10 (ECO)
     - -
     - 0
     - 634.176 x 309.96 um
   * - `S21 <s21_t24_clean_rebuild.rst>`__
     - f0c3585
     - slice
     - clock nets bounded in global routing; sign-off of slack, clocks and electrical: PASS
     - +19.9 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 5,343
     - 0
     - 145.584 x 114.48 um
   * - `T22 <s21_t24_clean_rebuild.rst>`__
     - 3421e60
     - top
     - ECO on S21; flat func setup +5.6 ps, hold -2.9 ps (router's parasitics)
     - -4.32 (ECO, with output margin)
     - -
     - +2.03 (ECO)
     - -
     - 0
     - 634.176 x 309.96 um
   * - `S22 <s21_t24_clean_rebuild.rst>`__
     - 007069a
     - slice
     - read completions' hold aim; GDS and whole sign-off: SIGNOFF PASS (29 passed; 30 with the release bars)
     - +21.0 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 5,565
     - 0
     - 145.584 x 114.48 um
   * - `T23 <s21_t24_clean_rebuild.rst>`__
     - 4a5bf23
     - top
     - ECO on S22, slice pins aimed 325 ps ahead; not kept
     - -48.40 (ECO, with output margin)
     - -
     - +2.21 (ECO)
     - -
     - 0
     - 634.176 x 309.96 um
   * - `T24 <s21_t24_clean_rebuild.rst>`__
     - a5a8f46
     - top
     - ECO on S22, slice pins aimed 343 ps ahead; whole sign-off FAIL: setup -27.4 ps on 79 inputs, routing open (3,888 markers); flat func setup -22.7 ps, hold +2.9 ps (sign-off's parasitics)
     - -17.47 (ECO, with output margin)
     - -129.3 (ECO)
     - +1.69 (ECO)
     - 6,985
     - 0
     - 634.176 x 309.96 um
   * - `T25 <t25_sensor_handshake.rst>`__
     - 21fb65c
     - top
     - sensor enable handshake; ECO with port buffers on S22 (rebuilt, equal figures); whole sign-off OPEN: setup -28.5 ps on 5 write readys, routing open (3,888 markers); flat func setup -18.9 ps, hold -5.7 ps (sign-off's parasitics)
     - -30.31 (ECO, with output margin)
     - -93.4 (ECO)
     - +2.00 (ECO)
     - 2,959
     - 0
     - 634.176 x 309.96 um
   * - `T26 <t26_table_move.rst>`__
     - 81ef831
     - top
     - apply busy window for the bias-table move; ECO on S22 (rebuilt, equal figures); whole sign-off OPEN: setup -24.2 ps on 205 inputs, routing open (3,888 markers); flat func setup -24.5 ps, hold +6.6 ps (sign-off's parasitics, hand-off budgets)
     - -7.44 (ECO, with output margin)
     - -11.9 (ECO)
     - +3.04 (ECO)
     - 6,887
     - 0
     - 634.176 x 309.96 um
