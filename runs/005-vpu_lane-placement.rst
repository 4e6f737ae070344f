Lane placement: timing-driven global placement and density
===========================================================

The lane was taken from its committed RTL through floorplan, grid, scan swap,
global placement, scan stitch and detailed placement. Slack is at the slow
corner with the long-life derates, 0.23 ns of uncertainty and an ideal clock.

Cause
-----

The first placement of the real lane missed by 2.16 ns. Its worst paths ran
from the banks' capture registers into the operand correctors, and the cells
of one bank's logic were spread between the banks, far from the pin channel
that feeds them. A second attempt at a placement density of 0.62 still missed
by 0.69 ns, with 1.67 ns slews on the longest bank buses.

Fix
---

Global placement now estimates the clock tree that is still to be built, so
it times the ports and the SRAM pins against it, and runs at a density of
0.55. A final repair follows the timing repair. Fencing the capture registers
into the pin channels was tried and dropped, because it cost 0.5 ns. The
TopMetal1 pitch went from 50.4 um to 25.2 um, which took the estimated worst
drop from 1.29% to 0.43%. Metal5 straps are 1.4 um wide, because the grid
generator failed at 1.6 um.

======================= =========== ===========
Figure                  before      after
======================= =========== ===========
worst setup slack       -2.16 ns    +0.138 ns
total negative slack    large       0
utilization (plan)      56.1%       56.5%
cells                   22,900      23,610
======================= =========== ===========

The worst path is now bank 1's SRAM read into its capture register, the path
that the timing budget of the specification predicted as binding. Seeds 2 and
3 gave +0.229 and +0.433 ns. Eight chains of 341 and 340 flops were stitched.
The drop figures are estimates at placement with default activity (0.30% on
VDD and 0.41% on VSS against the lane's 1.5% share), not the sign-off's.

Not checked here: hold, the clock tree, routing and any figure after routing.
