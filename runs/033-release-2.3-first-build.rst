Release 2.3, first build: the lane's outline and two clock pins at the top
==========================================================================

Release 2.3 is release 2.2's function with SWEEP_DONE in the RTL and five
repairs of the RTL: the write buffer's room for commits beside scrub
write-backs, register-file error counts of several words in one cycle, stolen
scrub frames in a memory stream, the spine's rule for the frame in progress
and the lane's replay check, and the store check in the hard fault. It is
laid out again from the RTL at both levels. A clean checkout of ``5fb044f``
with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` from 05:41 UTC on 2026-12-27.

The lane failed one goal, and the top one item of the clocks check:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           die_width_um/max: 870.72 (at most 868.81)
   SIGNOFF FAIL vpu_lane (not signed off): 28 passed; failed: goals
   FAIL  clocks       11 of 13 items passed, 556 s
           fail slew/func/typ_1p20V_25C: 203.7 ps (at most 150), u_lsu.u_buffer.ld_word[45]$_DFFE_PP_/CLK; 2 of 7766 pins over

The lane's outline
------------------

The lane's floorplan sizes its width from the synthesized cell area, for
51.5% utilization of the final layout at the fixed height of 339 rows. The
repairs add 95 cells and 17 flops to the lane (19,299 synthesized against
19,204), and the width came out at 870.72 um against release 2.1's 868.80 um.
The top's width follows from the lanes', 3,632.16 um against 3,624.48 um, at
the same height. The goals held release 2.1's outline, since a metal-only
change had to keep it. A build from the RTL is sized by its floorplans, so
the goals now hold release 2.3's outline (``7b34acd``); the die stays within
the 1,140,000 and 6,800,000 um2 of the requirements (1,122,341 and
6,755,068 um2).

Two clock pins at the top
-------------------------

Both failing pins hang on one leaf net, ``clockgate$_672_leaf_clk``, a gate
cluster of two load-buffer flops. The flops sit 18 um apart in x and 102 um
apart in y, inside the cluster's 120 um span, but on either side of the load
buffer macro of lane 1 (``u_lsu.u_buffer.g_lane[1].u_sram.u_macro``, x from
867 to 1,652 um). The router took the net round the macro's west end on
Metal5, about 790 um of wire, and the pin read 203.7 ps at the typical
corner. The cluster rule judges load by the half perimeter of the flops'
places, which knows no macro.

The gate clusters now split any cluster whose box overlaps a macro
(``d05a1d5``). The lane's clusters do not change: its build in a second
checkout with the rule gave the same final DEF, byte for byte
(MD5 ``c3f576f4``). The top's clustering made 359 gate copies where it had
made 357, and 666 leaf buffers where it had made 668. That top, laid out in
the second checkout, passed the clocks check alone
(``signoff run --only clocks``):

.. code-block:: text

   pass slew/func/typ_1p20V_25C 121.08 ps (at most 150), u_lsu.u_buffer.fifo_word[3][117]$_DFFE_PP_/CLK; 0 of 7766 pins over

Run 034 builds and signs off both levels with both changes from a clean
checkout.
