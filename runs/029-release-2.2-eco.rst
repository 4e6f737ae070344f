Release 2.2: the metal-only ECO on release 2.1's routed top
===========================================================

Release 2.2 (IRQ_STATUS.SWEEP_DONE, ID 0x4B570003) was made on release 2.1's
routed top, which run 028 built and signed off from a clean checkout of
commit ``947958f``. The trials below ran in a working build of the same
commit, whose top is the same as run 028's; the last trial is the ECO as
committed. Each trial takes ten seconds: the stage reconnects 80 pins, times
the change, routes the touched nets and writes the layout, and the sign-off's
frozen, slack and electrical checks judge it in about two minutes.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 4 32 32 32

   * - #
     - Change
     - Result
     - Next
   * - 1
     - pins moved, touched nets routed again on any layer; the revision's open tie cell left without a net
     - frozen check: every layer from Metal1 to Metal5 changed, and one cell counted as removed
     - hold the routing to fewer layers; swap the two tie cells' nets
   * - 2
     - touched nets held to Metal2 and Metal3; revision cells swap nets
     - Metal4 and Via3 changed (touched nets lost their Metal4 runs), and Metal5 lost a trunk jog patch of ``clknet_leaf_173_clk``
     - put the trunk patches back after the route
   * - 3
     - nets that only gain a pin keep their wires; every other net held (dont_touch)
     - the same: the router routes every net whose pins change anew, and still shifted one held neighbour's Via3 aside
     - keep Metal2 and Metal3
   * - 4
     - only new nets held to Metal2 and Metal3
     - 60 nets rerouted instead of 93, but Metal5 and Via4 changed too
     - back to trial 3
   * - 5
     - trial 3 with the trunk patch step
     - frozen, slack passed; electrical: ``_08146_`` (a ``nor3_1``) at 1.47 ns of slew at the ``nand2`` in group 43, 430 um away
     - form the enable's write select in group 01, next to the decode
   * - 6
     - trial 5 with the select in group 01
     - frozen, electrical and slack passed; 96 nets rerouted
     - 

A review of the plan (rows E1 to E9 of the design review) then asked for the
paths through the drivers of the touched nets. Timed with the first estimate
(each touched net as the half perimeter of its pins at 0.2 fF/um), one of them,
``u_csr.g_pending[3].u_event.pending[31]``, read -0.021 ns before routing and
+0.135 ns on the routed extraction. Keeping each touched net's extracted
capacitance and adding the new branches, lumped, read -0.35 ns there, and
reading release 2.1's parasitics again after the edit, which leaves the new
branches out, read +0.97 ns on the sweep count's path that the extraction put
at +0.20 ns. The estimate at 0.173 fF/um, the figure of the spares' reach, is
within 0.07 ns of the routed extraction on every reported path, and the stage
now takes the estimates off before it routes.

Sign-off
--------

A clean checkout of commit ``1b8ae8d``, with a copy of run 028's build
folder, ran ``make eco-final`` and then ``make signoff-vpu_sweep_done
SIGNOFF_ARGS=--record THREADS=8`` (commit ``14dbac3``, which only makes that
target build the patched sources and their synthesis first). The clone's new
file dates had make rebuild some of release 2.1's stages; their final DEFs
came out byte for byte run 028's (lane and top). The ECO and its GDS took a
minute, the sign-off 51 minutes, 49 of them the DRC.

.. code-block:: text

   SIGNOFF FAIL vpu_sweep_done (not signed off): 30 passed; failed: faults; not applicable: lock, rebuilt, record
   fail scan_cut_spare: the command exited with 2 and did not print 'SCAN SHIFT FAIL vpu_sweep_done'
   figures: ... power_mw=157.96 setup_slack_ns=0.090672 hold_slack_ns=0.10125 ...

Every check passed but one fault entry: the scan check refused the cut chain
("SCAN SHIFT FAIL vpu: 49 chains, ... 1 failures"), but it names the design's
top, ``vpu``, and the entry expected ``vpu_sweep_done``. The entry now expects
``SCAN SHIFT FAIL vpu:`` (commit ``4aaba8d``), and the faults check alone then
passed, 4 of 4:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 255 s

The whole configuration was then signed off again in the release run (run
030), which runs every check and the release bars, and passed. A last
``make signoff-vpu_sweep_done THREADS=12`` in the same checkout after the
hand-off (commit ``be16b6b``, 51 minutes) passed 31 checks and ended in ERROR
on the faults check: the copy in which the sign-off plants its faults lacked
187 built files over 1 MB, since the hand-off had taken the project over 3 GB,
and the scan shift check could not run there even without its fault. That run
is not a pass; the configuration's SIGNOFF PASS is the release run's. The frozen check held the
change to its bounds: no cell added, removed, moved or resized, 94 nets
rerouted against the bound of 114, ports, pins, pin order, outline and base
layers unchanged, and Metal5, Via4 and the top metals unchanged. Equivalence
with the patched RTL's synthesis and the RTL check passed, as did LVS
against the lanes' own sign-off.

The own checks on the changed top:

.. code-block:: text

   FLAT TIMING PASS vpu_sweep_done: worst setup 0.090 ns, worst hold 0.054 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu_sweep_done: insertion 2.609 ns (limit 5.1 ns), skew 0.565 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_sweep_done: worst 0.362 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_sweep_done: 100.000 % of 85254.2 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_sweep_done: 51.6 % (863569 um2 of cells over 1674054 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_sweep_done: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 456 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 8 s
   ANTENNA STRICT PASS vpu_sweep_done: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu_sweep_done: 690 spares in 49 groups (1.54% of 44948 cells), farthest row point 232.9 um from a group (limit 250), in a channel 332.4 um (limit 1000)

The scan shift, reset X and routed faults checks name the design's top,
``vpu``; they ran on the changed top's netlist and the patched RTL.

Figures
-------

=============================== ====================== ======================
Figure                          Top, 2.1 (run 028)     Top, 2.2 (this run)
=============================== ====================== ======================
power, workload, with lanes     157.95 mW              157.96 mW
setup, slow corner              +0.170 ns              +0.091 ns
hold, every corner              +0.101 ns              +0.101 ns
flat timing, setup and hold     +0.230, +0.054 ns      +0.090, +0.054 ns
clock insertion, skew           2.609, 0.565 ns        2.609, 0.565 ns
IR drop                         0.028%                 0.028%
coverage, lines and branches    99.0%, 97.9%           99.0%, 97.9%
mutants, all and control        93%, 95%               93%, 95%
cells added, removed, moved     none                   0, 0, 0, resized 0
nets rerouted                                          94 (bound 114)
=============================== ====================== ======================

The unit's worst setup path fell from +0.170 to +0.091 ns. It is not a path
of the change but one behind it: the core reset's synchronizer flop
(``u_core_reset.stage2_n``) to ``u_lsu.u_buffer.fifo_valid[6][1]``. The change
took ``core_rst_n`` from that flop's own net, which gained three spare inputs
and their wires, so the flop now drives 119 fF at 0.75 ns of slew. The
signal search names the register's own net first; a buffered copy of the
same signal nearer the configuration registers would have left this path
alone. It still passes, and it was not changed again. The paths of the change
itself are in the ECO plan's timing table; the sign-off reads the sweep
count's path at no less than the unit's worst, +0.091 ns.

Not checked here: the release bars (run 030); timing of the change's paths
one by one on the sign-off's own extraction (the sign-off reports the worst
path of each group, and the flow's extraction is in the plan).
