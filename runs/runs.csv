run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,vpu,floorplan,,,,,,,spine 499 um from 28795 cells
002,vpu,detail,0.241,0,,,,,load-buffer capture strips
003,vpu,stitch,,,,,,,stopped: 7640 flops in 10 chains
004,vpu,detail,0.241,0,,,,,988 antenna diodes beside lane pins
005,vpu_lane,detail,0.138,0,,,,368670,density 0.55 and virtual clock tree in global placement
006,vpu,detail,0.083,0,,,,792544,integrated RTL and 17 chains
007,vpu_lane,finish,0.316,0,0.156,0,984,391141,clock tree and routing with repair on the routed design; bank read data limit read in pF
008,vpu_lane,signoff,0.096,0,0.020,,984,391141,first full sign-off: setup and hold and slews mended in the stages; FAIL on gatesim and the grid's M5.b
009,vpu,signoff,0.063,0,0.082,2,0,,clock tree balanced to the lanes; routing with repair aimed at sign-off; FAIL on grid (fill supplies) structure lvs gatesim
010,vpu_lane,eco,0.102,0,0.033,,0,393607,fast-corner hold cells at the bank pins and two port buffers put back; partial sign-off passes
011,vpu_lane,signoff,0.102,0,0.033,0,0,393607,SIGNOFF PASS
012,vpu,signoff,-0.079,-0.203,0.067,,,846820,top rebuilt on the lane of run 011; grid and LVS inside the lane pass; setup short at maximum RC (partial run)
014,vpu,signoff,0.054,0,0.038,,0,844710,full run after review rows B8 and B9: layout and function checks pass; flat timing -0.266 ns at scan_out[20]
015,vpu_lane,signoff,0.102,0,0.033,0,0,393607,clean checkout through make signoff: SIGNOFF PASS
015,vpu,signoff,0.069,0,0.032,0,0,845536,clean checkout through make signoff: SIGNOFF PASS; flat timing +0.054 ns setup and +0.031 ns hold
016,vpu_lane,route,0.268,0,0.049,0,,387162,wider outline at 51.8%; LEF resistance and slew repair on routed wires; trunk 99.996%
016,vpu,route,0.055,0,0.111,0,,849618,outline 3628.32 x 1855.98 um at 51.1%; constant trees removed; trunk 99.981%
017,vpu_lane,signoff,0.268,0,0.049,0,0,387162,clean checkout through make signoff: SIGNOFF PASS; trunk 99.996% (listed)
017,vpu,signoff,0.055,0,0.111,0,0,849618,clean checkout through make signoff: SIGNOFF PASS; flat timing +0.134 ns setup and +0.049 ns hold; trunk 99.981% (listed)
018,vpu_lane,release,0.268,0,0.049,0,0,387162,release 1.0 (d9f654a): signoff --release PASS; hand-off package built and its SDC checked
018,vpu,release,0.055,0,0.111,0,0,849618,release 1.0 (d9f654a): signoff --release PASS; hand-off package built and its SDC checked
019,vpu_lane,signoff,0.343,0,0.053,0,0,387162,clean checkout through make signoff: SIGNOFF PASS; trunk 100% after walls and patches
019,vpu,signoff,0.111,0,0.102,0,0,845320,clean checkout through make signoff: every design check passed; faults failed on its weak-root-buffer entry (mended in d32b6b9); flat +0.111 ns setup and +0.081 ns hold; trunk 100%
020,vpu_lane,release,0.343,0,0.053,0,0,387162,release 1.1 (45dd59b; release runs at c004e43): signoff --release PASS; stricter antenna reading 0; hand-off package from the release runs
020,vpu,release,0.111,0,0.102,0,0,845320,release 1.1 (45dd59b; release runs at c004e43): signoff --release PASS with 9 faults caught; stricter antenna reading 0; hand-off package from the release runs
021,vpu_lane,signoff,0.343,0,0.053,0,0,387162,clean checkout of 268e921 through make signoff: SIGNOFF PASS; layout of run 019 byte for byte; every own check passed
021,vpu,signoff,0.111,0,0.102,0,0,845320,clean checkout of 268e921 through make signoff: SIGNOFF PASS; layout of run 019 byte for byte; every own check passed
022,vpu_lane,signoff,0.343,0,0.053,0,0,387162,clean checkout of dde8b33 through make signoff: SIGNOFF PASS; layout of run 019 byte for byte
022,vpu,signoff,0.111,0,0.102,0,0,845320,clean checkout of dde8b33 through make signoff: SIGNOFF PASS (release 1.1); layout of run 019 byte for byte
022,vpu_ce_limit,signoff,0.111,0,0.090,0,0,858482,release 1.2 ECO on release 1.1's routed top: SIGNOFF PASS; 1732 cells added 573 removed 0 moved 3637 nets rerouted; flat +0.111/+0.085 ns; trunks 100%; own checks passed
023,vpu_ce_limit,release,0.111,0,0.090,0,0,858482,release 1.2: signoff --release PASS (32) with 4 faults caught; hand-off package of vpu_lane and vpu_ce_limit, 12 SDC checks at 0.0 ps
024,vpu_lane,route,,,,,,381200,power trials E1 to E10 on the routed lane: operand isolation on its own register (MAC logic 3.52 to 0.40 mW); gates split by place and load as leaves; 32.36 mW against 39.37
025,vpu,route,0.113,0,0.109,0,0,850202,clock trials T1 to T5 at the top: configuration gate moved up the clk tree; skew 0.463 ns; spine 24.97 mW against 31.38
026,vpu_lane,signoff,0.304,0,0.088,0,0,381200,release 2.0 clean checkout of 82c3e82 through make signoff: SIGNOFF PASS; 32.36 mW (goal 35.0); every own check passed
026,vpu,signoff,0.113,0,0.109,0,0,850202,release 2.0 clean checkout of 82c3e82 through make signoff: SIGNOFF PASS; 154.42 mW with the lanes (goal 168.0); flat +0.182/+0.088 ns; every own check passed
027,vpu,release,0.113,0,0.109,0,0,850202,release 2.0: signoff --release PASS on both levels (30 and 31); hand-off package of 41 files, 12 SDC checks at 0.0 ps
028,vpu_lane,signoff,0.230,0,0.062,0,0,386690,release 2.1 clean checkout of 947958f through make signoff: SIGNOFF PASS; 322 spares in 23 groups; 32.94 mW (goal 35.0); every own check passed
028,vpu,signoff,0.170,0,0.101,0,0,863569,release 2.1 clean checkout of 947958f through make signoff: SIGNOFF PASS; 690 spares in 49 groups; 157.95 mW with the lanes (goal 168.0); flat +0.230/+0.054 ns; every own check passed
029,vpu_sweep_done,eco,0.091,0,0.101,0,0,863569,release 2.2 metal-only ECO on run 028's top (clean checkout of 1b8ae8d with run 028's build): 0 cells added/removed/moved/resized; 94 nets rerouted (bound 114); Metal5 and up held; sign-off 30 passed but one fault entry's expected text; 157.96 mW; all 11 own checks passed
030,vpu_sweep_done,release,0.091,0,0.101,0,0,863569,releases 2.1 and 2.2: signoff --release PASS on the lane (30) and top (31) of 2.1 and on the ECO (32); hand-off package of 2.2 with 41 files, 12 SDC checks at 0.0 ps
031,vpu_sweep_done,signoff,0.091,0,0.101,0,0,863569,release 2.2 in one clean-checkout make signoff of 425886e (sources of 993a800): SIGNOFF PASS on the lane (29) and top (30) of 2.1 and the ECO (31); 30 of 30 own checks; release runs PASS (30/31/32); hand-off package of 41 files with 12 SDC checks at 0.0 ps; layouts byte for byte runs 028 and 029
032,vpu,power,,,,,,,release 2.1 against 2.0 power rise split by class with make power-breakdown (1aecbfd) on the sign-offs of runs 026 and 031: unit +3.53 mW = clock tree +1.56 + other logic +1.29 + flops +0.71 - SRAM 0.04; spare cells 0.141 mW a lane and 0.294 mW in the top
033,vpu_lane,signoff,0.258,0,0.008,0,0,387423,release 2.3 first clean checkout of 5fb044f: lane SIGNOFF FAIL on the goal of release 2.1 outline (870.72 um wide); top clocks check failed at 2 pins (203.7 ps typical; limit 150) behind a gate cluster across a load-buffer macro; top sign-off stopped in DRC
034,vpu,signoff,0.145,0,0.102,0,0,863426,release 2.3 clean checkout of d05a1d5 through make signoff: SIGNOFF PASS lane (29) and top (30); 19 of 19 own checks; 157.37 mW with the lanes; flat +0.245/+0.008 ns; clock pins 121.1 ps; hand-off 41 files with 12 SDC checks at 0.0 ps; release runs PASS lane (30) and top (31)
035,vpu,signoff,0.201,0,0.100,0,0,864015,release 2.4 clean checkout of f443579 through make signoff: SIGNOFF PASS lane (29) and top (30); 19 of 19 own checks; lane DEF identical to run 034; 156.92 mW with the lanes; flat +0.253/+0.008 ns; flat skew 0.671 ns (limit 0.7); stalled_sweeps 12 and 12 (7 and 8 on the old scheduler); hand-off 41 files with 12 SDC checks at 0.0 ps; release runs PASS lane (30) and top (31)
036,vpu,signoff,0.073,0,0.117,0,0,,release 2.5 first clean checkout of e4b4f16: lane SIGNOFF PASS (29) and release run PASS (30); lane DEF identical to run 035; top electrical check failed on port_buffers (sres_ready's input buffer folded into a nor2b by the detailed-placement stage's setup repair); stopped with 25 top checks passed (slacks from its timing reports, func mode; no area figure was written)
037,vpu,signoff,0.021,0,0.107,0,0,864235,release 2.5 clean checkout of 2a0548c through make signoff: SIGNOFF PASS lane (29) and top (30); 19 of 19 own checks; lane DEF identical to run 035; 157.27 mW with the lanes; flat +0.148/+0.008 ns; flat skew 0.512 ns; streamed_sweeps 1020-1032 and 1018-1028 cycles (2432 and 2168-2461 on release 2.4's RTL); hand-off 41 files with 12 SDC checks at 0.0 ps; release runs PASS lane (30) and top (31)
