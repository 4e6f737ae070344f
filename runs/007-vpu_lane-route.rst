Lane clock tree, routing and repair on the routed design
========================================================

The lane went from its detailed placement (run 005) through the clock tree,
global and detailed routing, a repair on the routed design and fill. Slack is
at the slow corner with the long-life derates, from the extracted routed lane
unless said otherwise.

Clock tree
----------

The tree builder bounds skew only when asked. Without a bound it left 416 ps
of skew between the registers. With a bound of 0.15 ns and a sink slew aim of
0.22 ns it built seven levels of 347 buffers of the three largest sizes, at
most eight sinks a leaf:

.. code-block:: text

   Latency 1175.3 - 1334.4 ps, skew 159.1 ps, largest slew at a register 172.5 ps
   By the timer the registers of clk lie 382.6 ps apart, over all ways and edges, derates included.

That is 1.50 ns of insertion with the aging derate, against the 2.2 ns of the
plan. The clock gates are reached about 0.64 ns ahead of the registers. The
295 nets that reach no register or bank, from the root to the last buffers and
clock gates ahead of the leaves, carry the double-width rule and are held to
Metal4 and Metal5. Trunk wire by layer, from the final DEF:

=========== ============ ========
Layer       with rule    taper
=========== ============ ========
Metal2      0            78 um
Metal3      3 um         120 um
Metal4      16,967 um    459 um
Metal5      21,580 um    128 um
=========== ============ ========

The taper is the way into the pins, where the rule gives way. Without the
per-net layer setting the nets into the clock gates put 18% of the trunk wire
on Metal2 and Metal3, since the plain clock layer setting leaves out nets that
reach a clock pin.

Repair on global routes
-----------------------

With no repair after the global route, the worst setup slack there was
-0.04 ns. A repair followed by the usual update of the routes rerouted the
neighbours of each repaired net, and some of those went round the banks (up
to 7.7 times their span). Slack fell to -3.0 ns. A full second route, a second
repair and letting the congestion stand did no better. The route stage
therefore repairs only antennas, and timing waits for the routed design,
where rounds that lose slack are taken back.

The banks' read data limit
--------------------------

The routed lane then missed by 0.30 ns, mostly from the banks' read data into
their capture registers:

.. code-block:: text

   5.9520    7.2746 ^ g_bank[1].u_bank.u_sram.u_macro/A_DOUT[9]
   0.9745    8.2492 ^ rebuffer1674/X (sg13g2_buf_1)      190 fF, 1.20 ns slew
  -0.5962    7.9455   library setup time

The banks' Liberty gives A_DOUT a capacitance limit of ``6.4e-14`` in a
library whose unit is the picofarad. The router's timer reads that as zero,
so every repair put the smallest buffer at each pin and never sized it up
(168 pins over their limit at every stage). The sign-off reads 64 fF. The
back-end stages now read a copy of the bank views with the limit written as
0.064 pF. The routed slack went from -0.313 ns to -0.032 ns, and to
+0.112 ns after the routed repair.

Sign-off against the flow
-------------------------

The sign-off (run 008, and partial checks between the builds) found what the
router's timer does not show, and the stages were changed for each:

- 512 buffers and inverters on tie nets, put in by timing repair during
  placement. The timer computes no slew on a constant net, and one tree
  reached 1.9 ns. The clock tree stage now removes such trees and gives each
  load its own tie cell.
- Far-end slews on long nets round the banks, 1.73 ns at the sign-off where
  the router read 0.66 ns. The design repairs keep 40% of the slew limit in
  hand.
- The clock gates' test pins at 2.04 ns, and six scan inputs without a buffer
  at their pins. The test pins' trees are repaired with their case analysis
  lifted, and each input port without a buffer gets one.
- Hold misses of 5 to 14 ps at the fast corner, on scan paths between the
  banks. The hold margin went from 0.03 ns to 0.1 ns, and the routed repair
  aims 0.25 ns past setup for the sign-off's 12% wider spread of wire
  capacitance.

=============================== =========== ===========
Sign-off figure                 first run   second run
=============================== =========== ===========
worst setup slack (slow)        -0.232 ns   +0.096 ns
setup endpoints missing         20          0
worst hold slack (fast)         -0.014 ns   +0.020 ns
pins over the slew limit        29          0
=============================== =========== ===========

Grid spacing markers
--------------------

Detailed routing ends with 984 Metal5 spacing markers, all on VDD, where each
Metal5 strap meets the rail via stacks under a TopMetal1 strap. The sign-off's
DRC finds the same 984 as M5.b:

.. code-block:: text

   Violations left: 984 Metal Spacing on Metal5.
     1 at ( 15.82 15.43 ) - ( 18.98 15.61 ): pins or wires hemmed in by obstructions or supply wires

The grid generator takes a strap's offset to its centre line, so the offset of
3.5 rows less half the strap width puts each strap's lower edge 0.18 um above
the Metal5 pad of the rail via below it (M5.b asks 0.21 um). An offset of
3.5 rows centres the straps between the rails. With that one change in a copy
of the grid script the same flow routed with no marker. The grid script is
unchanged here.

Not checked
-----------

Flat timing of the lane inside the top, and the lane's views against it.
