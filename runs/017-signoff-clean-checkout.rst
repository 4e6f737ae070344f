Sign-off of the renewed outline from a clean checkout: SIGNOFF PASS
===================================================================

A clean checkout of commit ``d9f654a`` (the outline of run 016, the trunk
report by net, the faults of the sign-off configurations, the bench cases for
four more mutants) ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``: the
lane from its RTL to GDS and views, its full sign-off, the top from its RTL
with the lane's views to GDS, its full sign-off, then the own checks. It took
70.5 minutes (the top's DRC with the kit's extra rules 48 minutes of it). The
recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   signoff: 4 passed, 1 failed
   signoff step failed: own-checks

Both DEFs came out byte for byte those of run 016 in the working copy, and
the pictures those committed. Every check of the sign-off command passed on
both levels, in both modes at every corner, DRC with the kit's extra rules
included, and the faults check planted 7 faults in the lane and 8 in the top
and saw each caught. A first attempt at ``5041044`` failed the lane's faults
check (a slow clk driver no longer shows, since the root buffer stands at the
pin; commit ``73ff0f1`` plants a weak root buffer instead) and the top's
equivalence check (tie cells named as their nets; ``d9f654a``). The own
checks failed only on the clock trunks, which stay listed.

The lock was not compared, since the locked files do not lie beside a clean
checkout; ``signoff run --only lock`` on each level in the working copy at the
same commit passed. The kit's density rules were not checked, since neither
level carries metal fill.

Before and after
----------------

=============================== ============== ============== ============== ==============
Figure                          lane, run 015  lane, run 017  top, run 015   top, run 017
=============================== ============== ============== ============== ==============
die                             796.32 x       869.76 x       3,334.56 x     3,628.32 x
                                1,288.98 um    1,288.98 um    1,814.40 um    1,855.98 um
utilization over the rows       60.2%          51.8%          61.9% (spine)  51.1% (spine)
clock trunk on the rule         99.92%         99.996%        99.94%         99.981%
worst setup (slow, aged)        +0.102 ns      +0.268 ns      +0.069 ns      +0.055 ns
worst hold                      +0.033 ns      +0.049 ns      +0.032 ns      +0.111 ns
flat timing, setup and hold                                   +0.054 ns,     +0.134 ns,
                                                              +0.031 ns      +0.049 ns
clock insertion and skew, flat  1.661 ns,      1.579 ns,      2.480 ns,      2.481 ns,
                                0.342 ns       0.447 ns       0.577 ns       0.589 ns
worst clock slew                0.447 ns       0.253 ns       0.344 ns       0.408 ns
static drop                     0.046%         0.030%         0.032%         0.024%
power, workload (typical)       38.3 mW        39.4 mW        184.0 mW       188.8 mW
placed cells                    24,286         23,624         42,424         42,899
wire                            1.64 m         1.73 m         4.08 m         4.08 m
mutants, all and control        90% / 85%      90% / 100%     90% / 90%      93% / 90%
=============================== ============== ============== ============== ==============

The run-015 utilization and trunk figures are those of the new reports on the
run-015 DEFs (the old reports read 59.1% and 61.5%, 98.31% and 97.95%).

Worst paths
-----------

Three worst of each level and mode, setup at the slow corner with aging and
hold at the fast corner, from the sign-off's timing reports:

