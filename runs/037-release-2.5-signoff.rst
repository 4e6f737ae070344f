Release 2.5: both levels built and signed off from a clean checkout
===================================================================

Release 2.5 changes one rule of the frame scheduler. In release 2.4 a load
or store frame that waits for its grant held stolen scrub frames off for the
first 15 cycles of its wait in which a frame is due, whatever the scrubber's
credit. In a stream whose frames are each granted sooner, no stolen frame
went at all, and each frame gave the scrubber only its slot-2 row, so at
SCRUB_PACE 4 a store stream from a memory that answers at once set the sweep
to 2,432 cycles where the pace gives 1,024. The hold-off now ends as soon as
the scrubber is six rows behind (``scrub_far_behind``, a credit of six or
seven). The ID revision is 0x06. The lane's RTL did not change.

The first clean build of these sources, run 036, failed the top's electrical
check on a port buffer that the detailed-placement stage had folded into a
gate, and that stage now holds the port nets (``2a0548c``). A clean
checkout of ``2a0548c``, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` from 14:48 UTC on 2026-12-27. Make
synthesized both levels, laid them out, signed both off and ran all 19 own
checks, every one passing, in 108 minutes:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   signoff: 5 passed, 0 failed

The lane's final DEF is byte for byte the lane of runs 033 to 036 (MD5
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
   FLAT TIMING PASS vpu: worst setup 0.148 ns, worst hold 0.008 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.474 ns (limit 5.1 ns), skew 0.512 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.401 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 81624.6 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 51.5 % (864235 um2 of cells over 1678206 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 457 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 8 s
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu: 690 spares in 49 groups (1.53% of 45215 cells), farthest row point 240.1 um from a group (limit 250), in a channel 333.7 um (limit 1000)

Figures against release 2.4
---------------------------

From the two sign-offs' reports and the own checks of this run, and from run
035 for release 2.4's top:

=============================== ================== =================== ===================
Figure                          Lane, 2.5          Top, 2.5            Top, 2.4 (run 035)
=============================== ================== =================== ===================
setup, slow aged                +0.258 ns          +0.021 ns           +0.201 ns
setup, flat over the unit                          +0.148 ns           +0.253 ns
hold, every corner              +0.008 ns          +0.107 ns           +0.100 ns
hold, flat over the unit                           +0.008 ns           +0.008 ns
power, workload, typical        32.72 mW           157.27 mW           156.92 mW
clock insertion / skew, flat    1.411 / 0.329 ns   2.474 / 0.512 ns    2.557 / 0.671 ns
clock slew, every tree pin      0.314 ns           0.401 ns            0.309 ns
clock pins, typical (sign-off)  119.6 ps           123.5 ps            130.6 ps
trunk on Metal4 and Metal5      33,289.0 um        81,624.6 um         77,099.5 um
utilization                     51.7%              51.5%               51.5%
IR drop, static                 0.053%             0.032%              0.023%
die                             870.72 x 1,288.98  3,632.16 x 1,859.76 the same
cells, synthesized / final      19,299 / 24,109    30,208 / 45,215     29,771 / 45,482
scan chains, longest            8, 347 flops       49, 457 flops       49, 457 flops
spares, farthest / in channels  231.5 / 573.9 um   240.1 / 333.7 um    239.4 / 330.9 um
coverage, lines and branches    100.0%, 99.7%      99.4%, 98.5%        99.4%, 98.4%
mutants, all and control        93%, 100%          93%, 95%            93%, 95%
replay, routed netlists                            12 over quiet 3     12 over quiet 3
=============================== ================== =================== ===================

The top's worst setup path through the views is the ``cfg_phase`` input into
``cfg_phase_q`` at the slow corner, +0.021 ns against +0.201 ns in run 035.
Its input budget is timed from the arrival at a clock pin in the spine
(``u_lsu.ev_mem_ue[0]`` here, 2.297 ns, against 2.170 ns at
``u_lsu.u_buffer.fifo_word[7][93]`` in run 035), and hold repair left
0.577 ns between the port and the flop's D pin (an ``sg13g2_buf_1``, an
``sg13g2_dlygate4sd1_1`` and two more buffers) where run 035 had 0.483 ns.
The flat check reads the same path at +0.148 ns. The sign-off passes, and
the flow was not changed for it. The flat skew fell from 0.671 to 0.512 ns.

Both benches print 4.0 results a
cycle in the workload and in streamed loads, a first sweep of 16,650 cycles,
513 cycles for 16 streamed loads at SCRUB_PACE 4, and a replay cost of 12
cycles. The store batches of ``streams`` take 1,205 cycles at SCRUB_PACE 64
and 10, and at most 1,211 (9), 1,228 (8), 1,220 (7), 1,218 (6), 1,263 (5)
and 1,267 (4). The top's bench adds ``stalled_sweeps``, which prints 12 and
12, and ``streamed_sweeps``, which times sweeps of 1,032, 1,020 and 1,020 cycles inside the store stream and
1,018, 1,022 and 1,028 inside the load stream with RVALID in 40% of cycles.

The lane's coverage again reaches the arm at ``rtl/lane/vpu_lane.sv`` line
489 (a load word from the pin for a load frame whose first bank is 3), which
run 035's bench did not; the lane's branches are at 99.7% and the top's at
98.5%. The mutant survivors are those of run 035.

The new test seen failing
-------------------------

The bench of ``e4b4f16`` was run on release 2.4's RTL (``f443579``) in a
worktree outside the repository: the whole-unit RTL bench, the chain run
with ``+then=streamed_sweeps`` and the memory run with ``+then=streams``.
The identification lines fail because release 2.4 reads ID 0x4B570005:

.. code-block:: text

   BENCH FAIL cycle 290: identification: register 0x000 reads 0x4b570005, expected 0x4b570006 under mask 0xffffffff
   [31180] streamed_sweeps: vse32.v stream at SCRUB_PACE 4: sweeps of 2432 2432 2432 cycles
   BENCH FAIL cycle 31180: streamed_sweeps: vse32.v stream at SCRUB_PACE 4: sweeps of 2432 to 2432 cycles, expected 1012 to 1036
   [42804] streamed_sweeps: vle32.v stream, RVALID in 40% of cycles at SCRUB_PACE 4: sweeps of 2265 2168 2461 cycles
   BENCH FAIL cycle 42804: streamed_sweeps: vle32.v stream, RVALID in 40% of cycles at SCRUB_PACE 4: sweeps of 2168 to 2461 cycles, expected 1012 to 1036
   BENCH FAIL 4 failures

The streams run on release 2.4's RTL fails only on the ID; its store
batches take 1,205 cycles at every pace from 64 down to 4. With release
2.5's scheduler both runs pass.

The streams test before this release required the store batches at
SCRUB_PACE 4 to take no longer than at the default pace. Keeping the pace
costs a store stream the frames that the scrubber steals, which the change
request allowed, so the test now allows 64 cycles (16 frames) more at
SCRUB_PACE 9 down to 4, requires the same span at SCRUB_PACE 10, and prints
each pace's spans.

Probes beyond the bench
-----------------------

Two tests added to a copy of the bench of ``e4b4f16`` (the sources of this
release but for the top's flow), not in the
repository, ran on release 2.5's RTL.

The first timed three sweeps inside each stream at SCRUB_PACE 5 to 12, with
the same rules as ``streamed_sweeps`` (200 queued instructions a stream).
Every sweep fell within three rows of 256 x SCRUB_PACE:

====== ============= ===================== =====================
Pace   Store stream  Loads, RVALID in 60%  Loads, RVALID in 40%
====== ============= ===================== =====================
4      1,020-1,024   1,020-1,031           1,023-1,028
5      1,272-1,285   1,271-1,286           1,272-1,287
6      1,536         1,528-1,547           1,528-1,541
8      2,044-2,055   2,043-2,050           2,024-2,052
9      2,299-2,310   2,303-2,307           2,289-2,322
12     3,063-3,078   3,069-3,079           3,056-3,091
====== ============= ===================== =====================

The same copy timed eight batches of 16 stores at each pace (1,263 to 1,268
cycles at 4, 1,263 to 1,266 at 5, 1,216 to 1,219 at 6, 1,218 to 1,222 at 7,
1,227 to 1,229 at 8, 1,208 to 1,211 at 9, and 1,205 at 10, 12, 14 and 16)
and eight batches of 16 loads at each pace from 4 to 12 (513 cycles in every
batch).

The second queued 32 stores and then 16 loads from a memory that answers at
once, four times at each of SCRUB_PACE 4, 5 and 64, each time one to nine
cycles later, and counted the stolen frames sent between the first and the
last load frame: none in all twelve, with the 128 load frames over 510
cycles each time.

Hand-off and release runs
-------------------------

In the same checkout, ``make handoff THREADS=4`` built the package from the
two sign-off reports in 5 minutes: 41 files and the manifest, 386 MiB. The
SDC check compared each level's plain SDC with the sign-off's slack in both
modes at every corner, twelve checks, each with a largest difference of
0.0 ps (limit 5 ps):

.. code-block:: text

   HANDOFF SDC PASS vpu func slow: 35760 endpoint slacks (17882 setup, 17878 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps at csr_rdata[1] (setup) (limit 5 ps), setup +0.0208 ns (sign-off +0.0208), hold +0.3131 ns (sign-off +0.3131)

The manifest reads the tree as dirty, since ``--record`` and the top's
picture had changed two committed files, and every sign-off input as
unchanged.

The release runs in the same checkout, ``signoff run signoff/vpu_lane.toml
--release -j 6`` (19 minutes, beside the top's layout and sign-off) and
``signoff run signoff/vpu.toml --release -j 6`` (25 minutes, beside the own
checks), passed, the top's release-only fault planted and caught:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  faults       13 of 13 items passed, 340 s
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt

Not run here: the lock comparison, which needs the locked files beside the
checkout, and a metal-only path for this change: the top was laid out again,
and release 2.2's ECO files stay in the tree for ``99f9e4c`` only.
