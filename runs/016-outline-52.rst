Outline for 52% of the final layout, trunks by net, slew on routed wires
========================================================================

Run 015 signed both levels off, but the final layouts stood at 59.1% (lane)
and 61.5% (spine) against the 52% of the hand-off sheet, and the trunk report
read 98.31% and 97.95% against 100%. The specification's limits now hold the
die to at most 1,140,000 um2 for the lane and 6,800,000 um2 for the unit.
These runs were made in the working copy, each level's flow from its RTL to
the finish stage (lane about 75 s at 5 threads, top about 2 minutes at 8),
then the own utilization and trunk reports and ``signoff run --only
slack,electrical``. The last state is commit ``5041044``; its clean-checkout
sign-off is run 017.

Where the area comes from
-------------------------

``flow/checks/area_by_origin.py`` counts a final layout's cells by the step
that added them, from the instance names that the layout tool gives. The
synthesis row counts the synthesized cells at their synthesized size, the
scan and sizing rows what the flop swap and resizing added to them.

=============================== ================== ==================
Origin (um2, run 015 / run 016) vpu_lane           vpu (spine)
=============================== ================== ==================
synthesis                       290,086 / 292,403  590,455 / 590,578
scan flops (swap)               39,812 / 39,833    111,981 / 111,767
sizing                          876 / 991          3,304 / 2,609
port buffers                    1,720 / 1,720      4,600 / 4,469
clock tree                      11,521 / 11,966    26,124 / 26,467
setup repair                    34,261 / 26,621    66,679 / 58,553
hold repair                     4,834 / 2,226      9,154 / 16,105
slew, load and length repair    2,607 / 3,382      21,042 / 20,245
antenna diodes                  22 / 93            5,514 / 5,596
tie cells                       7,744 / 7,787      6,662 / 13,209
total                           393,607 / 387,162  845,536 / 849,618
=============================== ================== ==================

Synthesis and the scan swap are 84% of the lane and 83% of the spine, so
the outline has to follow the final area, not the synthesized one. What was
recovered: the lane's setup and hold repair fell by 10,000 um2 on the wider
outline, with the flow timing wires as the sign-off does (below). The top's tied resets had been
buffered into 1,390 buffers and inverters, which now go, and their 7,700
tied pins share 1,820 tie cells by neighbourhood (a tie cell for each pin had
taken 8,581 cells and 62,277 um2 in one trial). Four clock leaf buffers that
the early load-buffer clocks left without a load are removed. The top's hold
repair grew with the wider spine.

Outline
-------

The floorplans now take the scan netlist's area times the growth that a run
on the same outline measured, 12.0% in the lane and 18.6% at the top, and aim
at 51.5%. The lane keeps its 339 rows and grows in width; the unit follows
from four lanes and its spine. Utilization is measured over the placement
rows, since the lanes' band and its channels carry no rows (the old figure
counted 8,500 um2 of channel as free area).

========================== ======================= =======================
Figure                     run 015                 run 016
========================== ======================= =======================
lane die                   796.32 x 1,288.98 um    869.76 x 1,288.98 um
lane die area              1,026,437 um2           1,121,103 um2
lane utilization (rows)    60.2% (59.1% old)       51.8%
unit die                   3,334.56 x 1,814.40 um  3,628.32 x 1,855.98 um
unit die area              6,050,232 um2           6,734,089 um2
spine utilization (rows)   61.9% (61.5% old)       51.1%
aspect                     1.84 to 1               1.95 to 1
========================== ======================= =======================

Timing on the new outline
-------------------------

