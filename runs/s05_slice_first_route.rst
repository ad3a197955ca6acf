=====================================
First routed slice (S05)
=====================================

The slice of run S04 was taken through the clock tree, global and detailed
routing, fill and an ECO stage on the routed database, and its timing,
electrical and clock checks were run by sign-off (``--only
slack,electrical,clocks``). The outline was still 145.8 x 115.02 um.

Clock tree. The tree builder first put the six SRAMs on a tree of their own,
and hold repair after the tree took 5,843 buffers (+5.9% of cell area). With
the SRAM clock pins taken off the net before the tree and hung on the
register tree after it, 2,460 were enough. The tree itself::

    Latency 325.4 - 354.4 ps, skew 29.0 ps, largest slew at a register 37.5 ps

Routing. Global routing left 2,632 tracks over on 2,164 gcell edges, almost
all horizontal, above the bias SRAMs near the inner edge and between the
SRAMs and the register files. Detailed routing ended with no violation.

Timing of the flow's extraction, and after the ECO stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - routed
     - -22.6
     - -99.0
     - +2.7
   * - after the ECO
     - -11.9
     - -11.9
     - +10.2

Sign-off's lines::

    fail setup/func/SS: -0.021071 ns (at least 0), ing_valid to u_in_data_gate.u_cell/ENA
    fail slew/func/SS: 87 pins over; worst u_merge.g_contents[30].g_tag[0].u_tag_gate.u_cell/SE 0.4408 ns (at most 0.32)
    fail slew/func/TT: 117.09 ps (at most 60), u_tracker.lookup_page[0]$_DFF_P_/CLK; 42 of 8334 pins over

The project's floorplan check of the routed slice found 52.7% utilization
against the specification's 52%.

Causes and fixes, all in run S06:

- The clock gate of the input data register takes ``ing_valid`` straight
  from its port, and the gate is clocked about 180 ps before the registers
  behind it. The tree builder may now copy clock gates, so that each copy
  sits lower in the tree.
- The scan enable was held at 0 by case analysis in the flow, so repair never
  saw its net, which drives the clock gates' test enables. The layout
  constraints now leave it free (its own paths untimed, since sign-off holds
  it constant in both modes).
- A register file hung on a leaf 14 um away loaded that leaf with its two
  clock pins. Each SRAM now gets a leaf buffer of its own beside its pins.
- The slice is 3.24 um wider (149.04 um), taken from the channels between
  slices (now 6.48 um).
