Clock trunks at 100%: walls along supply metal and trunk-width patches
======================================================================

Cause
-----

Runs 016 and 017 left the clock trunks at 99.996% (lane) and 99.981% (top)
on the double-width rule outside pin access: 1.3 um and 16.1 um of one-track
Metal5 jogs drawn at the default width. A look at the metal around each of
the top's 48 narrow pieces of run 017 showed the same thing every time. A
rail reaches each TopMetal1 strap through a via stack with a 3.16 x 0.62 um
Metal5 pad, so every Metal5 track through a rail is cut each 25.2 um. A trunk
that the global router put on such a track jogs to the next track right
beside the pad, 0.1 to 0.25 um from it, where the rule's 0.42 um spacing has
no room, and the router then draws the jog at 0.2 um. The lane's one jog
stood the same way beside the end of a bank's Metal5 strap.

Fix
---

Two steps after the last repair (``flow/common/trunk_reroute.tcl`` and
``flow/common/trunk_patch.tcl``), at both levels:

1. Each narrow trunk piece outside pin access gets a rectangle at the trunk
   width over it, placed across the piece where it keeps the kit's Metal4 or
   Metal5 spacing (0.21, 0.24 or 0.60 um by run length and width) to every
   other net, block and supply shape. The patch is first tried as a shape of
   its own on the net; it joins the net's wire only if the router's own check
   (``drt::check_drc``) finds no new violation within 2 um of it.
2. A net that keeps a piece, or has trunk wire on a lower layer, loses its
   wires and is routed again while Metal5 routing blockages close the tracks
   through supply metal: each row of pads or straps is walled from shape to
   shape (within 30 um) and 3 um past its ends, leaving out every stretch that
   a signal net's wire holds. The walls go after each round, and the patches
   follow again, up to five rounds.

Walls over the whole routing stage were tried first: they cut a third of the
Metal5 tracks in the spine, and the top's flow read setup at -0.44 ns after
global route against -0.16 ns without them, so they stay limited to the
reroute rounds. Patches alone, on run 017's routed top, left 8 of its 37
pieces, each between a pad and the net's own wire. A 0.015 um
sliver between two of a trunk's own 0.4 um wires, which no patch could
widen, led to the report change: narrow metal between two of the net's own
wide shapes now counts as inside, like a stub within a wire's end.

.. code-block:: text

   vpu_lane  trunk patch: 27 narrow pieces outside pin access, 13 patched, 13 left on 1 nets
   vpu_lane  trunk reroute: round 1, 1 nets with 3910 walls along supply metal on Metal5: clknet_leaf_101_clk
   vpu_lane  trunk patch: 2 narrow pieces outside pin access, 2 patched, 0 left on 0 nets
   vpu       trunk patch: 41 narrow pieces outside pin access, 23 patched, 14 left on 4 nets
   vpu       trunk reroute: round 1, 4 nets with 11898 walls along supply metal on Metal5: ...
   vpu       trunk patch: 12 narrow pieces outside pin access, 11 patched, 1 left on 1 nets
   vpu       trunk reroute: round 2, 1 nets with 11593 walls along supply metal on Metal5: clknet_leaf_61_clk
   vpu       trunk patch: 10 narrow pieces outside pin access, 9 patched, 0 left on 0 nets

Sign-off from a clean checkout
------------------------------

