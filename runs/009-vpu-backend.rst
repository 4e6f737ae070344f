Top clock tree, routing, GDS and first full sign-off
===================================================

The top went from its detailed placement (run 006) through the clock tree,
routing with repair on the routed design, fill and the GDS merge with the
routed lane (run 008) and the load buffers. Slack in the flow is the router's
own timer at the slow corner with the long-life derates, aimed at the
sign-off's reading. Sign-off figures are from ``build/signoff/vpu``.

Clock tree
----------

The tree builder balances the spine's 7,641 flops and 1,247 clock gates
against the lanes' insertion, which it reads from the lane's timing view. With
a skew bound of 0.15 ns it built 943 buffers in up to 11 levels:

.. code-block:: text

   Latency 616.9 - 1893.9 ps, skew 1277.0 ps, largest slew at a register 179.7 ps
   By the timer the registers of clk lie 575.4 ps apart, over all ways and edges, derates included.

The low end of that range is the lanes' clk pins, whose own tree adds about
1.1 ns behind them. The 705 nets that reach no register or load buffer, the
lanes' clk nets included, carry the double-width rule and are held to Metal4
and Metal5. The antenna diodes beside the lanes' clk pins stay on the root
after the tree is built, so the stage moves them to their lanes' nets.

The load buffers' read data binds (6.06 ns aged). Each macro's clock pin is
moved one level up the tree, ahead of its leaf buffer. Two levels were tried:
the read gained more, but the unit's spread over every register and macro
clock pin rose to 0.79 ns against the 0.7 ns limit.

What sign-off found
-------------------

Partial sign-off runs (slack, electrical, clocks) between the builds showed
what the router's timer does not:

- Long routed nets read far slower at the sign-off. A reset branch of 1.6 mm
  behind a 2x buffer had 0.37 ns of slew in the flow and 2.42 ns at the
  sign-off. The clock tree stage now buffers nets of over 500 um, and the
  design repairs keep 45% of the slew limit in hand. After routing, each
  buffer or inverter that drives a routed net of over 1.3 mm becomes the 16x
  cell of its kind (27 cells), with only those cells free to move.
- The routed setup misses ran 0.3 to 0.45 ns worse than the flow's figures.
  The stages now time with the sign-off aim of the layout tool (coupling
  left out), repair setup with 0.4 ns in hand on global routes and 0.5 ns on
  the routed design.
- The load buffers' Liberty states the read data pins' capacitance limit in
  farads, read as zero by the router's timer, so 168 pins had 1x buffers.
  The stages read the corrected copies that the lane's flow makes.
- Timing repair rebuilt logic so that ``sres_ready`` went straight into an
  inverter, with no port buffer. The nets between ports and their buffers are
  now kept as they are (scan inputs aside, which need hold buffers).
- The clock gates' test pins had 1.3 ns slews, since the test pins are held
  by case analysis. The design repairs lift it, as the placement does.

============================ ============ ===========
Sign-off figure              first build  final
============================ ============ ===========
worst setup slack (slow)     -0.374 ns    +0.063 ns
setup endpoints missing      61           0
worst hold slack (fast)      -0.215 ns    +0.082 ns
pins over the slew limit     115          0
============================ ============ ===========

The first build ran with the lane's placed views at the typical and fast
corners, so part of its hold figure is theirs.

Routing
-------

Signals use Metal2 to Metal5. Global routing ends with 2 congested gcells by
the load buffer stacks, and detailed routing with no marker. The wire comes
to 4.11 m with 385,193 vias. No antenna violation is left after the repair on
global routes, with the diodes beside the lanes' pins from run 004.

An early build routed with 2,118 Metal5 spacing markers on the supply, where
the Metal5 straps passed the rails' via stacks, as in the lane (run 007). The
grid now centres the straps between the rails, and the top routes clean.

Clock trunk
-----------

The trunk report counts 97.89% of 85,434 um of trunk on Metal4 and Metal5 at
double width. Of the 1,806 um that falls short, 1,783 um is Metal4 and Metal5
at single width within 2 um of a trunk net's pin (the ways into clock gates
and buffers), which the report counts as trunk because it takes only layers
below Metal4 as pin access. The other 23 um lies on four nets, where the
router tapered the rule between the straps over the load buffer stacks.

First full sign-off
-------------------

The first full run (``signoff run signoff/vpu.toml -j 5``) read the layout of
this record. Timing, electrical, clocks, routing, antenna, placement, macros,
power and ir passed, with +0.063 ns of setup and +0.082 ns of hold. It failed
on these:

- grid: 107,898 supply pins of fill cells on no net. The stages kept every
  port net as it was so that repair would not bypass the port buffers, and
  that took in VDD and VSS, which ``global_connect`` then passes over. The
  stages now leave the supplies out.
- structure: the configuration slave's constant responses and 15 unread
  inputs, not yet listed as allowed.
- lvs: the lane inside the top is not compared, since no passing sign-off of
  the lane on its GDS exists yet.
- gatesim: every run stops at the lane's ``replay_share`` assertion, on the
  synthesized netlist too.

Not checked
-----------

The fix of the fill cells' supplies is in the scripts, but the layout was
not rebuilt and signed off again before this record. When this record was
written the run had gone 43 minutes and had not yet reported drc, mutants,
levels, goals, faults and record, so no verdict is given here. Levels can't
pass until the lane has a passing run of its own.

Flat timing of the unit with the lanes' netlists, and the trunk share with
pin access taken on every layer.
