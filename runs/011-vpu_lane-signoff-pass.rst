Lane sign-off after the ECO: SIGNOFF PASS
=========================================

The lane of run 010 (grid with the Metal5 straps between the rails, ECO with
the fast-corner hold cells at the bank pins and the scan port buffers) was
signed off in full, in both modes at every corner, with
``signoff run signoff/vpu_lane.toml -j 8 --record``. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=============================== ============== ==============
Figure                          run before 010 this run
=============================== ============== ==============
worst setup slack (slow)        +0.055 ns      +0.102 ns
worst hold slack (fast)         -0.060 ns      +0.033 ns
ports without a buffer          2              0
clock latency (slow)            1.33 ns        1.33 ns
clock skew                      0.28 ns        0.30 ns
clock slew at the pins          111 ps         116 ps
static drop                     0.043%         0.046%
power, workload (typical)       38.2 mW        38.3 mW
mutants, all / control          83.3% / 70%    86.7% / 70%
lines / branches covered        98.5% / 97.5%  98.5% / 97.5%
placed cells                    24,190         24,286
=============================== ============== ==============

The gate-level runs pass because the spine's assertions now wait for the reset
pin. The top was routed with the lane's GDS from before this run, so its own
sign-off still has to be made again with this lane.

Not checked here: the lane inside the top, flat timing across the hierarchy,
and the project's own scripts on this layout.
