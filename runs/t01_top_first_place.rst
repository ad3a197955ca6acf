================================
First placement of the top (T01)
================================

The top (commit 60a659c) was synthesized with the slice and the sensor as
black boxes, 22,072 cells of its own and 7,148 registers, and placed on the
die of 648.0 x 311.04 um with the slices' abstract and timing views written
from the placed slice of run S03. The top's own check passed
on the legalized placement::

    PASS keepout: no cell within 10.0 um of the sensor
    PASS analog: sensor pin VDDA on net VDDA with 16 vias
    PASS cells: 52117 cells, none over a slice row
    PASS pins: 7509 ports on their planned sides and layers
    check_top: all passed

Setup at the slow corner, from the flow's reports::

    global place    wns max 0.00     (worst slack +95.0 in an earlier run)
    detailed place  wns max -33.49   tns max -48.26

Placement varied by about 50 ps of worst slack between runs with the same
inputs on the stand-in slice. The slice boundary is timed with the placed
slice's view, so paths inside the slices are not part of these figures. No
clock tree, routing or IR analysis was run.
