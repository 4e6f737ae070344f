Release 1.1
===========

Release 1.1 is commit ``45dd59b``: the layout of run 019, the bench that
kills lane mutant 12, the stricter antenna check, the top's mended fault
entry and the hand-off from the release runs' reports. The checkout of run
019 was brought to that commit with ``git pull``, and no layout stage ran
again (``make lane-final top-final`` found nothing to do, since no flow file
changed after ``9e00767``).

Release checks
--------------

The release bars ran at commit ``c004e43``, each level with an output folder
of its own (``signoff run signoff/LEVEL.toml --release --out
build/signoff/LEVEL.release``); the only later commit changes the hand-off
scripts, which are no sign-off input.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt

The lane's run took 15 minutes and the top's 21, side by side. The faults
check planted and caught 7 faults in the lane and 9 at the top, the top's
weakened clock buffers among them, and the record check found all 19 and 20
recorded figures of run 019 within 2%. Mutants: lane 93.3% of all and 100%
of control (12 now caught by the ecc run; 15 and 22 survive), top 93.3% and
95% (0, 26 and 102 survive). A first pair of release runs at ``3c43a7f``
passed as well (30 and 31); it was made again after the antenna check's fix
and the emptied pending list.

The lock was not compared, since the locked files do not lie beside the
checkout. A release of over 10,000 cells skips the kit's extra DRC rules;
they passed in run 019 on the same layouts.

Own checks
----------

``make own-checks THREADS=4`` in the same checkout ran the stricter antenna
reading on both levels (the other checks were up to date from run 019, and
the routed fault run again with the new bench): every own check passed.

.. code-block:: text

   ANTENNA STRICT PASS vpu_lane: 0 violations over 31 rules, diodes counted where joined (limit 0)
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 41 s
   antenna_strict: ANTENNA STRICT FAIL vpu_lane: 84 violations over 31 rules, diodes counted where joined (Ant.b_Metal5 28, Ant.b_TopMetal1 28, Ant.b_TopMetal2 28) (limit 0)
   antenna_strict: refused its bad case, as it must

The antenna reading took 5.5 minutes on the lane and 17.6 at the top on 4
threads, beside the release runs.

Hand-off package
----------------

``make handoff THREADS=3 HANDOFF_SIGNOFF_RUN=release`` took each level's
sign-off report and timing tables from its release run, extracted each level
at every RC corner, wrote a plain-delay SDC for each mode and corner and
checked each in a fresh timer against the release run's slack, in 4.5
minutes:

.. code-block:: text

   HANDOFF SDC PASS vpu func slow: setup +0.1109 ns (sign-off +0.1109), hold +0.2657 ns (sign-off +0.2657), output setup +0.5311 ns (sign-off +0.5311), output hold +0.4885 ns (sign-off +0.4885), difference 0.0 ps (limit 5 ps)
   HANDOFF SDC PASS vpu func fast: setup +0.8895 ns (sign-off +0.8895), hold +0.1022 ns (sign-off +0.1022), output setup +2.1466 ns (sign-off +2.1466), output hold +0.1671 ns (sign-off +0.1671), difference 0.0 ps (limit 5 ps)
   HANDOFF SDC PASS vpu_lane func slow: setup +0.3432 ns (sign-off +0.3432), hold +0.1204 ns (sign-off +0.1204), output setup +1.1516 ns (sign-off +1.1516), output hold +0.4366 ns (sign-off +0.4366), difference 0.0 ps (limit 5 ps)
   HANDOFF SDC PASS vpu_lane func fast: setup +2.5363 ns (sign-off +2.5363), hold +0.0527 ns (sign-off +0.0527), output setup +2.5363 ns (sign-off +2.5363), output hold +0.1545 ns (sign-off +0.1545), difference 0.0 ps (limit 5 ps)

All 12 pairs of mode and corner passed with no difference. The package holds
41 files and its manifest, 382 MB. The head of the manifest (size, SHA-256,
file):

.. code-block:: text

   # Knotweed-VPU hand-off
   # commit 45dd59b5d65f4a2f29263b056f8ec13c3cb1359d, working tree dirty: no
   # sign-off reports of build/signoff/LEVEL.release
   # every sign-off input is unchanged in this tree
   98901656 8eab415ff1c6070efdea9c4bac4ec3f8c02bd3ef33177826d22296f187cada53 vpu.gds
   398634 dcd2e33e32841146830a203f31741473b9563e31e1f4334d2dfa9483340ee2cf vpu.lef
   8089330 b70d505fd5a40742065279675f4d99734dc412d332c47612143bf5c8af40c934 vpu.v
   32740434 2d080b8aeda8f45c2bb3a8429894029dd7639d5dcb9f7cce35e188d83c302ed0 vpu_lane.gds
   116913 9a19415fb5a75533d489e2ae2e5744b4008502d52493368572daf11b97be37b4 vpu_lane.lef
   3981980 328ea6dda569318bef84e1181e9a57fccaf9f826ce429698f3c270e5cca0fec9 vpu_lane.v

The lane's LEF and netlist are those of release 1.0 byte for byte: its cells
and pins did not change, only its routing. The package's four clock
insertion and slew reports are the own checks' logs and begin with the
layout tool's banner line; the package script leaves that line out since
the commit after the release.

Release figures
---------------

The release carries the figures of run 019: setup +0.343 ns (lane) and
+0.111 ns (top), hold +0.053 and +0.102 ns, flat timing +0.111 and
+0.081 ns, clock insertion 2.307 ns and skew 0.469 ns over every register of
the unit, clock slew 0.190 and 0.277 ns, the clock trunks at 100.000% on
both levels, utilization 51.8% and 50.8%, static drop 0.030% and 0.020%,
39.4 mW a lane and 188.6 mW for the unit at the typical corner. No target
is missed.
