Release 2.4: both levels built and signed off from a clean checkout
===================================================================

Release 2.4 changes one rule of the frame scheduler. A load or store frame
that waits for its grant counts the cycles of its wait in which a frame is
due, and stolen scrub frames are held off until the count reaches 15. In
release 2.3 every stolen frame cleared the count, so through a long wait the
hold-off began again after each steal, and at SCRUB_PACE 4 the scrubber read
three rows in about 19 cycles instead of 12. The count now clears only when
no memory frame is asked for or an instruction frame is sent, so once a wait
passes its first 15 due cycles the scrubber steals at its pace. The ID
revision is 0x05. The lane's RTL did not change.

A clean checkout of ``f443579``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record THREADS=8`` from 09:56 UTC on
2026-12-27. Make synthesized both levels, laid them out, signed both off and
ran all 19 own checks, every one passing, in 119 minutes:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   signoff: 5 passed, 0 failed

The lane's final DEF is byte for byte the lane of runs 033 and 034 (MD5
``c3f576f4``), since its sources and the flow are the same.

The own checks
--------------

All 19 passed, in the order that make ran them:

.. code-block:: text

   CLOCK INSERTION PASS vpu_lane: insertion 1.411 ns (limit 5.1 ns), skew 0.329 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.314 ns at clkbuf_leaf_43_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_lane: 100.000 % of 33289.0 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_lane: 51.7 % (387423 um2 of cells over 749068 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations, closest wide pair none (limit 5.0 um) over 0 lines from 0 pieces
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 347 flops (limit 500), 0 failures
   ANTENNA STRICT PASS vpu_lane: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu_lane: 322 spares in 23 groups (1.34% of 24109 cells), farthest row point 231.5 um from a group (limit 250), in a channel 573.9 um (limit 1000)
   FLAT TIMING PASS vpu: worst setup 0.253 ns, worst hold 0.008 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.557 ns (limit 5.1 ns), skew 0.671 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.309 ns at u_cfg_gate.u_gate/CLK (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 77099.5 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 51.5 % (864015 um2 of cells over 1678206 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 457 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 10 s
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu: 690 spares in 49 groups (1.52% of 45482 cells), farthest row point 239.4 um from a group (limit 250), in a channel 330.9 um (limit 1000)

Figures against release 2.3
---------------------------

From the two sign-offs' reports and the own checks of this run, and from run
034 for release 2.3's top:

=============================== ================== =================== ===================
Figure                          Lane, 2.4          Top, 2.4            Top, 2.3 (run 034)
=============================== ================== =================== ===================
setup, slow aged                +0.258 ns          +0.201 ns           +0.145 ns
setup, flat over the unit                          +0.253 ns           +0.245 ns
hold, every corner              +0.008 ns          +0.100 ns           +0.102 ns
hold, flat over the unit                           +0.008 ns           +0.008 ns
power, workload, typical        32.72 mW           156.92 mW           157.37 mW
clock insertion / skew, flat    1.411 / 0.329 ns   2.557 / 0.671 ns    2.361 / 0.473 ns
clock slew, every tree pin      0.314 ns           0.309 ns            0.406 ns
clock pins, typical (sign-off)  119.6 ps           130.6 ps            121.1 ps
trunk on Metal4 and Metal5      33,289.0 um        77,099.5 um         89,042.2 um
utilization                     51.7%              51.5%               51.4%
IR drop, static                 0.053%             0.023%              0.028%
die                             870.72 x 1,288.98  3,632.16 x 1,859.76 the same
cells, synthesized / final      19,299 / 24,109    29,771 / 45,482     29,689 / 45,363
scan chains, longest            8, 347 flops       49, 457 flops       49, 457 flops
spares, farthest / in channels  231.5 / 573.9 um   239.4 / 330.9 um    237.2 / 334.1 um
coverage, lines and branches    100.0%, 99.3%      99.4%, 98.4%        99.4%, 98.5%
mutants, all and control        93%, 100%          93%, 95%            93%, 95%
replay, routed netlists                            12 over quiet 3     12 over quiet 3
=============================== ================== =================== ===================

The bench figures are the same at both levels and as in run 034: 4.0 results
a cycle in the workload and in streamed loads, a first sweep of 16,650
cycles, 513 cycles for 16 streamed loads at SCRUB_PACE 4 and 1,205 for 16
stores, and a replay cost of 12 cycles. The top's bench adds
``stalled_sweeps`` after the corners run, which prints 12 and 12.

The unit's flat skew rose from 0.473 to 0.671 ns, 29 ps inside the limit of
0.7 ns. The latest clock pin is ``u_lsu.u_buffer.fifo_word[3][163]`` at
2.557 ns and the earliest the clock pin of a load-buffer macro
(``u_lsu.u_buffer.g_lane[2].u_sram.u_macro/A_CLK``) at 1.886 ns. The top's
tree came out one level deeper than in run 034 (buffers ``clkbuf_4_*``), with
an ``sg13g2_buf_4`` at its second level (``clkbuf_2_0_0_clk``, 0.57 ns into
165 fF) and, on the latest branch, a second leaf buffer under
``clkbuf_leaf_22_clk``. Of the 18,862 clock pins, 152 arrive after 2.45 ns,
most of them in the dispatch buffer and the issue queue. The flow was not
changed for it, since the limit is met.

The lane's coverage lost one arm that run 034 reached: the load word taken
straight from the pin for a load frame whose first bank is 3
(``rtl/lane/vpu_lane.sv`` line 489), which only a rewind of a load frame
from bank 3 brings. The scheduler's new timing moved the random injections
that reached it. Coverage stays above the 90% bar at both levels.

The new test seen failing
-------------------------

``stalled_sweeps`` was run with release 2.3's scheduler in a copy of the
sources outside the repository (the whole-unit RTL bench, corners run with
``+then=stalled_sweeps``):

.. code-block:: text

   BENCH FAIL cycle 29540: stalled_sweeps: RVALID held low under a vle32.v: SCRUB_SWEEPS rose by 7 in 12288 cycles at SCRUB_PACE 4, expected 12
   BENCH FAIL cycle 42000: stalled_sweeps: WREADY held low under four vse32.v: SCRUB_SWEEPS rose by 8 in 12288 cycles at SCRUB_PACE 4, expected 12

With the release 2.4 scheduler the same run passes with 12 and 12.

Probes beyond the bench
-----------------------

Two tests added to a copy of the bench, on release 2.4's RTL and not in the
repository, read SCRUB_LAST at SCRUB_PACE 4 (a sweep of 1,024 cycles at the
pace) under streams whose frames each wait a few cycles:

================================================= ============== ==========================
Stream                                            Last sweep     Six-rows-behind rule
================================================= ============== ==========================
128 ``vle32.v``, memory with RVALID in 100%       1,024 cycles   4 sweeps in 4,096 cycles
128 ``vle32.v``, RVALID in 60% of cycles          1,744 cycles   4 sweeps in 4,096 cycles
128 ``vle32.v``, RVALID in 40% of cycles          2,638 cycles   4 sweeps in 4,096 cycles
96 ``vse32.v``, memory that answers at once       2,432 cycles   2 sweeps in 2,048 cycles
96 ``vse32.v``, WREADY in 60% of cycles           2,628 cycles   2 sweeps in 2,048 cycles
================================================= ============== ==========================

Such frames are granted within their first 15 due cycles, so no steal goes,
and each gives the scrubber its slot-2 row. The last column is a copy of
the scheduler that also lets a stolen frame go once the scrubber's credit
reaches six rows: the loads then kept the pace with the same commits, and
the bench's store batches at SCRUB_PACE 4 took 1,267 to 1,268 cycles in six
seeds, against 1,205 at the default pace, which fails the streams test. That
rule is not in the design, and the README lists the slower sweeps.

Hand-off and release runs
-------------------------

In the same checkout, ``make handoff THREADS=4`` built the package from the
two sign-off reports in 5 minutes: 41 files and the manifest, 392 MiB. The
SDC check compared each level's plain SDC with the sign-off's slack in both
modes at every corner, twelve checks, each with a largest difference of
0.0 ps (limit 5 ps):

.. code-block:: text

   HANDOFF SDC PASS vpu func slow: 35772 endpoint slacks (17888 setup, 17884 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps at csr_rdata[9] (setup) (limit 5 ps)

The manifest reads the tree as dirty, since ``--record`` and the top's
picture had changed two committed files, and every sign-off input as
unchanged.

The release runs in the same checkout, ``signoff run signoff/vpu_lane.toml
--release -j 6`` (17 minutes) and ``signoff run signoff/vpu.toml --release -j
8`` (28 minutes, beside the lane's and the own checks), passed, the top's
release-only fault planted and caught:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  faults       13 of 13 items passed, 268 s
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt

Not run here: the lock comparison, which needs the locked files beside the
checkout, and a metal-only path for this change, since a new layout of both
levels was made instead.
