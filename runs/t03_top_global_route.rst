===========================================
First global route of the top (T03)
===========================================

The placed top of run T02 was taken through the clock tree (without timing
repair, since the port budgets are not yet rebased on the built tree) and
global routing, to check row DR-10 of the design review.

The first attempt stopped at pin access::

    [ERROR DRT-0073] No access point for u_slice2/cpl_valid (ntw_slice).
    4600 pins have none ... Fixed metal, fill, blockages, neighbours or the
    die's edge shut them in.

The slice's abstract had been written with every occupied layer bloated into
an obstruction, which covered its own pins. Written without the bloat (the
placed slice has no signal wiring yet), the pins are reached, and global
routing completes with overflow::

    [INFO GRT-9010] 1703 gcell edges exceed the adjusted capacity by 1836 tracks; all have free tracks.

Of the 981 congested gcells in the report, 914 lie at x < 50 um, in the west
margin between y = 80 and 220 um, almost all horizontal congestion. The
west edge carries about 1,700 pins (ingress, pass-through, completions,
control, scan) spread over the whole height of the die. Pins beside the slice
rows must come into the 16.2 um margin and turn toward the spine there, and
the margin has far fewer vertical tracks than those wires need. A second
run with the west and east port regions reaching 30 um into the spine made it
worse (5578 tracks over, 2530 gcells at x < 50 um), so it was taken back.

The fix that follows from this is to place the west and east pins within the
spine's height (70.2 um holds about 2,500 pin sites on M4 and M6), so that the
buses enter the spine straight. It is left to the routing stage: DR-10 stays
open until the top routes globally without overflow.
