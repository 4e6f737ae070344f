First full sign-off of the lane
===============================

The routed lane of run 007 was signed off in full, in both modes at every
corner (``signoff run signoff/vpu_lane.toml -j 6``). The first run failed
setup, hold and the slew limit, which the router's timer had read as met.
The stages were changed as run 007 describes, the lane was built again from
its netlist, and a second full run was recorded in ``runs/signoff.csv``.

First run
---------

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 29 pins over; worst rebuffer810/A 1.92 ns (at most 1.2)
   fail setup/func/slow_1p08V_125C: -0.23162 ns, read1_row[3]$_DFF_P_/Q to
        g_bank[2].u_bank.u_sram.u_macro/A_DIN[19]; 20 of 6144 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.01386 ns, g_bank[2].u_bank.u_buffer.entry_row[0][6]$_DFFE_PP_/Q to
        g_bank[3].u_bank.u_buffer.entry_row[0][6]$_DFFE_PP_/SCD; 2 of 6144 endpoints miss
   fail rule/M5.b: 984 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.'
   SIGNOFF FAIL vpu_lane (not signed off): 21 passed; failed: bench, coverage, gatesim, drc, slack, electrical, record

A check of an earlier layout, before the banks' read data limit was read in
picofarads, had also shown six scan inputs with no buffer at their pins and 50
clock gate test pins at 2.04 ns.

Second run
----------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  drc          3 of 4 items passed
   SIGNOFF FAIL vpu_lane (not signed off): 25 passed; failed: gatesim, drc; open: mutants

================================ ============= =============
Figure                           first run     second run
================================ ============= =============
worst setup slack (slow, func)   -0.232 ns     +0.096 ns
worst hold slack (fast)          -0.014 ns     +0.020 ns
pins over the slew limit         29            0
M5.b markers                     984           984
cell area                        390,590 um2   391,141 um2
wire length                      1,683 mm      1,616 mm
power (typical)                  38.3 mW       38.2 mW
================================ ============= =============

Every gate-level run, of the synthesized netlist and of the routed one alike,
stops at the scheduler's ``rewind_in_time`` assertion from the seed2, seed3
and all-ones start states, so the layout is not their cause. The M5.b markers
are the grid's (run 007). Both stand in ``signoff/pending``. The mutant check
caught 25 of 30 (83.3%, 85% needed), under its existing pending row.

Not checked
-----------

Density, which the configuration does not ask for, and the lane inside the
top.
