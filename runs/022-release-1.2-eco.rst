Release 1.2: the correctable-error limit as an ECO on release 1.1's routed top
=============================================================================

Release 1.2 adds CE_LIMIT to the unit (*Knotweed-VPU interface*, Registers).
It was made as an ECO on release 1.1's routed top database, following the
plan in *Release 1.2: the correctable-error limit as an ECO*, and the lanes
did not change. A clean checkout of commit ``dde8b33`` ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8``. It built the lane and release 1.1's top
from their sources and signed both off, applied the ECO, signed off its
configuration (``signoff/vpu_ce_limit.toml``) and ran every own check on the
three layouts. Its sign-off steps took 135 minutes. Its last step, the own
checks, was stopped by a mistaken kill while the stricter antenna readings
of the two tops were running; ``make -j3 own-checks THREADS=4`` in the same
checkout then ran the checks that had not finished, in 18 minutes.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   SIGNOFF PASS vpu_ce_limit: 31 passed; not applicable: lock, rebuilt, record

Own checks on release 1.2's top (release 1.1's are those of run 021, again):

   FLAT TIMING PASS vpu_ce_limit: worst setup 0.111 ns, worst hold 0.085 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu_ce_limit: insertion 2.331 ns (limit 5.1 ns), skew 0.492 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_ce_limit: worst 0.284 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_ce_limit: 100.000 % of 87233.8 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_ce_limit: 51.6 % (858482 um2 of cells over 1662451 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_ce_limit: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 494 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 36 s
   ANTENNA STRICT PASS vpu_ce_limit: 0 violations over 31 rules, diodes counted where joined (limit 0)

The scan shift, reset X and routed fault checks name the top module (vpu);
these three lines are the runs on release 1.2's netlist and patched RTL and
bench. All 17 own checks of the lane and release 1.1's top passed again with
run 021's figures, so 27 of 27 passed. The faults checks planted and caught 7
faults in the lane, 8 in release 1.1's top and 4 in release 1.2's.

Release 1.1's DEFs and GDS came out byte for byte those of run 019, so
release 1.1 still builds and signs off from the same tree. The ECO's DEF and
GDS came out byte for byte those of the working build that the plan was
tried on.

Netlist change
--------------

The patched copy synthesized to 29,762 cells (release 1.1: 28,988) with 44
registers more. The derivation (``build/vpu_ce_limit/logs/derive.log``) found
165 points that differ from the released netlist: the 32 read data
registers, ``irq``, and the three input pins of each of the 44 new registers.
It copied 1,469 cells from the new netlist (the 44 registers, 44 tie cells for
their reset pins, 10 input buffers for the write data bits that release 1.1
left unread, and the logic), took 751 nets from the routed netlist by equal
logic, reconnected 33 pins, and removed 573 cells of release 1.1 that were
left without a load (the old read multiplexer and ``irq``'s cone).

The first derivation took a new net for a released one on equal values
alone: the new ``take && pending != 0`` for the released ``take``, which
differ only when a 32-bit count is zero, a value that even patterns never
draw. The sign-off's equivalence check then found IRQ_STATUS.CE_LIMIT's next
state wrong. Patterns with words mostly 0 or mostly 1, and a match by value
only between nets of the same registers and ports, mended it (review row E4).

The compare was built three ways before it met timing:

=============================================== ============ ======================================
Compare                                         Worst slack  Path
=============================================== ============ ======================================
counter's sum (after its adder) >= LIMIT        -0.91 ns     ``u_csr.tick_seen`` through ``take``,
                                                             the adder and the compare
pending >= LIMIT - kept                         -1.69 ns     ``csr_awvalid`` through the counter
                                                (placed)     write, a 33-bit subtraction, compare
pending against LIMIT - value, written or not   -1.49 ns     ``ce_limit`` through a 33-bit ripple
                                                             subtraction
sign of kept + pending - LIMIT, carry tree      +1.73 ns     ``csr_awvalid`` to IRQ_STATUS.CE_LIMIT
=============================================== ============ ======================================

The first three are the finish stage's own reports of working builds, the
last the sign-off's. Synthesis builds a plain subtraction or compare here as
a ripple chain, so the last one spells out the carry tree.

Layout
------

========== ==================================================================
Stage      Result
========== ==================================================================
apply      1,469 cells placed in free sites, none of release 1.1 moved
           (10 of them, the farthest 79 um, land more than 12 rows from
           their start place); 2,266 nets changed
clock      6 leaf buffers (``sg13g2_buf_4``) on ``clk_cfg``, five of 8
           registers and one of 4, each from a net above the leaves with
           fewer than 8 loads (one buffer placed 64 um from its group's
           centre); 13 nets changed
scan       44 flops into chain 0 after ``u_csr.u_slave.address_q[7]``,
           494 flops; 72 nets changed
repair     on placement estimates: 190 buffers for slew and fanout, and
           68 buffers, 738 sizings and rebuilt logic for setup, 386 cells in
           all; no hold repair needed; 706 nets changed
route      2,561 nets routed again, no diode needed, trunks mended; repair
           on the extracted wires changed nothing
finish     fill, database, DEF, netlist, SPEF; GDS merged with the lanes
========== ==================================================================

The sign-off's frozen check counted the change against release 1.1's DEF,
and the goals bound each count by the plan's rule:

================== ======= =============================================== =======
Figure             Count   Plan's rule                                     Bound
================== ======= =============================================== =======
cells_added        1,732   1,469 derived, 6 leaf buffers, 30% of 1,469     1,916
cells_removed      573     the 573 derived removals                        573
cells_resized      0       (reported)
cells_moved        0       none                                            0
nets_rerouted      3,637   1.5 times the 2,629 changed nets                3,944
================== ======= =============================================== =======

Worst paths through the new logic, from the sign-off's endpoint lists:

=========================================== ============ ========================================
Endpoint                                    Slack        Start
=========================================== ============ ========================================
``u_csr.irq_status[4]`` (setup, slow)       +1.732 ns    ``csr_awvalid``
``u_csr.u_slave.rdata_q[2]`` (setup, slow)  +1.904 ns    ``csr_araddr[2]``
``u_csr.ce_limit[25]`` (setup, slow)        +2.075 ns    ``u_config_reset.stage2_n``
``u_csr.u_slave.rdata_q[8]`` (hold, fast)   +0.131 ns    ``u_csr.u_perf.sweep_cycles[21]``, scan
``u_csr.u_slave.data_q[18]`` (hold, fast,   +0.095 ns    ``csr_wdata[18]``
shift mode)
=========================================== ============ ========================================

The ECO's repair read the release's path to ``scan_out[24]`` at -0.729 ns on
placement estimates and -0.104 ns on the router's extraction. That path is
held, so repair could not change it, and the sign-off reads the unit's worst
setup at +0.111 ns as for release 1.1.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of run 019 (layout) and run 021; release
1.2's are this run's.

========================================= ===================== =====================
Figure                                    Release 1.1           Release 1.2
========================================= ===================== =====================
cells in the top's final layout           42,420                43,579
synthesized cells                         28,988                29,762
cell area                                 845,320 um2           858,482 um2
utilization of the spine's rows           50.8%                 51.6%
setup, slow corner (sign-off)             +0.111 ns             +0.111 ns
hold, every corner (sign-off)             +0.102 ns             +0.090 ns
flat setup and hold, across the lanes     +0.111 ns, +0.081 ns  +0.111 ns, +0.085 ns
clock trunks on Metal4 and Metal5         100.000% of 86,945 um 100.000% of 87,234 um
clock insertion and skew                  2.307 ns, 0.469 ns    2.331 ns, 0.492 ns
clock slew                                0.277 ns              0.284 ns
power, workload, typical corner           188.6 mW              188.9 mW
static IR drop                            0.020%                0.020%
scan chains of the top                    17, longest 450,      17, longest 494,
                                          7,641 flops           7,685 flops
========================================= ===================== =====================

What failed or went unchecked
-----------------------------

* ``make eco-handoff`` in this run wrote the typical and fast views in
  sessions of their own corner, whose stage signatures differ, and the ECO's
  final files then depended on its finish stage. Each of those views
  therefore derived the change again with its corner's Liberty (1,472 and
  1,442 cells) and laid the top out anew, and the picture's make at the slow
  corner laid it out once more as before. The final DEF, GDS, netlist and
  SPEF, which the sign-off and the own checks read, are the slow corner's,
  byte for byte those of the working build, but the typical and fast views
  came from the other layouts. Commit ``100683e`` takes the rule away, as
  for release 1.1's top, and the two views were written again from the
  final layout before the hand-off package was built.
* The lock was not compared in the clean checkout, since the locked files
  do not lie beside it. The working copy passes it on all three
  configurations (``signoff run --only lock``).
* The equivalence of the ECO netlist rests on the sign-off's check of the
  routed netlist. An equivalence run of the placed ECO netlist with the
  project's job left 1,290 registers without a partner and was not pursued.
* The release 1.2 configuration's bench leaves out ``+test=random
  +seed=2``, since the sign-off takes twelve runs; release 1.1's keeps it.
  No bench brings a counter near saturation or writes CE_LIMIT on the edge
  of a count; ``make eco-proof`` covers both.
* Two earlier clean checkouts of this work failed in the lane's sign-off,
  and were stopped there. In the first, the coverage run of
  ``+test=memory`` missed the aim of the load-behind-a-commit sweep (commit
  ``18f7c5b`` sweeps again one cycle later); in the second, the own checks'
  fault entries ran with no top name (commit ``dde8b33``).
* Metal fill and the kit's density rules are left to the chip, as for
  release 1.1.
