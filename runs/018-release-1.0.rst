Release 1.0
===========

Release 1.0 is commit ``d9f654a``, the design that run 017 signed off from a
clean checkout. In that checkout, after ``make signoff``, the release bars of
the sign-off command ran on each level with an output folder of its own
(``signoff run signoff/LEVEL.toml --release --out
build/signoff/LEVEL.release``), and ``make handoff THREADS=3`` built the
hand-off package. The checkout's only change was ``runs/signoff.csv``, which
the ``--record`` of run 017 had written and which is committed unchanged in
``21b50cd``.

Release checks
--------------

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt

A release run holds the release bars with nothing open, plants the faults
that only a release plants (the routed fault run at the top), and compares
the main figures with ``runs/signoff.csv``. The lane's run took 11 minutes
and the top's 18, with 9 of 9 faults caught and all 20 recorded figures
within 2%. A first release run of the top, started before run
017 had recorded the top's figures, failed only its record check against the
figures of run 015 (die and core area, power); it was run again.

The lock was not compared, as in run 017, since the locked files do not lie
beside the checkout; it passes in the working copy. The clock trunk target,
which the sign-off command does not judge, stays missed at 99.996% and
99.981% (runs 016 and 017), so the unit is released without being signed off
on it.

Hand-off package
----------------

``make handoff`` found both levels' sign-off reports, signed nothing off
again, extracted each level at every RC corner, wrote a plain-delay SDC for
each mode and corner and checked each in a fresh timer against the sign-off:

.. code-block:: text

   HANDOFF SDC PASS vpu func slow: setup +0.0549 ns (sign-off +0.0549), hold +0.2767 ns (sign-off +0.2767), output setup +0.6365 ns (sign-off +0.6365), output hold +0.5080 ns (sign-off +0.5080), difference 0.0 ps (limit 5 ps)
   HANDOFF SDC PASS vpu func fast: setup +0.8563 ns (sign-off +0.8563), hold +0.1105 ns (sign-off +0.1105), output setup +2.2658 ns (sign-off +2.2658), output hold +0.1747 ns (sign-off +0.1747), difference 0.0 ps (limit 5 ps)
   HANDOFF SDC PASS vpu_lane func slow: setup +0.2677 ns (sign-off +0.2677), hold +0.1225 ns (sign-off +0.1225), output setup +1.1502 ns (sign-off +1.1502), output hold +0.4328 ns (sign-off +0.4328), difference 0.0 ps (limit 5 ps)
   HANDOFF SDC PASS vpu_lane func fast: setup +2.5361 ns (sign-off +2.5361), hold +0.0487 ns (sign-off +0.0487), output setup +2.5361 ns (sign-off +2.5361), output hold +0.1521 ns (sign-off +0.1521), difference 0.0 ps (limit 5 ps)

All 12 pairs of mode and corner passed with no difference. The package holds
41 files and its manifest, 389 MB. The head of the manifest (size, SHA-256,
file):

.. code-block:: text

   # Knotweed-VPU hand-off
   # commit d9f654a15d88792bda8fb3aeb50dfd44f39acf73, working tree dirty: yes
   # every sign-off input is unchanged in this tree
   2402 02f569d0c184c4bb92c10a37c1369ecf7db444f0d49ea954e477ed150ef490cb long_life.tcl
   101278820 b0a0a9b7712e4b9b7ed3302f4f4891dc2effc1158a8fd75c0c0376eb513a95d3 vpu.gds
   405641 7ad620cb5f93958426affa8e9f60c0c96c97ce6e83cf26431d90504a7793e648 vpu.lef
   8112702 b95e9d634e0a901584661cf2ffe29fab3dad2be69a74e1fe7d36379d9f8c968c vpu.v
   32780052 22f432f6b418b2ef44ec12e6e18754d1302fdb253d2f9d334c17f083418f3d2c vpu_lane.gds
   116913 9a19415fb5a75533d489e2ae2e5744b4008502d52493368572daf11b97be37b4 vpu_lane.lef
   3981980 328ea6dda569318bef84e1181e9a57fccaf9f826ce429698f3c270e5cca0fec9 vpu_lane.v

The "dirty" mark is the recorded ``runs/signoff.csv``.

Release figures
---------------

The release carries the figures of run 017: SIGNOFF PASS on both levels,
setup +0.268 ns (lane) and +0.055 ns (top), hold +0.049 and +0.111 ns, flat
timing +0.134 and +0.049 ns, clock insertion 2.481 ns and skew 0.589 ns over
every register of the unit, utilization 51.8% and 51.1%, static drop 0.030%
and 0.024%, 39.4 mW a lane and 188.8 mW for the unit at the typical corner.
The clock trunks are the one missed target.
