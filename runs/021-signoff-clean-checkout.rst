Sign-off of release 1.1's design from a clean checkout: SIGNOFF PASS and every own check
=========================================================================================

A clean checkout of commit ``268e921`` (release 1.1 with the tools table
entry of the antenna reading) ran ``make signoff SIGNOFF_ARGS=--record
THREADS=8``, with the top's mended fault entry and the stricter antenna
reading now part of it. It took 84.5 minutes.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   signoff: 5 passed, 0 failed

Both levels' DEFs and GDS came out byte for byte those of run 019, the
pictures those committed, and ``runs/signoff.csv`` unchanged by the
``--record``, so every layout figure of run 019 stands. The faults check
planted and caught 7 faults in the lane and 8 at the top (the routed fault
run is planted only at a release). All 17 own checks passed:

.. code-block:: text

   CLOCK INSERTION PASS vpu_lane: insertion 1.488 ns (limit 5.1 ns), skew 0.356 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.190 ns at g_bank[1].u_bank.capture[37]$_DFFE_PP_/CLK (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_lane: 100.000 % of 33425.5 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_lane: 51.8 % (387162 um2 of cells over 747838 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations, closest wide pair none (limit 5.0 um) over 0 lines from 0 pieces
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 341 flops (limit 500), 0 failures
   ANTENNA STRICT PASS vpu_lane: 0 violations over 31 rules, diodes counted where joined (limit 0)
   FLAT TIMING PASS vpu: worst setup 0.111 ns, worst hold 0.081 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.307 ns (limit 5.1 ns), skew 0.469 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.277 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 86944.8 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 50.8 % (845320 um2 of cells over 1662451 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 450 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 8 s
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)

The lock was not compared, since the locked files do not lie beside a clean
checkout, and the kit's density rules were not checked, since neither level
carries metal fill.