.. code-block:: text

   vpu_lane  func  setup +0.268  x2_a[1]$_DFFE_PP_ -> x3_fault$_DFFE_PP_
   vpu_lane  func  setup +0.320  g_bank[1].u_bank.capture[0]$_DFFE_PP_ -> clockgate$_292
   vpu_lane  func  setup +0.326  g_bank[1].u_bank.capture[0]$_DFFE_PP_ -> clockgate$_294
   vpu_lane  func  hold  +0.049  x2_b[26]$_DFFE_PP_ -> g_bank[2].u_bank.capture[41]$_DFFE_PP_
   vpu_lane  func  hold  +0.053  cmd_scrub_row[4] -> pin_scrub_row[4]$_DFF_P_
   vpu_lane  func  hold  +0.053  cmd_scalar[5] -> pin_scalar[5]$_DFF_P_
   vpu_lane  shift setup +27.632 u_mac.ex3_high_sum[21]$_DFFE_PP_ -> scan_out[7]
   vpu_lane  shift setup +27.663 g_bank[1].u_bank.capture[30]$_DFFE_PP_ -> scan_out[6]
   vpu_lane  shift setup +28.195 g_bank[2].u_bank.stage_c[0]$_DFFE_PP_ -> scan_out[3]
   vpu_lane  shift hold  +0.049  x2_b[26]$_DFFE_PP_ -> g_bank[2].u_bank.capture[41]$_DFFE_PP_
   vpu_lane  shift hold  +0.053  cmd_scrub_row[4] -> pin_scrub_row[4]$_DFF_P_
   vpu_lane  shift hold  +0.053  cmd_scalar[5] -> pin_scalar[5]$_DFF_P_
   vpu       func  setup +0.055  scan_in[17] -> u_lane0
   vpu       func  setup +0.068  cfg_phase -> cfg_phase_q$_DFF_P_
   vpu       func  setup +0.138  scan_in[15] -> lane_inj_bit_a[4]$_DFF_P_
   vpu       func  hold  +0.111  u_lsu.u_write.desc_position_q[1][2]$_DFFE_PP_ -> u_lsu.u_write.desc_position_q[3][2]$_DFFE_PP_
   vpu       func  hold  +0.125  u_lsu.u_write.g_lane[1].data[6][20]$_DFFE_PP_ -> u_lsu.u_write.g_lane[1].data[5][22]$_DFFE_PP_
   vpu       func  hold  +0.126  u_lsu.u_write.g_lane[3].data[2][10]$_DFFE_PP_ -> u_lsu.u_write.g_lane[3].data[1][11]$_DFFE_PP_
   vpu       shift setup +22.590 csr_awvalid -> u_csr.g_counter[5].value[19]$_DFF_P_
   vpu       shift setup +22.607 csr_awvalid -> u_csr.g_counter[5].value[20]$_DFF_P_
   vpu       shift setup +22.608 csr_awvalid -> u_csr.g_counter[5].value[21]$_DFF_P_
   vpu       shift hold  +0.111  u_lsu.u_write.desc_position_q[1][2]$_DFFE_PP_ -> u_lsu.u_write.desc_position_q[3][2]$_DFFE_PP_
   vpu       shift hold  +0.125  u_lsu.u_write.g_lane[1].data[6][20]$_DFFE_PP_ -> u_lsu.u_write.g_lane[1].data[5][22]$_DFFE_PP_
   vpu       shift hold  +0.126  u_lsu.u_write.g_lane[3].data[2][10]$_DFFE_PP_ -> u_lsu.u_write.g_lane[3].data[1][11]$_DFFE_PP_

The top's worst setup paths are port paths timed in functional mode: a scan
input into lane 0 and the configuration phase input, against their budgets.
The load-buffer read path of run 016's first trial meets at +0.165 ns.

Own checks
----------

.. code-block:: text

   FLAT TIMING PASS vpu: worst setup 0.134 ns, worst hold 0.049 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.481 ns (limit 5.1 ns), skew 0.589 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.408 ns at clkbuf_4_0__f_clk/A (limit 0.5 ns)
   CLOCK TRUNK FAIL vpu: 99.981 % of 86742.1 um on Metal4 and Metal5 at twice the minimum width, 44 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 51.1 % (849618 um2 of cells over 1662451 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 450 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 10 s
   CLOCK INSERTION PASS vpu_lane: insertion 1.579 ns (limit 5.1 ns), skew 0.447 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.253 ns at clockgate$_379/CLK (limit 0.5 ns)
   CLOCK TRUNK FAIL vpu_lane: 99.996 % of 33638.1 um on Metal4 and Metal5 at twice the minimum width, 2 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_lane: 51.8 % (387162 um2 of cells over 747838 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations, closest wide pair none (limit 5.0 um) over 0 lines from 0 pieces
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 341 flops (limit 500), 0 failures

The clock trunks miss 100% at both levels by the one-track jogs that run 016
describes; the target stays in ``signoff/pending`` and the unit is not signed
off on it.
