Sign-off of both levels from a clean checkout: SIGNOFF PASS
============================================================

A clean checkout of commit ``83aed8a`` (frozen RTL, the bench cases for the
surviving mutants, the top's output margin) ran
``make signoff SIGNOFF_ARGS=--record THREADS=8``: the lane from its RTL to
GDS and views, its full sign-off, the top from its RTL with the lane's views
to GDS, its full sign-off, then the own checks. It took 55 minutes. The
recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vpu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff: 4 passed, 1 failed
   signoff step failed: own-checks

The lane's DEF and GDS came out byte for byte those of run 011, and the top's
those of the working copy. Every check of the sign-off command passed on
both levels, in both modes at every corner, DRC with the kit's extra rules
included (39 minutes at the top). Levels passed at the top: the lane's run
just before it passed on this GDS and this RTL.

The lock was not compared, since the locked files do not lie beside a clean
checkout. ``signoff run --only lock`` on each level in the working copy, at
the same commit, passed 2 of 2. The kit's density rules were not checked,
since neither level carries metal fill.

=============================== ============= ==============
Sign-off figure                 vpu_lane      vpu
=============================== ============= ==============
worst setup slack (slow, aged)  +0.102 ns     +0.069 ns
worst hold slack                +0.033 ns     +0.032 ns
clock skew                      0.30 ns       0.39 ns
clock slew at the pins          116 ps        126 ps
static drop                     0.046%        0.032%
power, workload (typical)       38.3 mW       184.0 mW
lines / branches covered        98.5% / 97.5% 99.0% / 97.8%
mutants, all / control          90% / 85%     90% / 90%
synthesized cells               19,346        28,988
placed cells                    24,286        42,424
wire                            1.64 m        4.08 m
=============================== ============= ==============

Own checks
----------

.. code-block:: text

   FLAT TIMING PASS vpu: worst setup 0.054 ns, worst hold 0.031 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.480 ns (limit 5.1 ns), skew 0.577 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.344 ns at clkbuf_leaf_3_clk/A (limit 0.5 ns)
   CLOCK TRUNK FAIL vpu: 97.95 % of 87312.2 um on Metal4 and Metal5 at twice the minimum width (required 100 %)
   UTILIZATION FAIL vpu: 61.5 % (845536 um2 of cells over 1374990 um2, limit 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um)
   SCAN SHIFT PASS vpu: 49 chains, longest 450 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13)
   CLOCK INSERTION PASS vpu_lane: insertion 1.661 ns (limit 5.1 ns), skew 0.342 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.447 ns at clkbuf_leaf_74_clk/A (limit 0.5 ns)
   CLOCK TRUNK FAIL vpu_lane: 98.31 % of 41832.1 um on Metal4 and Metal5 at twice the minimum width
   UTILIZATION FAIL vpu_lane: 59.1 % (393607 um2 of cells over 665898 um2, limit 52 %)
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 341 flops (limit 500), 0 failures

Flat timing covers both modes at the slow and fast corners with every lane's
SPEF read by path: func slow +0.054 ns setup, func fast +0.031 ns hold, shift
slow +22.6 ns setup. The trunk and utilization misses stand in
``signoff/pending``. The mutants that survived in this run are listed in the
README with what was found for each.

Not checked
-----------

Density, as above. The gate-level runs of the sign-off keep the lanes as RTL
at the top; the routed faults check is the one run with every level as its
routed netlist, and it covers +test=faults alone.
