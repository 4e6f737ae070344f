Release 2.0: the clock measures at the top
==========================================

The top took the lane's measures (run 024) in working copies of its own,
each through the top's whole flow with the lane's views, at eight layout
threads, and then through the own clock checks and, where they passed, the
sign-off's power, clocks, slack and electrical checks. Release 1.2's top
(run 022) is the reference: insertion 2.331 ns, skew 0.492 ns, spine power
31.38 mW, utilization 51.6%.

- T1 split the gates by place within 60 um. It also split the
  configuration gate ``u_cfg_gate.u_gate``, whose output is the source of
  ``clk_cfg``, so the counters of the configuration block were timed on
  the copies as ``clk`` registers, and the tree-stage slack was -4.972 ns
  (from ``csr_awvalid`` to ``u_csr.g_counter[4].value[31]``). The run was
  stopped, and the split now leaves any gate that drives a clock's source
  pin as it is.
- T2, at 120 um with the trees built on ``clk`` and ``clk_cfg`` in one
  call: flat insertion 3.550 ns and skew 1.563 ns (limit 0.7 ns). The
  latest register was a configuration counter, because the builder gave
  the configuration gate's pin too little lead for the 0.8 ns tree behind
  it. The spine spent 25.0 mW, against 31.38 mW, and its clock pins missed
  the sign-off's 150 ps at the typical corner at 2,104 of 7,687 pins (as the
  lane's E7 did).
- T3 built the ``clk_cfg`` tree first and ``clk`` second, so that the
  builder would see the tree behind the gate. It did not: skew 1.567 ns.
- T4 took the lane's clusters of at most 28 fF with an ``sg13g2_buf_2``
  behind larger ones (1,103 gates, 685 such buffers): skew 1.244 ns, and
  utilization 53.6%, since hold repair against the late configuration
  clock added 681 delay cells, against 172 in release 1.2.
- T5 moves the configuration gate's pin up the ``clk`` tree after the
  tree is built, one level at a time, until the configuration flops come
  no later than the core's latest register. It took five levels (3.322 ns
  down to 2.382 ns, against the core's 2.530 ns).

.. code-block:: text

   T5  CLOCK INSERTION PASS vpu: insertion 2.460 ns (limit 5.1 ns), skew 0.487 ns (limit 0.7 ns)
   T5  CLOCK SLEW PASS vpu: worst 0.238 ns at clkbuf_leaf_3_clk/A (limit 0.5 ns)
   T5  UTILIZATION PASS vpu: 51.7 % (850202 um2 of cells over 1645962 um2, required 50 to 52 %)
   T5  FLAT TIMING PASS vpu: worst setup 0.191 ns, worst hold 0.087 ns (limit 0.000 ns)
   T2  CLOCK INSERTION FAIL vpu: insertion 3.550 ns (limit 5.1 ns), skew 1.563 ns (limit 0.7 ns), failed: skew
   T4  CLOCK INSERTION FAIL vpu: insertion 3.259 ns (limit 5.1 ns), skew 1.244 ns (limit 0.7 ns), failed: skew
   T4  UTILIZATION FAIL vpu: 53.6 % (881954 um2 of cells over 1645962 um2, required 50 to 52 %)

The lane came out 862.08 um wide, against 869.76 um, since its cells shrank
while the floorplan keeps its growth factor, and the top, which is four
lanes and their channels wide, 3,597.60 um against 3,628.32 um. The heights
did not change. The outline goals of both configurations now hold these
figures; the die areas stay under the specification's limits (1,111,204 and
6,677,074 um2). The top's fault for the clock slew check now cuts
``clkbuf_1_0_0_clk``, the buffer after the root in this tree, and it failed
the check at 1.622 ns when planted by hand on T5.

These trials ran in working copies, not from commits, and their layouts are
not kept.