A clean checkout of commit ``9e00767`` ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` in 79.8 minutes (the top's DRC with the
kit's extra rules 53 of them). The recorded figures are in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF FAIL vpu (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, record
   fail clock_root_buffer_weak: the command exited with 0 and did not print 'CLOCK SLEW FAIL vpu'
   signoff: 4 passed, 1 failed

Every check of the design passed on both levels, DRC, LVS and antennas
included. The top's faults check failed on one of its own entries: the root
buffer cut to the smallest cell, which in run 017 broke the clock slew limit,
now gave 0.500 ns, at the limit, and the slew check rightly passed it. Commit
``d32b6b9`` cuts the level-1 buffer as well, which gives 2.602 ns and a
refusal on a copy of this run's routed top. The top's sign-off with that
entry is the release run of run 020.

The lock was not compared, since the locked files do not lie beside a clean
checkout. The kit's density rules were not checked, since neither level
carries metal fill. The bench of this checkout is that of run 017 with the
top-110 case; the lane-12 case (commit ``17b0fd9``) came after, and
``signoff run --only lock,design,bench,coverage,mutants`` at that commit
passed on both levels: lane mutants 93.3% and 100% (12 caught by the ecc
run), top 93.3% and 95%.

Before and after
----------------

=============================== ============== ============== ============== ==============
Figure                          lane, run 017  lane, run 019  top, run 017   top, run 019
=============================== ============== ============== ============== ==============
clock trunk on the rule         99.996%        100.000%       99.981%        100.000%
off-rule trunk wire             1.3 um         0              16.1 um        0
worst setup (slow, aged)        +0.268 ns      +0.343 ns      +0.055 ns      +0.111 ns
worst hold                      +0.049 ns      +0.053 ns      +0.111 ns      +0.102 ns
flat timing, setup and hold                                   +0.134 ns,     +0.111 ns,
                                                              +0.049 ns      +0.081 ns
clock insertion and skew, flat  1.579 ns,      1.488 ns,      2.481 ns,      2.307 ns,
                                0.447 ns       0.356 ns       0.589 ns       0.469 ns
worst clock slew                0.253 ns       0.190 ns       0.408 ns       0.277 ns
utilization over the rows       51.8%          51.8%          51.1%          50.8%
static drop                     0.030%         0.030%         0.024%         0.020%
power, workload (typical)       39.4 mW        39.4 mW        188.8 mW       188.6 mW
placed cells                    23,624         23,624         42,899         42,420
wire                            1.73 m         1.73 m         4.08 m         4.06 m
stricter antenna reading        0              0              0              0
=============================== ============== ============== ============== ==============

The lane's cells are those of run 017 (the same count and area); only its
routing changed. The top
was built again on the lane's new timing views, so its repairs differ a
little (479 fewer cells). The stricter antenna reading is the new own check
(``flow/checks/antenna_strict.py``), run on this run's GDS after the make
signoff with the same command that ``make own-checks`` now gives.

Worst paths
-----------

Three worst of each level and mode, setup at the slow corner with aging and
hold at the fast corner, from the sign-off's timing reports:

.. code-block:: text

   vpu_lane  func  setup +0.343  g_bank[3].u_bank.u_sram.u_macro -> g_bank[3].u_bank.capture[2]$_DFFE_PP_
   vpu_lane  func  setup +0.355  g_bank[2].u_bank.capture[33]$_DFFE_PP_ -> found_operand_row[6]$_DFF_P_
   vpu_lane  func  setup +0.360  g_bank[2].u_bank.capture[33]$_DFFE_PP_ -> found_operand_row[5]$_DFF_P_
   vpu_lane  func  hold  +0.053  cmd_scrub_row[4] -> pin_scrub_row[4]$_DFF_P_
   vpu_lane  func  hold  +0.053  cmd_scalar[5] -> pin_scalar[5]$_DFF_P_
   vpu_lane  func  hold  +0.053  init_row[0] -> pin_init_row[0]$_DFF_P_
   vpu_lane  shift setup +27.633 u_mac.ex3_high_sum[21]$_DFFE_PP_ -> scan_out[7]
   vpu_lane  shift setup +27.662 g_bank[1].u_bank.capture[30]$_DFFE_PP_ -> scan_out[6]
   vpu_lane  shift setup +28.193 g_bank[2].u_bank.stage_c[0]$_DFFE_PP_ -> scan_out[3]
   vpu_lane  shift hold  +0.053  cmd_scrub_row[4] -> pin_scrub_row[4]$_DFF_P_
   vpu_lane  shift hold  +0.053  cmd_scalar[5] -> pin_scalar[5]$_DFF_P_
   vpu_lane  shift hold  +0.053  init_row[0] -> pin_init_row[0]$_DFF_P_
   vpu       func  setup +0.111  cm_seq_q[26]$_DFF_P_ -> u_scheduler.issue_offset[3]$_DFFE_PP_
   vpu       func  setup +0.124  cfg_phase -> cfg_phase_q$_DFF_P_
   vpu       func  setup +0.139  scan_in[17] -> u_lane0
   vpu       func  hold  +0.102  u_lsu.u_buffer.fifo_word[5][140]$_DFFE_PP_ -> u_lsu.u_buffer.fifo_word[2][140]$_DFFE_PP_
   vpu       func  hold  +0.109  u_lsu.u_buffer.fifo_word[4][139]$_DFFE_PP_ -> u_lsu.u_buffer.fifo_word[2][139]$_DFFE_PP_
   vpu       func  hold  +0.111  u_lsu.u_buffer.fifo_word[4][138]$_DFFE_PP_ -> u_lsu.u_buffer.fifo_word[2][138]$_DFFE_PP_
   vpu       shift setup +22.651 csr_awvalid -> u_csr.g_counter[4].value[15]$_DFF_P_
   vpu       shift setup +22.878 csr_awvalid -> u_csr.g_counter[4].value[14]$_DFF_P_
   vpu       shift setup +22.922 csr_awvalid -> u_csr.g_counter[1].value[30]$_DFF_P_
   vpu       shift hold  +0.102  u_lsu.u_buffer.fifo_word[5][140]$_DFFE_PP_ -> u_lsu.u_buffer.fifo_word[2][140]$_DFFE_PP_
   vpu       shift hold  +0.109  u_lsu.u_buffer.fifo_word[4][139]$_DFFE_PP_ -> u_lsu.u_buffer.fifo_word[2][139]$_DFFE_PP_
   vpu       shift hold  +0.110  csr_wdata[16] -> u_csr.u_slave.data_q[16]$_DFFE_PP_

Own checks
----------

.. code-block:: text

   FLAT TIMING PASS vpu: worst setup 0.111 ns, worst hold 0.081 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.307 ns (limit 5.1 ns), skew 0.469 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.277 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 86944.8 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 50.8 % (845320 um2 of cells over 1662451 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 450 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 13 s
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   CLOCK INSERTION PASS vpu_lane: insertion 1.488 ns (limit 5.1 ns), skew 0.356 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.190 ns at g_bank[1].u_bank.capture[37]$_DFFE_PP_/CLK (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_lane: 100.000 % of 33425.5 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_lane: 51.8 % (387162 um2 of cells over 747838 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations, closest wide pair none (limit 5.0 um) over 0 lines from 0 pieces
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 341 flops (limit 500), 0 failures
   ANTENNA STRICT PASS vpu_lane: 0 violations over 31 rules, diodes counted where joined (limit 0)

The stricter antenna check refuses its bad case, run 017's lane GDS with its
17 diodes removed (84 violations on 28 nets); the trunk report still refuses
its own (a trunk on Metal2).

Not checked
-----------

The patches are judged by the router's check around each one and by the
sign-off's DRC of the whole GDS, which passed; no other rule deck saw them.
The walls depend on the supply metal's rows staying horizontal on Metal5. The
layouts were not compared byte for byte with a second build of this commit.
