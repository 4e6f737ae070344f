Release 2.2: one sign-off from a clean checkout, lane, top and ECO
==================================================================

A clean checkout of commit ``425886e``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record THREADS=8``. The commit's design,
constraint, flow and sign-off files are those of release 2.2 (``993a800``):
``git diff 993a800 425886e`` changes only the README, the documents under
``doc/``, the run records and ``tools/README.rst``. In one run, make
synthesized both levels of release 2.1, laid them out, signed both off,
applied the patches of ``eco/sweep_done/`` to a copy of the sources,
synthesized that copy, made the metal-only ECO on release 2.1's routed top,
signed its configuration off and ran every own check on all three layouts.
It took 153 minutes (18:16 to 20:49 UTC, 2026-12-26):

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   SIGNOFF PASS vpu_sweep_done: 31 passed; not applicable: lock, rebuilt, record
   signoff: 7 passed, 0 failed

This is the run that runs 028 and 029 stood in for: run 029 had made the
ECO in a second checkout from a copy of run 028's build, and its sign-off of
the ECO had failed one fault entry's expected text. Here the faults check of
the ECO's configuration passed in the same run as every other check:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 234 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       4 of 4 items passed, 90 s
   figures: ... power_mw=157.96 setup_slack_ns=0.090672 hold_slack_ns=0.10125 ...

The frozen check, whose start is release 2.1's routed top of the same run,
found no cell added, removed, moved or resized and 94 nets rerouted (goals 0,
0, 0, 0 and at most 114), and no change to the ports, pins, pin order,
outline or base layers, nor to Metal5, Via4, TopMetal1, TopMetal2, TopVia1
and TopVia2, the layers that the configuration holds. The ECO's wires lie on
Metal1 to Metal4 and Via1 to Via3, as the ECO plan states (its Routing
section); this run did not list them layer by layer.