The first lane on the wider outline missed the slew limit at the sign-off on
seven pins (1.27 ns at ``load_slew7183/A``), all on nets that run from the
datapath round the bank stack. Two causes were found. The lane's repair on the
routed design extracted with the nominal rules, and now takes the maximum-RC
copy that the top's repair reads. And every flow session sources the kit's RC
settings, which write 2 ohm vias (the technology LEF says 20) and their own
metal resistance into the database's layers, where the extraction then finds
them: a 520 um net read under 1.2 ns in the flow and 1.33 ns at the sign-off,
and 1.33 ns in a session that restores the LEF's resistance
(``flow/common/lef_rc.tcl``). The repair on routed wires also narrows its own
slew margin to 8% where a wider one would take in many pins, so a last design
repair on the maximum-RC extraction now follows it
(``flow/common/slew_repair.tcl``).

At the top the first outline missed setup at the load-buffer read path by
0.234 ns (``g_lane[2]`` ``A_DOUT[30]`` to ``ld_word[114]``, two repair
inverters placed 365 um apart on a one-load net). After the resistance fix the
top's own repair read its worst path within 6 ps of the sign-off (+0.049
against +0.055 ns), and the read path met. A later trial failed the slew limit at 1.38 ns on six tied reset
pins (``cm_seq_q[28]$_DFF_P_/RESET_B``) behind a buffer tree on a constant
net, which the router's timer gives no slew; such trees now go after routing
as they did in the lane's clock tree stage.

================================ ============== ==============
Sign-off, slack and electrical   vpu_lane       vpu
================================ ============== ==============
setup, run 015                   +0.102 ns      +0.069 ns
hold, run 015                    +0.033 ns      +0.032 ns
setup, run 016                   +0.268 ns      +0.055 ns
hold, run 016                    +0.049 ns      +0.111 ns
slew, capacitance, fanout        pass           pass
================================ ============== ==============

Clock trunks
------------

The report now splits each trunk net's wire into the double-width rule, pin
access, narrow metal inside the net's own wide wire or via pads, and off the
rule, and lists every off-rule segment with its place (the specification
defines pin access: 3 um from a cell or block pin, 5 um from the port). On
the run-015 layouts that split gave 99.92% (lane) and 99.94% (top): nearly
all of the old report's single-width Metal4 lay in pin access. Three fixes
were tried on what remained:

1. The clock port was a 0.2 um Metal4 pin, and the router drew the 5 to 9 um
   from it to the root buffer at the default width. The pin is now as wide as
   the rule and the root buffer stands in the first row over it. This cleared
   the port at both levels.
2. The lane's router ran trunks up the banks' east edges on Metal4, within
   the rule's spacing of the banks, and narrowed them there (68 um on
   ``clknet_leaf_101_clk``). A 2 um routing keep-out along each bank edge
   cleared them, but the banks' pins and the nets round the stack lost their
   tracks: setup fell to -3.35 ns at the flow's own timer, and the trial was
   dropped.
3. After the last repair, every trunk net with narrowed Metal4 or Metal5 away
   from its pins loses its wires and is routed again, up to three rounds
   (``flow/common/trunk_reroute.tcl``). In the lane this took the off-rule
   wire from 68 um to 1.3 um. At the top the same few nets come back each
   round: the router jogs a horizontal Metal5 trunk by one to three tracks
   with a short wrong-way piece at the default width.

.. code-block:: text

   CLOCK TRUNK FAIL vpu_lane: 99.996 % of 33638.1 um on Metal4 and Metal5 at twice the minimum width, 2 off-rule segments outside pin access (required 100 %)
   CLOCK TRUNK FAIL vpu: 99.981 % of 86742.1 um on Metal4 and Metal5 at twice the minimum width, 44 off-rule segments outside pin access (required 100 %)

The trunk target stays listed in ``signoff/pending`` with these figures: 1.3
um in the lane (one jog on ``clknet_leaf_101_clk``) and 16.1 um at the top
(44 jog pieces of 0.01 to 1.2 um on 7 nets, ``clknet_3_0_0_clk`` the
largest at 5.4 um). The report fails on the reference layouts, and its bad
input (a Metal2 and single-width Metal4 trunk) still fails with 0.000%.

Not done
--------

The top's jogs were not traced to the shapes that force them. Metal fill and
the kit's density rules were not checked.
