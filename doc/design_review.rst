=============
Design review
=============

Before design work the plan was checked by working concrete cases through it
step by step: area and pin counts against the floorplan, timing budgets across
the boundaries, the clock and power plans, and the design's own hazards. Each
row below is a fault that such a case showed, with the fix now in the
specification and the test or run that covers it. Rows DR-1 to DR-11 are the
findings of the review, H-1 and H-2 the hazards it left to the specification,
C-1 to C-5 the cases found on a second reading of the plan, and M-1 to M-4
the counterexamples of the protocol models (*Protocol models*). Rows LR-1 to
LR-9 are the findings of a reading of the signed-off layout (runs S14 and T12)
against the specification, and FP-1 to FP-10 those of a second review of the
plan sections that changed with them (slice outline, spine and pass-through,
clock trees, scan, power), checked the same way against the requirements
alone. Rows RB-1 to RB-3 are what the release's rebuild from an empty build
folder showed (runs S21 to T24), and row SC-1 a fault of the sensor enable's
crossing that a simulation of a select change showed after that release. Row
TM-1 is a fault of the bias-table move that a reading of the RTL showed and a
simulation of the documented sequence confirmed. No requirement was eased.

Severity is high for a fault that corrupts data or coherence or misses a
requirement outright, and medium for one that takes away margin or gives a
wrong figure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Writes alternate between two slices. With two ingress credits per
       slice and a credit loop of 9 to 10 cycles, each slice takes two lines
       per loop, which is 400 to 570 lines per 1,000 cycles against 1,000. A
       rotation over all eight slices hides it.
     - high
     - One credit per free write-buffer entry (32) and per free tracker slot.
       The top paces each slice to one line every two cycles. Completions and
       invalidates also run on credits.
     - ``test=rotate``, ``test=workload``
   * - DR-2
     - The flip ended when the top's register took the invalidate. With
       ``inv_ready`` low from cycle 8 to 40, the write completed near cycle 17
       while the device cache still returned the old line.
     - high
     - The flip commits only once the device cache has answered, which is now
       ``inv_ack`` (C-3).
     - ``test=backpressure``, ``test=flip``
   * - DR-3
     - A read held by a flip was released at the commit, while the write to
       its line still waited in the buffer or behind a low ``mc_wr_ready``.
       The controller orders reads only behind writes it has accepted, so the
       device cached the old line, and the page was never invalidated again.
     - high
     - Held reads are issued only after the memory controller has accepted
       every line of the page that waited on the flip, and they are marked
       uncached.
     - ``test=backpressure``, the protocol models (make model)
   * - DR-4
     - Counted by register outputs, the ingress to invalidate table put
       ``inv_valid`` at the pin in cycle 9, and placing top registers in each
       slice's column added two more (11 against 10). One hop was 289 um
       against the planned 260.
     - high
     - The table counts register outputs, with one fan-out and one merge
       register per column pair. ``inv_valid`` is at the pin in cycle 7.
     - ``test=latency``, placed timing of the slice and top
   * - DR-5
     - The drain selects an entry in cycle c while a write to the same line,
       still seeing the entry as waiting, merges into it. Reads and writes of
       the same rows then overlap, memory gets old or mixed data, and the
       merged write is completed.
     - high
     - An entry the drain selects counts as draining for a match in that
       cycle. An entry is not drainable until both rows of its last write are
       in.
     - ``test=merge``, the protocol models (make model)
   * - DR-6
     - A control reset under traffic returned the slices' enables and bias
       bases to their reset values. With a base of 0 a miss reads host data
       as bias bits, so a device-biased page drains without an invalidate.
     - high
     - Each slice keeps ``clk_core`` copies of its configuration, reset by
       the core reset and loaded only by an apply.
     - ``test=reset_ctrl``
   * - DR-7
     - After a core reset alone the bias cache, whose valid bits live in the
       SRAM, still held a page as host-biased before its invalidate was done.
       Refills and reads outstanding at the reset were answered after it, onto
       reused ids.
     - high
     - The flip commits only on the device cache's answer. Both ways are
       cleared after a core reset before any credit returns. The memory
       controllers and the device cache share the core reset.
     - ``test=reset_core``
   * - DR-8
     - Status counters on ``clk_ctrl`` missed one-cycle ``clk_core`` events. A
       slice at full rate pulses always in the same phase, so its counter
       read the full count or zero.
     - medium
     - Events are counted in ``clk_core``, and the registers read a copy
       taken at a ``clk_ctrl`` edge.
     - ``test=registers``
   * - DR-9
     - The first outline of 118.8 x 91.8 um was at 51.7% before scan flops
       (409 um2), SRAM hold buffers (261 um2) and the 8% to 24% growth to a
       routed block, which take it to 58% to 64%.
     - high
     - Outline 129.6 x 102.6 um for about 4,600 um2 of routed cells, set
       again from placement. The first placed slice filled 59.5% of it
       (8,308 registers, 5,571 um2 of cells), so the outline is now
       145.8 x 115.02 um at 47.1% placed and the die 648.0 x 311.04 um. It is
       set again from the first routed slice.
     - placed timing of the slice and top, with the utilization of the placed
       slice
   * - DR-10
     - With one central fan-out, the spine at x = 200 um carried the ingress
       to the centre (569), its fan-out back west (566), the pass-through
       (560) and about 450 other wires, against about 1,918 usable tracks.
     - medium
     - One fan-out register per column pair, the pass-through on M6 over a
       slice row, and the spine height taken from a track count.
     - global route of the top (runs T03 to T05): 1,836 tracks over at
       first, in the west margin; 407 after the pins moved within the spine's
       height and the pass-through's centre stage into a channel, and
       detailed routing ended with no violation (run T05)
   * - DR-11
     - The slices draw about 2 W/mm2, and most of the drop is in the top's M9
       and M8. By estimate the top drops about 1.7% with bumps 50 um apart,
       beyond the 1.4% that the earlier split gave it.
     - medium
     - 0.4% inside a slice and 1.6% at the top, with bumps at a 40 um pitch
       for each rail.
     - sign-off ir check: the slice drops 0.39% on both rails (runs S09 and
       S11, S13); the top drops 1.17% on VDD and 1.40% on VSS (run T11),
       with M6 straps at the slices' mid-heights and M7 every 5.4 um a
       rail; it dropped 2.59% and 2.07% on the grid of run T08
   * - H-1
     - A bias-table word with an uncorrectable error arrives on a refill.
       Any bias taken for its 32 pages can be wrong, and a later flip
       rewrites the whole word.
     - high
     - The block is installed with all pages device-biased, marked uncertain
       and counted. Device reads to an uncertain block are issued uncached,
       and a flip writes the word back with good check bits and the
       uncertain bit (bit 32) kept. All pages device-biased alone was not
       enough (row M-2).
     - ``test=refill``, the protocol models (make model)
   * - H-2
     - A refill of a block whose flipped table word is still in the drain
       reads the old word and installs the old bias.
     - high
     - The refill waits until the memory controller has accepted the table
       write.
     - ``test=refill``, the protocol models (make model)
   * - C-1
     - A device read reaches its slice just after a flip of its page has
       committed. Issued as cacheable, it installs a line of a host-biased
       page, which is never invalidated again.
     - high
     - Every device read is looked up before it is issued. It is uncached on
       a host-biased page and held while the page is under flip.
     - ``test=flip``, ``test=random``
   * - C-2
     - A device read's completion frees its tracker slot while the data is
       still on its way to the device cache. The flip then sends its
       invalidate, which can reach the device cache ahead of the fill.
     - high
     - An integrator rule: the completion of a device read comes only after
       the device cache has installed the data.
     - ``test=flip``, the protocol models (make model)
   * - C-3
     - The pin handshake of a page invalidate only means that the device
       cache has taken it. Lines of the page can still hit while it is being
       worked off, after the flip has committed and the write has drained.
     - high
     - A new input ``inv_ack`` reports that no line of the page can hit, and
       ``inv_done`` to the slice follows it.
     - ``test=backpressure``, ``test=flip``
   * - C-4
     - An apply with a new bias base left cache entries read from the old
       table, which then gave wrong bias. An enabled slice under traffic was
       never empty, so it could not be disabled.
     - high
     - An apply that enables clears both ways before the slice is ready. A
       disable is taken at any time.
     - ``test=registers``
   * - C-5
     - A reset synchronizer that asserts asynchronously drives flops that use
       a synchronous reset at any point in the cycle. Part of a slice's live
       configuration can then reset and part not.
     - high
     - Assertion is synchronized as well as release, so every flop sees a
       timed synchronous reset.
     - ``test=reset_core``, ``test=reset_ctrl``, ``test=reset_sens``, placed
       timing of the slice and top
   * - M-1
     - Two writes to line L share entry A with a full tag list while the block
       misses, and a third write to L takes entry B. B is looked up first and
       drains first, so memory ends with the older data.
     - high
     - An entry is not drainable while an older entry of the same line is
       waiting.
     - ``test=merge``, the protocol models (make model)
   * - M-2
     - A write to a host page is marked bias ok, the block is evicted, and a
       device read to the same line refills it from an uncorrectable word.
       Installed as all device-biased, the read goes out cacheable and the
       write then drains without an invalidate.
     - high
     - The uncertain bit of H-1: device reads to the block are uncached.
     - ``test=refill``, the protocol models (make model)
   * - M-3
     - A refill installs in the cycle in which a write's result starts a flip
       and evicts the way of the flip's block, so the commit clears a bit of
       another block.
     - high
     - An install never replaces the way hit by the lookup result of the
       same cycle.
     - the protocol models (make model)
   * - M-4
     - A read selected for issue in the flip's compare cycle is held by the
       compare but sent by the issue register anyway, and the flip does not
       wait for it.
     - high
     - A read selected for issue in the compare cycle counts as issued, so
       the flip waits for its completion.
     - ``test=flip``, the protocol models (make model)
   * - LR-1
     - Run S14 filled 50.7% of a 149.04 x 115.02 um outline (17,143 um2)
       where the specification asks for 52%, so every slice, and the die,
       was larger than the outline that 52% gives.
     - high
     - The outline is 145.584 x 114.48 um (16,666 um2, aspect 1.27), derived
       in *Floorplan*, section "Slice outline", within the specification's
       goal of 16,700 um2; the die is 634.176 x 309.96 um. The hold buffers
       on the scan links, which had filled about 4% of the rows, went with
       chains reordered by clock leaf after the tree (7,221 to 3,845 at the
       tree stage, runs S15 and S20).
     - sign-off's ``goals`` (``die_area_um2``) and the floorplan check, runs
       S20 and T16
   * - LR-2
     - The specification puts the pass-through bus's three register stages on
       the spine. The layout held the outer stages in the west and east
       margins beside the south row and the centre stage in the channel
       between slices 1 and 2, with the bus and its pins along the south row.
     - high
     - All three stages stand in regions along the spine's south edge (west
       end, west of the sensor's keep-out, east end), the pins in the 60 um
       below the spine on both edges, and the bus runs over the south row
       between the stages (*Floorplan*, section "Pass-through bus").
     - the pass-through latency check on the routed netlist and the sensor
       check, run T16
   * - LR-3
     - Flat timing left 0.3 ps of setup at ``ing_data[107]``, an input with
       60% of the cycle. The path carried 120 ps of delay cells from hold
       repair at a 15 ps margin, and the slices' clock pins, aligned in 16 ps
       steps, were clocked 9.5 ps after the top's registers. The top's hold
       at ``mc3_wr_ready`` was +1.0 ps, and the slice's static drop 0.39%
       against 0.4%.
     - medium
     - The top repairs hold at 5 ps, the difference measured between flat
       and block timing being smaller; each slice's clock pin buffer takes
       the size that brings the pin nearest its target (within 1.1 ps); the
       slice's supply straps are centred on every register file.
     - flat timing and sign-off, runs S20 and T16
   * - LR-4
     - The top's four chains held 1,672 to 2,136 flops (T12), and shift time
       follows the longest.
     - medium
     - The chain that takes the control and sensor flops takes that many
       fewer core flops: 1,788 to 1,789 flops a chain.
     - the scan shift simulation, run T16
   * - LR-5
     - ``clk_ctrl`` reached its registers at 1,212 ps against 813 to 842 ps
       for ``clk_core`` (T12), so every path between the two gave up 370 ps
       of a shared edge.
     - medium
     - The divider and the control mux's core input move up the core tree
       after it is built and are balanced with the core registers; the
       divider's data loads and the mux's shift-mode input get buffers of
       their own (*Clocking*, section "Clock trees").
     - the clock report, run T16
   * - LR-6
     - Two slice mutants (lookup rate) and three top mutants survived.
     - medium
     - The lookup rate is stated in *Interface* and checked in
       ``test=basic``, which kills both slice mutants. The top's clock-gate
       inversion loads the same values half a cycle early into a free entry,
       which no port shows at zero delay, and the bench may not look inside
       the design, so it stays listed. The other two only change an
       arbitration order that *Interface* leaves free.
     - sign-off's ``mutants`` check at both levels
   * - FP-1
     - The plan blocked signal routing over the sensor on M1 to M7 but said
       nothing of the power grid, whose M6 and M7 straps run every 5.4 um and
       would cross the sensor ten times on each layer.
     - medium
     - The blockage holds the grid too: pdngen stops its straps at it, and
       no row lies in the keep-out; the plan now says so. No supply shape
       below M8 lies over the sensor.
     - the sensor check (supply shapes below M8 over the sensor), run T16
   * - FP-2
     - Each pass-through stage meets its 1,120 wires where they cross the
       spine's south edge. Over a 54 um region the centre stage has about
       1,160 vertical tracks there, mostly M7 over the slices, of which about
       870 are usable.
     - medium
     - The regions are 108 um wide (about 1,500 usable tracks for the centre
       stage) and 20 rows high.
     - the top's global and detailed routing, run T16
   * - FP-3
     - The control clock offset was taken against the latest core register,
       so moving the divider by it left the control registers after the core
       registers' mean, and buffers, which only delay, cannot close that.
     - low
     - The offset is taken between the two means, and the next earlier tree
       buffer is tried while the control registers still come late.
     - the clock report, run T16
   * - FP-4
     - 8,598.4 um2 of cells and SRAM over 16,509 um2 of rows is 52.08%.
     - low
     - The routed slice's own cells set the figure: 50.5% of the outline in
       run S16, after the scan links lost their hold buffers.
     - the floorplan check, run S20
   * - FP-5
     - The stage-to-stage distances in the plan (340 and 270 um) left out the
       wires' detour to their tracks over the south row; the worst wire is
       about 500 um.
     - low
     - The plan gives the distances between the regions and the detour;
       about 280 ps of buffered wire fits the cycle.
     - sign-off's setup check, run T16
   * - FP-6
     - The plan gave 680 pins in the spine's span of the west edge where the
       edge's 1,272 pins less the 560 of the pass-through leave 712.
     - low
     - Figure corrected.
     - none needed
   * - FP-7
     - The outline estimate adds up to 6,946 um2, not 6,940.
     - low
     - None: the estimate was replaced by routed figures.
     - none needed
   * - FP-8
     - A stage fills 35% of its rows, not 38%.
     - low
     - Figure corrected.
     - none needed
   * - FP-9
     - "Their ports leave them 60% of the cycle" holds only for the CXL
       controller's ports; the device cache's leave 50% and the control
       port's 55% of its own period.
     - low
     - Wording corrected to "at least half of the cycle".
     - none needed
   * - FP-10
     - 7,160 top scan flops alone take 2,610 um2, so the top's cells come to
       more than the plan's 3,000 um2.
     - low
     - Figure corrected to about 3,600 um2; the conclusion that the cells
       fill less than a tenth of the spine stands.
     - none needed
   * - LR-7
     - The integration notes gave the slice's budgets as one paragraph, with
       no driver, load or mode, and no run showed that one set holds for all
       eight placements.
     - medium
     - *Integration notes*, section "Port budgets": a table per port group
       for the slice and the top (percent and ns, driver, load, mode), and
       the worst slack per placement and port group from flat timing, both
       modes, generated by ``scripts/port_slack_table.py``.
     - flat timing of runs S22 and T24
   * - LR-8
     - The README's picture showed a sheet of routing, in which the slices,
       the spine, the stages and the sensor could not be told apart.
     - low
     - ``make pictures`` draws placement without wires, cells coloured by
       unit, the sensor's keep-out and the pin edges; the slice's picture
       shows its six SRAMs and their channels.
     - the pictures of runs S22 and T24
   * - LR-9
     - The planted faults of the project's own checks were made inside the
       check scripts, and sign-off's faults check read "not applicable".
     - low
     - Each fault is a test input in ``tests/cases/``; 17 are judged by
       sign-off's faults check, flat timing's by make alone.
     - sign-off's ``faults`` check (4 at the slice, 13 at the top)
   * - RB-1
     - A clock net below the slice's ingress data clock gate, one buffer to
       four along the crowded pin edge, was routed 310 um for a span of
       109 um; 361 ingress registers then missed hold by up to 55 ps in
       sign-off, while the flow's ECO read hold met.
     - high
     - Before global routing, each clock net of both levels is bounded to
       1.25 times its pins' span and at least the span plus 20 um
       (*Specification*, section "Clock trees").
     - slice runs S21 and S22 (sign-off slack and clocks pass)
   * - RB-2
     - With both corners loaded, the flow takes as the port budgets'
       reference a register near the mean of both corners, which at the fast
       corner can lie far from that corner's mean (238.5 against 179.0 ps in
       the slice's first rebuild), so the flow's hold at the ports differs
       from sign-off's, which times one corner at a time.
     - medium
     - Not mended in the flow. Sign-off judges each level one corner at a
       time, and the miss that the difference hid was mended at its cause
       (RB-1). Listed in the README's open items.
     - sign-off's ``slack`` check of each level
   * - RB-3
     - The memory controllers' write readys run from the top's pins straight
       into the slices. At the fast corner the slice's model wants a ready
       139.7 ps after its clock pin for hold, so the top pads it with about
       70 ps of delay cells, and at the slow corner the same path misses
       setup (-24.4 ps flat on the router's parasitics, run T24).
     - medium
     - Open: the window between the slice's hold arc and the top's 35%
       input budget has to widen, in the slice or in the budgets; the slices'
       clock aim only moves the miss between setup and hold (run T23).
     - flat timing (``signoff/pending``, row ``flat_timing_func``)
   * - SC-1
     - SENS_CTRL written 0x00 and then 0x51 back to back leaves the enable
       at 0 for about four ``clk_ctrl`` cycles, shorter than a sensor cycle.
       The sensor side often never saw the 0, kept select 2, and the next
       code of select 2 set SENS_CODE.arrived after the write of select 5.
     - high
     - The enable toward the sensor changes only when the sensor side's
       enable, returned through a synchronizer, agrees with it. The select
       is loaded as that enable rises, and codes are dropped after an
       enable write until the sensor side has taken the new select
       (*Interface*, section "Sensor").
     - ``test=sensor_select``, sign-off's ``crossings`` check (run T25)
   * - TM-1
     - Slice 4 is disabled for a bias-table move while the host writes to
       it. A write steered to the slice in the cycles before its ready fell
       reaches the slice's input register after a STATUS read has already
       shown empty = 1, so software writes the new base and the enable, and
       the enable's apply finds the slice not empty. The slice ignores it and
       stays disabled for good, and every later request to it waits in the
       top's port register.
     - high
     - The top reports STATUS.empty = 0 from the APPLY write until 8 core
       cycles after the slice's apply, by which time every request steered
       before the ready fell is inside the slice (*Interface*, section
       "Applying a configuration"). Assertions in ``ntw_top`` check that a
       request steered after the ready fell lies inside that window.
     - ``test=table_move``
