Release 2.0: sign-off from a clean checkout, release 1.2 against release 2.0
===========================================================================

A clean checkout of commit ``82c3e82`` ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8``. It synthesized both levels from the RTL
that now holds the correctable-error limit and the power measures, laid
them out with the clock measures, signed both off and ran every own check on
both layouts. The lane came out byte for byte that of trial T5 (run 025).
The whole run took 99 minutes on 8 threads: about 68 for the sign-off steps
(the top's DRC 49 of them) and 31 for the own checks, most of it the
stricter antenna reading of the top.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   figures: power_mw=32.363 (vpu_lane)
   figures: power_mw=154.42 ... setup_slack_ns=0.11281 hold_slack_ns=0.10928 (vpu)

Both power goals passed in the goals check, which takes the locked bounds
(35.0 and 168.0 mW). The faults checks planted and caught 8 faults in the
lane, among them the new one of the riskiest measure (operand C's enable
missing the multiply-add forms, caught by ``+test=random +seed=1``), and 11
at the top, among them release 1.2's three of the limit compare. All 17 own
checks passed:

.. code-block:: text

   ANTENNA STRICT PASS vpu_lane: 0 violations over 31 rules, diodes counted where joined (limit 0)
   CLOCK INSERTION PASS vpu_lane: insertion 1.316 ns (limit 5.1 ns), skew 0.200 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.215 ns at g_bank[2].u_bank.capture[38]$_DFFE_PP_/CLK (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_lane: 100.000 % of 32621.3 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 342 flops (limit 500), 0 failures
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations, closest wide pair none (limit 5.0 um) over 0 lines from 0 pieces
   UTILIZATION PASS vpu_lane: 51.7 % (381200 um2 of cells over 737996 um2, required 50 to 52 %)
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   CLOCK INSERTION PASS vpu: insertion 2.457 ns (limit 5.1 ns), skew 0.463 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.271 ns at clkbuf_leaf_3_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 77708.6 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   FLAT TIMING PASS vpu: worst setup 0.182 ns, worst hold 0.088 ns (limit 0.000 ns)
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 17 s
   SCAN SHIFT PASS vpu: 49 chains, longest 453 flops (limit 500), 0 failures
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   UTILIZATION PASS vpu: 51.7 % (850202 um2 of cells over 1645962 um2, required 50 to 52 %)

The trials of run 025 read the flow's own parasitics in these checks, so
their figures differ a little from these on the same layouts (T5: skew
0.487 ns, flat setup +0.191 ns).

The lock was not compared, since the locked files do not lie beside a clean
checkout; in the working copy ``signoff lock`` passed on this commit. The
kit's density rules were not checked, since neither level carries metal
fill.

Power
-----

The unit spends 154.42 mW, 18.2% below release 1.2's 188.87 mW: each lane
32.36 mW (39.37 before) and the spine 24.97 mW (31.38). The classes and units
come from ``flow/common/power_breakdown.py`` on the sign-off's power report
of each run (run 022 for release 1.2). Power in mW, cell counts in brackets;
the count of other logic takes in the filler cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, 1.2
     - Lane, 2.0
     - Spine, 1.2
     - Spine, 2.0
   * - clock gates
     - 2.32 (510)
     - 1.85 (460)
     - 3.25 (1,247)
     - 2.54 (1,104)
   * - clock buffers, trunk
     - 2.63 (113)
     - 2.43 (92)
     - 6.22 (247)
     - 5.20 (275)
   * - clock buffers, leaf
     - 0.43 (36)
     - 0.43 (40)
     - 2.48 (181)
     - 2.30 (181)
   * - clock buffers, behind gates
     - 1.74 (195)
     - 0.56 (280)
     - 1.03 (433)
     - 1.21 (761)
   * - flops, free-running
     - 5.88 (805)
     - 4.99 (705)
     - 11.48 (1,912)
     - 10.89 (1,912)
   * - flops, gated partly
     - 3.33 (945)
     - 3.34 (978)
     - 1.28 (491)
     - 1.28 (491)
   * - flops, stopped
     - 1.66 (977)
     - 1.30 (1,046)
     - 2.68 (5,284)
     - 0.30 (5,284)
   * - SRAM macros
     - 9.73 (4)
     - 9.73 (4)
     - 0.01 (4)
     - 0.01 (4)
   * - other logic
     - 11.65 (56,163)
     - 7.73 (55,260)
     - 2.95 (109,059)
     - 1.23 (108,376)
   * - total
     - 39.37
     - 32.36
     - 31.38
     - 24.97

By unit, with the mean clock activity of the unit's flops (a share of the
clock's toggles). Logic goes to the units whose registers it reaches, and a
gate or clock buffer to the units of the flops that it clocks:

.. list-table::
   :header-rows: 1

   * - Lane unit
     - 1.2 (mW)
     - 2.0 (mW)
     - flops
     - logic
     - clock
     - clock activity
   * - g_bank[3].u_bank
     - 5.72
     - 5.53
     - 1.20 / 1.19
     - 1.29 / 1.20
     - 0.79 / 0.71
     - 0.17 / 0.17
   * - g_bank[2].u_bank
     - 5.35
     - 5.16
     - 1.03 / 1.00
     - 1.10 / 1.09
     - 0.78 / 0.63
     - 0.16 / 0.16
   * - g_bank[1].u_bank
     - 5.26
     - 5.08
     - 1.01 / 0.99
     - 1.09 / 1.06
     - 0.73 / 0.59
     - 0.16 / 0.16
   * - g_bank[0].u_bank
     - 4.86
     - 4.60
     - 0.97 / 0.96
     - 0.82 / 0.76
     - 0.63 / 0.44
     - 0.16 / 0.16
   * - u_mac
     - 4.50
     - 0.81
     - 0.48 / 0.02
     - 3.52 / 0.40
     - 0.50 / 0.40
     - 0.00 / 0.00
   * - EX2
     - 3.47
     - 2.47
     - 1.36 / 1.06
     - 1.31 / 1.00
     - 0.79 / 0.41
     - 0.91 / 0.73
   * - EX1
     - 3.04
     - 2.30
     - 1.15 / 0.92
     - 1.03 / 0.98
     - 0.87 / 0.40
     - 0.91 / 0.69
   * - outputs
     - 1.71
     - 1.42
     - 0.61 / 0.42
     - 0.85 / 0.79
     - 0.25 / 0.21
     - 0.76 / 0.47
   * - pin registers
     - 1.24
     - 1.26
     - 0.88 / 0.88
     - 0.00 / 0.01
     - 0.36 / 0.37
     - 1.00 / 1.00
   * - CM
     - 0.98
     - 0.91
     - 0.61 / 0.62
     - 0.07 / 0.07
     - 0.30 / 0.22
     - 0.91 / 0.91
   * - EX3
     - 0.97
     - 0.78
     - 0.41 / 0.42
     - 0.25 / 0.18
     - 0.30 / 0.19
     - 0.91 / 0.91
   * - frame slots
     - 0.91
     - 0.82
     - 0.50 / 0.50
     - 0.05 / 0.05
     - 0.36 / 0.27
     - 0.37 / 0.37
   * - CK
     - 0.77
     - 0.72
     - 0.43 / 0.44
     - 0.12 / 0.07
     - 0.22 / 0.21
     - 0.91 / 0.91
   * - EC
     - 0.44
     - 0.40
     - 0.19 / 0.20
     - 0.05 / 0.04
     - 0.20 / 0.16
     - 0.33 / 0.33
   * - output ports
     - 0.07
     - 0.02
     - 0.00 / 0.00
     - 0.07 / 0.02
     - 0.00 / 0.00
     - - / -
   * - injection requests
     - 0.07
     - 0.07
     - 0.02 / 0.02
     - 0.02 / 0.02
     - 0.03 / 0.04
     - 0.14 / 0.14

.. list-table::
   :header-rows: 1

   * - Spine unit
     - 1.2 (mW)
     - 2.0 (mW)
     - flops
     - logic
     - clock
     - clock activity
   * - u_lsu
     - 15.63
     - 11.50
     - 7.05 / 4.69
     - 0.46 / 0.19
     - 8.11 / 6.61
     - 0.16 / 0.16
   * - u_csr
     - 6.31
     - 6.35
     - 4.16 / 4.16
     - 0.52 / 0.45
     - 1.63 / 1.73
     - 0.78 / 0.78
   * - lane ports
     - 4.56
     - 2.69
     - 2.37 / 1.78
     - 1.44 / 0.14
     - 0.75 / 0.77
     - 1.00 / 1.00
   * - u_scheduler
     - 1.99
     - 2.00
     - 0.91 / 0.91
     - 0.19 / 0.17
     - 0.89 / 0.92
     - 0.34 / 0.34
   * - u_issue_queue
     - 0.79
     - 0.62
     - 0.07 / 0.07
     - 0.04 / 0.03
     - 0.68 / 0.52
     - 0.02 / 0.02
   * - u_events
     - 0.65
     - 0.64
     - 0.41 / 0.41
     - 0.06 / 0.05
     - 0.18 / 0.17
     - 1.00 / 1.00
   * - u_dispatch
     - 0.40
     - 0.29
     - 0.10 / 0.10
     - 0.01 / 0.01
     - 0.29 / 0.19
     - 0.09 / 0.09
   * - u_scrubber
     - 0.39
     - 0.38
     - 0.27 / 0.27
     - 0.01 / 0.01
     - 0.11 / 0.10
     - 1.00 / 1.00
   * - u_scalar_return
     - 0.31
     - 0.22
     - 0.05 / 0.04
     - 0.03 / 0.01
     - 0.23 / 0.17
     - 0.05 / 0.05
   * - partition pins
     - 0.22
     - 0.15
     - 0.00 / 0.00
     - 0.11 / 0.11
     - 0.11 / 0.04
     - - / -
   * - output ports
     - 0.07
     - 0.07
     - 0.00 / 0.00
     - 0.07 / 0.07
     - 0.00 / 0.00
     - - / -

Each pair gives release 1.2, then release 2.0.

What each measure did:

- The multiplier's logic fell from 3.52 to 0.40 mW a lane (P-MAC). The banks
  kept their 9.73 mW, as the plan expected.
- The clock network (gates and all clock buffers) fell from 7.12 to 5.27 mW
  a lane and from 12.98 to 11.25 mW in the spine. The lane has 460 gates
  (510) and 280 small buffers behind gates (195, mostly ``sg13g2_buf_16``),
  the spine 1,104 gates (1,247) and 761 behind-gate buffers (433).
- EX1 and EX2 fell from 3.04 and 3.47 to 2.30 and 2.47 mW a lane, where
  operand C no longer loads in the workload (P-OPC); their flops' mean
  clock activity fell from 0.91 to 0.69 and 0.73.
- The lanes' result words now change only with an output, so the spine's
  port registers and the store buffers behind them switch far less: the
  lane ports' unit from 4.56 to 2.69 mW and ``u_lsu`` from 15.63 to
  11.50 mW. The spine's ``res_data_q`` still takes its clock in every
  cycle. Its enable comes from the lanes' ports, which synthesis does not
  time (the lanes are black boxes there), so it kept a multiplexer in place
  of a gate, and the saving there is in data activity only (1.60 to
  1.03 mW).

Release 1.2 against release 2.0
-------------------------------

=============================== ====================== ====================== ====================== ======================
Figure                          Lane, 1.2 (run 022)    Lane, 2.0 (run 026)    Top, 1.2 (run 022)     Top, 2.0 (run 026)
=============================== ====================== ====================== ====================== ======================
power, workload, typical        39.37 mW               32.36 mW               188.87 mW with lanes   154.42 mW with lanes
cells, synthesized              19,346                 19,200                 29,762                 29,589
cells, final layout             23,624                 23,735                 43,579                 44,295
cell area                       387,162 um2            381,200 um2            858,482 um2            850,202 um2
die                             869.76 x 1,288.98 um   862.08 x 1,288.98 um   3,628.32 x 1,855.98 um 3,597.60 x 1,855.98 um
utilization over the rows       51.8%                  51.7%                  51.6%                  51.7%
setup, slow corner, aged        +0.343 ns              +0.304 ns              +0.111 ns              +0.113 ns
hold, every corner              +0.053 ns              +0.088 ns              +0.090 ns              +0.109 ns
flat setup / hold               (lane alone)           (lane alone)           +0.111 / +0.085 ns     +0.182 / +0.088 ns
clock insertion / skew, flat    1.49 / 0.36 ns         1.316 / 0.200 ns       2.331 / 0.492 ns       2.457 / 0.463 ns
clock slew, every tree pin      0.190 ns               0.215 ns               0.284 ns               0.271 ns
clock pins, typical (sign-off)  120 ps                 132 ps                 114 ps                 130 ps
trunks at double width          100% of 33,426 um      100% of 32,621 um      100% of 87,234 um      100% of 77,709 um
static IR drop                  0.030%                 0.039%                 0.020%                 0.022%
scan chains, longest            8, 341 flops           8, 342 flops           49, 494 flops          49, 453 flops
coverage, lines and branches    98.5%, 97.9%           98.6%, 97.9%           99.0%, 97.9%           99.0%, 97.9%
mutants, all and control        93%, 100%              93%, 100%              93%, 95%               93%, 95%
=============================== ====================== ====================== ====================== ======================

The surviving mutants are those of release 1.2: lane 14 and 21 (15 and 22
then) and top 0, 26 and 101 (102 then), with the same mutations. No measure
added a survivor or lost coverage.

Not checked
-----------

- No bench case reaches the new isolation compare in EX2 (review row P1),
  since the bench is locked for this release. Its logic is proved equal to
  the RTL by the sign-off's equivalence and RTL checks only.
- The workload runs no multiply, so P-MAC's saving holds for it and not for
  a multiply stream, and P-OPC and P-RES save nothing in multiply-add and
  store streams. No other workload was measured.
- The savings of the single measures at the top were not measured apart:
  the top's trials changed the clock measures together (run 025).
