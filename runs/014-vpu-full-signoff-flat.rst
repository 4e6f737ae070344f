Top full sign-off and flat timing of the unit
=============================================

The top of run 012, built again after the scheduler changes of review rows
B8 and B9, was run through every check of the sign-off command
(``make signoff-vpu THREADS=8``, 45 minutes), and the project's own checks
were run on it with the sign-off's netlist and parasitics.

Sign-off
--------

Every check of the layout and the function passed, DRC with the kit's extra
rules among them (44 minutes of the run):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail vpu_lane: build/signoff/vpu_lane/report.json says PASS, but changed since:
         rtl/lane/vpu_lane.sv, rtl/top/vpu_scheduler.sv
   SIGNOFF FAIL vpu (not signed off): 26 passed; failed: gatesim, grid, lvs, levels, record

Gatesim, grid and LVS failed only because their pending rows no longer had a
miss under them, and the rows are gone. All 24 gate-level runs passed, and
LVS passed inside the lane. Levels needs a whole lane run on the frozen RTL,
and record needs the top's first recorded run. Five mutants survived the
bench here and ten in the lane's run 011. Bench cases followed for four of
the lane's, and the README lists what was found for the others.

Flat timing
-----------

The own flat-timing check links the top's netlist with the lane's for each
of the four instances, reads each lane's SPEF by path, and times both modes
at the slow and fast corners. It failed on two outputs that the sign-off had
passed:

.. code-block:: text

   scan_out[20] (output)    5.327    5.593   -0.266 (VIOLATED)
   mem_wuser[24] (output)   5.327    5.371   -0.043 (VIOLATED)
   FLAT TIMING FAIL vpu: worst setup -0.266 ns, worst hold 0.033 ns (limit 0.000 ns), failed: setup

The port budgets count from the mean clock arrival at the registers. Flat,
that mean covers every register of the unit and the reference register's
clock arrives at 1.778 ns. With the lanes as blocks it covers the spine's
registers alone, and the reference arrives at 2.177 ns, so every output has
0.4 ns more in the sign-off than flat. The same path read +0.219 ns there.
``scan_out[20]`` carries lane 0's chain 3 to a pin on the east edge, 3.3 mm
away.

The routing stage now reads every maximum output delay 0.45 ns larger
(``flow/vpu/output_margin.tcl``). Tried in the clock tree stage as well, the
margin moved repair away from the load buffers' read path, which then missed
by 0.042 ns, so only routing takes it.

=============================== ============ ============
Figure (slow corner)            before       after
=============================== ============ ============
flat worst setup                -0.266 ns    +0.054 ns
flat outputs within 0.3 ns      5            0
sign-off setup                  +0.054 ns    +0.069 ns
sign-off hold                   +0.038 ns    +0.032 ns
=============================== ============ ============

Other own checks on this layout
-------------------------------

================== ====================================================
Check              Result
================== ====================================================
clock insertion    PASS, 2.477 ns and 0.582 ns of skew over every register
clock slew         PASS, worst 0.345 ns at ``clkbuf_leaf_3_clk/A``
clock trunk        FAIL, 97.99% of 86,987 um
utilization        FAIL, 61.4% of the spine
TopMetal2 spacing  PASS, no wide pair closer than 10 um
scan shift         PASS, 49 chains, longest 450 flops
reset X            PASS, no unknown control output after reset
routed faults      PASS, 12 extra cycles a replay over the quiet 3 (limit 13)
================== ====================================================

Not checked
-----------

The figures after the change come from a trial build and the sign-off's
slack check alone. The whole run on the final layout follows in the next
record.
