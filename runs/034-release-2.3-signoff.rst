Release 2.3: both levels built and signed off from a clean checkout
===================================================================

A clean checkout of commit ``d05a1d5``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record THREADS=8`` from 06:43 UTC on
2026-12-27. Against run 033 it carries the goals of release 2.3's outline
and the gate clusters that never straddle a macro, and the bench's test of a
word drained alone from write-buffer entry 2. Make synthesized both levels,
laid them out, signed both off and ran all 19 own checks (8 on the lane, 11
on the top), every one passing, in 119 minutes:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   signoff: 5 passed, 0 failed

The lane's final DEF is byte for byte the lane of run 033 (MD5
``c3f576f4``), whose clusters the new rule left as they were. The top's DRC
took 58 minutes of the top's sign-off, most of it in one of the kit's extra
rule decks, which runs on one core.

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
   FLAT TIMING PASS vpu: worst setup 0.245 ns, worst hold 0.008 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.361 ns (limit 5.1 ns), skew 0.473 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.406 ns at clkbuf_leaf_3_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 89042.2 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 51.4 % (863426 um2 of cells over 1678206 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 457 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 9 s
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu: 690 spares in 49 groups (1.52% of 45363 cells), farthest row point 237.2 um from a group (limit 250), in a channel 334.1 um (limit 1000)

Figures against release 2.2
---------------------------

From the two sign-offs' reports and the own checks of this run, and from run
029 for release 2.2's top:

=============================== ================== =================== ===================
Figure                          Lane, 2.3          Top, 2.3            Top, 2.2 (run 029)
=============================== ================== =================== ===================
setup, slow aged                +0.258 ns          +0.145 ns           +0.091 ns
setup, flat over the unit                          +0.245 ns           +0.090 ns
hold, every corner              +0.008 ns          +0.102 ns           +0.101 ns
hold, flat over the unit                           +0.008 ns           +0.054 ns
power, workload, typical        32.72 mW           157.37 mW           157.96 mW
clock insertion / skew, flat    1.411 / 0.329 ns   2.361 / 0.473 ns    2.609 / 0.565 ns
clock slew, every tree pin      0.314 ns           0.406 ns            0.362 ns
clock pins, typical (sign-off)  119.6 ps           121.1 ps
utilization                     51.7%              51.4%               51.6%
die                             870.72 x 1,288.98  3,632.16 x 1,859.76 3,624.48 x 1,859.76
cells, synthesized / final      19,299 / 24,109    29,689 / 45,363     29,576 / 44,948
scan chains, longest            8, 347 flops       49, 457 flops       49, 456 flops
coverage, lines and branches    100.0%, 99.7%      99.4%, 98.5%        99.0%, 97.9%
mutants, all and control        93%, 100%          93%, 95%            93%, 95%
replay, routed netlists                            12 over quiet 3     12 over quiet 3
=============================== ================== =================== ===================

The bench figures are the same at both levels: 4.0 results a cycle in the
workload and in streamed loads, a first sweep of 16,650 cycles, 513 cycles
for 16 streamed loads at SCRUB_PACE 4 and 1,205 for 16 stores, and a replay
cost of 12 cycles.

The lane's hold slack at the fast corner fell from +0.062 to +0.008 ns, and
the unit's flat hold with it; both are met. The worst path in the sign-off's hold
report runs along the scan chain between two write-buffer entries of bank 3 (``entry_word[2][11]`` to
``entry_word[0][11]``), and the flat check finds the same +0.008 ns in
``u_lane1``. The
top's setup slack came back from release 2.2's +0.091 ns, which its ECO had
taken on the core reset net.

Checks changed by the repairs
-----------------------------

Each assertion that the repairs changed was seen to fail on a bad input, in a
copy of the sources outside the repository:

* ``replay_share``, with a rewind frame whose failing element comes one cycle
  late when its first bank is above 0: 104 firings in the operand run with
  ``+then=replay_rounds`` and 109 in the faults run, while the bench itself
  passed.
* The store-space check, with lane 2's reservation one element short: 5
  errors (``store element without reserved space``) in the order run.
* ``no_buffer_overflow`` keeps its condition; it fired twice in lane 0 on
  release 2.2's buffer in the ecc run with ``+then=scrub_rewind``.

Mutants
-------

The lane keeps its two survivors of release 2.2 (13 and 19 in this draw,
the same mutations as 14 and 21 before). A first draw of this build had a
third, number 24, on the drain of write-buffer entry 2, which the chain
run's new case catches. The top keeps three: 26 and 101 as before, and 0,
which inverts ``u_lane3.frame_row_c[4]`` at its output. The sign-off's
mutant feeds the inverted output back into the register's own hold path, so
the stored bit flips in the cycle between the frame's load and its slot 2
read, and the read gets the right row. Simulated with the inversion on the
output alone, in lane 3 only, nine of the twelve runs of the top's bench
fail; with the sign-off's form, all twelve pass and a check beside the
register found no wrong row at any slot 2 read.

Hand-off and release runs
-------------------------

In the same checkout, ``make handoff THREADS=4`` built the package from the
two sign-off reports in 6 minutes: 41 files and the manifest, 396 MiB. The
SDC check compared each level's plain SDC with the sign-off's slack in both
modes at every corner, twelve checks, each with a largest difference of
0.0 ps (limit 5 ps):

.. code-block:: text

   HANDOFF SDC PASS vpu func slow: 35777 endpoint slacks (17891 setup, 17886 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps at csr_rdata[26] (setup) (limit 5 ps)

The manifest reads the tree as dirty, since ``--record`` and the pictures had
changed three committed files, and every sign-off input as unchanged.

The release runs in the same checkout, ``signoff run signoff/vpu_lane.toml
--release -j 6`` (14 minutes) and ``signoff run signoff/vpu.toml --release -j
8`` (22 minutes), passed. The top's faults check planted its release-only
fault too, the lane's check report two cycles late in the routed netlist:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  faults       13 of 13 items passed, 231 s
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt

The package was built from the sign-off runs' reports, before the release
runs ended, so its manifest names ``build/signoff/LEVEL``.
