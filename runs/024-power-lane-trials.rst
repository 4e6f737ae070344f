Release 2.0: the power measures judged on the routed lane
=========================================================

Each measure of the power plan (*Knotweed-VPU specification*, Power) was
built in a working copy of its own and taken through the lane's whole flow
to the finished layout, at five layout threads, and then through the
sign-off's power check (``signoff run signoff/vpu_lane.toml --only
parasitics,power``), which runs ``+test=workload`` on the routed netlist at
the typical corner. The breakdowns come from ``flow/common/power_breakdown.py``
on each run's power report. Release 1.2's lane (run 022) is the reference.
Trials E1 to E8 were made in that order, each on what the trials before it
had shown.

========= ===== ====== ======== ====== ====== ======= ====== ====== =======
Trial     Gates Gates  Clock    Behind Flops  Other   MAC    Banks  Total
                       buffers  gates         logic   logic
========= ===== ====== ======== ====== ====== ======= ====== ====== =======
1.2       510   2.32   4.80     1.74   10.87  11.65   3.52   9.73   39.37
E1        510   2.22   4.67     1.57   10.09  12.31   3.74   9.75   39.04
E2        340   1.45   5.33     2.76   10.09  11.05   3.54   9.73   37.65
E3        340   2.09   2.52     0.00   10.07  10.90   3.51   9.74   35.33
E4        340   1.45   5.32     2.90   10.11  10.94   3.54   9.74   37.56
E6        740   3.10   3.84     0.00   9.66   7.70    0.41   9.73   34.04
E7        460   2.19   2.68     0.00   9.62   7.65    0.41   9.73   31.87
E8        548   2.47   3.16     0.00   9.62   7.64    0.41   9.73   32.62
E9        748   3.10   2.99     0.00   9.67   7.85    0.43   9.74   33.34
E10       460   1.85   3.42     0.56   9.63   7.73    0.40   9.73   32.36
========= ===== ====== ======== ====== ====== ======= ====== ====== =======

Power in mW. Clock buffers include those behind gates, which are also shown
apart. MAC logic is the logic whose only loads are the multiplier's
registers, and is part of other logic.

- E1, the RTL measures alone (P-MAC with the isolation on the operation's
  own decode, P-RES, P-OPC): 39.04 mW. The flops fell by 0.8 mW, but the
  MAC's logic did not move. The gate-level run showed the multiplier's row
  registers' D pins still switching (6.4e7 toggles a second). The isolation
  gates had been optimized away by synthesis, since the row registers load
  only under the same decode, so the isolated value was never observed.
- E2, with eight flops a gate (P-GRAIN): 37.65 mW. The gates fell from 510
  to 340 and from 2.32 to 1.45 mW, but the tree builder put a buffer, mostly
  ``sg13g2_buf_16``, behind 389 gates, which took 2.76 mW. Utilization rose
  to 53.1%.
- E3, with the tree built on ``clk`` alone, ``sg13g2_buf_4`` on the leaf
  clusters and the power recovery (P-LEAF, P-SIZE, P-RECOVER): 35.33 mW, but
  the clock slew script failed at 1.790 ns and the skew at 0.932 ns. A gate's
  eight flops were spread over up to 840 um (244 of 340 gates had a flop
  more than 60 um away), since synthesis groups an enable's flops by bit and
  not by place. This is review row P4.
- E4, the builder's own gate copying with a tree behind the gates: 37.56 mW.
  It copied no gate and put 416 buffers behind them. E5, with both, failed
  the slew as E3 did, and its power was not taken.
- E6, with the isolation on a register of its own (review row P1) and the
  gates split by place into clusters of at most eight within 60 um
  (``flow/common/gate_clusters.tcl``): 34.04 mW. The MAC's logic fell from
  3.5 to 0.4 mW. The split added 400 gates, whose clock pins switch in every
  cycle, so the clock network fell only from 7.12 to 6.94 mW.
- E7, at 120 um: 31.87 mW with 460 gates, and E8, at 90 um: 32.62 mW with
  548 gates. A full sign-off of E7 then failed the clocks check: the
  sign-off wants at most 150 ps at the clock pins at the typical corner, and
  794 of 2,729 pins were over it (197.86 ps at ``x1_b[21]``). A gate drives
  eight flops and 120 um of wire too slowly. Every other check of that run
  passed but the outline goals, since the lane came out narrower.
- E9, with clusters split until a gate's estimated load is at most 28 fF
  (2.9 fF a clock pin and 0.17 fF/um over 1.3 times the half perimeter):
  33.34 mW with 748 gates, and the clocks check passed.
- E10, with clusters of up to 120 um kept whole and an ``sg13g2_buf_2``
  behind each gate whose cluster is over 28 fF: 32.36 mW with 460 gates and
  280 such buffers, which switch only while their gate is open. The clocks
  check passed. This is the release's form.

.. code-block:: text

   E10 CLOCK SLEW PASS vpu_lane: worst 0.213 ns at g_bank[2].u_bank.capture[38]$_DFFE_PP_/CLK (limit 0.5 ns)
   E10 CLOCK INSERTION PASS vpu_lane: insertion 1.304 ns (limit 5.1 ns), skew 0.180 ns (limit 0.7 ns)
   E10 UTILIZATION PASS vpu_lane: 51.7 % (381200 um2 of cells over 737996 um2, required 50 to 52 %)
   E10 PASS  clocks       10 of 10 items passed
   E7  FAIL  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 197.86 ps (at most 150), x1_b[21]$_DFFE_PP_/CLK; 794 of 2729 pins over
   E7  CLOCK SLEW PASS vpu_lane: worst 0.314 ns at x1_b[21]$_DFFE_PP_/CLK (limit 0.5 ns)
   E7  CLOCK INSERTION PASS vpu_lane: insertion 1.442 ns (limit 5.1 ns), skew 0.289 ns (limit 0.7 ns)
   E7  UTILIZATION PASS vpu_lane: 51.2 % (377954 um2 of cells over 737996 um2, required 50 to 52 %)
   E8  CLOCK INSERTION PASS vpu_lane: insertion 1.486 ns (limit 5.1 ns), skew 0.455 ns (limit 0.7 ns)
   E3  CLOCK SLEW FAIL vpu_lane: worst 1.790 ns at g_bank[2].u_bank.capture[17]$_DFFE_PP_/CLK (limit 0.5 ns)
   E3  CLOCK INSERTION FAIL vpu_lane: insertion 2.411 ns (limit 5.1 ns), skew 0.932 ns (limit 0.7 ns)

The full sign-off of E7 passed 27 checks, among them slack, electrical,
equivalence, the RTL match, gate-level simulation, coverage, mutants (the
same two survivors as release 1.2), DRC and LVS, and failed clocks and
goals as told above, and record, whose figures were release 1.2's. Its faults check planted and caught all seven of the lane's faults. The banks did not change in any trial (9.73 mW), as the plan
expected, and the free-running flops stayed at about 705, the pipeline
registers that a stream loads in nearly every cycle.

These trials ran in working copies, not from commits, and their layouts are
not kept. The release's own figures come from its clean-checkout sign-off.