The faults checks planted and caught 8 faults in the lane, 11 in release
2.1's top (one more is planted only at a release) and 4 in the ECO's
configuration. The mutants checks kept the survivors listed in the README
(lane 14 and 21; 0, 26 and 101 at the top and in the ECO's configuration).

The build repeated runs 028 and 029 exactly. The final DEF and GDS of each
layout are byte for byte those of run 028 (lane and top) and run 029 (the
ECO), by MD5 of ``final.def`` and ``final.gds``, and ``--record`` wrote the
figures that ``runs/signoff.csv`` already held, so the checkout's tree
stayed clean. The build folder, less the sign-off's own folders, came to
2.4 GB.

The own checks
--------------

All 30 passed, in the order that make ran them:

.. code-block:: text

   CLOCK INSERTION PASS vpu_lane: insertion 1.479 ns (limit 5.1 ns), skew 0.204 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.191 ns at clkbuf_2_1_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_lane: 100.000 % of 33790.3 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_lane: 51.8 % (386690 um2 of cells over 746607 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations, closest wide pair none (limit 5.0 um) over 0 lines from 0 pieces
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 344 flops (limit 500), 0 failures
   ANTENNA STRICT PASS vpu_lane: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu_lane: 322 spares in 23 groups (1.33% of 24221 cells), farthest row point 226.6 um from a group (limit 250), in a channel 559.9 um (limit 1000)
   FLAT TIMING PASS vpu: worst setup 0.230 ns, worst hold 0.054 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.609 ns (limit 5.1 ns), skew 0.565 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.362 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 85254.2 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 51.6 % (863569 um2 of cells over 1674054 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 456 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 8 s
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu: 690 spares in 49 groups (1.54% of 44948 cells), farthest row point 232.9 um from a group (limit 250), in a channel 332.4 um (limit 1000)
   FLAT TIMING PASS vpu_sweep_done: worst setup 0.090 ns, worst hold 0.054 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu_sweep_done: insertion 2.609 ns (limit 5.1 ns), skew 0.565 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_sweep_done: worst 0.362 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_sweep_done: 100.000 % of 85254.2 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_sweep_done: 51.6 % (863569 um2 of cells over 1674054 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_sweep_done: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 456 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 8 s
   ANTENNA STRICT PASS vpu_sweep_done: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu_sweep_done: 690 spares in 49 groups (1.54% of 44948 cells), farthest row point 232.9 um from a group (limit 250), in a channel 332.4 um (limit 1000)

The scan shift, reset X and routed faults checks name the design's top,
``vpu``; in the ECO's rows they ran on the changed top's netlist and the
patched RTL.

Release runs
------------

In the same checkout, beside (the lane's and the top's) or after (the ECO's)
the sign-off, each
configuration's release run ran with its own output folder
(``build/signoff/NAME.release``):

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels     (14 minutes, 4 threads)
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt                  (21 minutes, 6 threads)
   SIGNOFF PASS vpu_sweep_done: 32 passed; not applicable: lock, rebuilt               (15 minutes, 10 threads)

Their record checks compared the figures with ``runs/signoff.csv`` as runs
028 and 029 wrote them, and found them equal.

The package
-----------

``make handoff HANDOFF_LEVELS="vpu_lane vpu_sweep_done"
HANDOFF_SIGNOFF_RUN=release THREADS=8`` then built release 2.2's package
from the lane's and the ECO's release runs in 5 minutes: 41 files and the
manifest (396 MiB) in ``build/handoff``, for commit ``425886e`` and a clean
working tree. All twelve SDC checks passed at 0.0 ps, among them:

.. code-block:: text

   HANDOFF SDC PASS vpu_lane func slow: 12404 endpoint slacks (6202 setup, 6202 hold) and 167 input ports compared (2 reach no endpoint), largest difference 0.0 ps ..., setup +0.2299 ns (sign-off +0.2299), hold +0.1343 ns (sign-off +0.1343)
   HANDOFF SDC PASS vpu_sweep_done func slow: 35652 endpoint slacks (17828 setup, 17824 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps at csr_rdata[17] (setup) (limit 5 ps), setup +0.0907 ns (sign-off +0.0907), hold +0.1419 ns (sign-off +0.1419)

Against run 030's package (commit ``993a800``), the manifests differ in the
six parasitics files alone, and ``diff`` of those shows only the date line of
each file's header.

The faults check over 3 GB
--------------------------

The sign-off plants each fault in a copy of the project, and once the
project passes 3 GB that copy leaves out built files over 1 MB, save those
that the fault's ``needs`` names. After the package the project held
3.1 GB (less the sign-off's folders), as after run 030, where a
non-release sign-off of the ECO's configuration ended in ERROR on its faults
check. A copy made by hand in the same way (built files over 1 MB left out,
each fault's ``needs`` put back), with ``make -n`` of each fault's command
after removing its kept result, showed the cause: in the scan faults of the
top and of the ECO, the scan check finds the lane's netlist beside the
lane's DEF, which the list left out, and make stopped with "No rule to make
target '.v'". Every other fault's command went straight to its check. With
``build/vpu_lane/final.def`` added to both lists, the faults checks alone
passed in this checkout over 3 GB:

.. code-block:: text

   signoff run -j 6 signoff/vpu_sweep_done.toml --only faults --out build/signoff/vpu_sweep_done.faults
   PASS  faults       4 of 4 items passed, 230 s
           note: the project is over 3 GB, so its copies lack 186 built files of over 1 MB; a fault's needs = [paths] adds some
   signoff run -j 6 signoff/vpu.toml --only faults --out build/signoff/vpu.faults
   PASS  faults       11 of 11 items passed, 220 s
           note: the project is over 3 GB, so its copies lack 185 built files of over 1 MB; a fault's needs = [paths] adds some

The release-only fault of the top (the routed-netlist fault run) was not
planted in these runs; the same ``make -n`` reading found its command going
straight to its simulation.

Not done here: CI (run at ``c7a90ec``, whose sources are these), and a
package of release 2.1 alone, which ``make handoff HANDOFF_SIGNOFF_RUN=release``
builds in a checkout of ``947958f``.
