Releases 2.1 and 2.2: release checks and hand-off package
=========================================================

In the clean checkout of run 028 (commit ``947958f``), after its sign-off,
``signoff run signoff/vpu_lane.toml --release`` (17 minutes, 4 threads) and
``signoff run signoff/vpu.toml --release`` (34 minutes, 4 threads) ran with
their own output folders (``build/signoff/LEVEL.release``):

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt

The faults checks planted and caught 8 faults in the lane and 12 at the top,
the release-only fault of the routed-netlist fault run among them, and the
record checks found both levels' figures as run 028 recorded them.

Release 2.2's release run ran in run 029's checkout. Its first attempt
passed 31 checks and failed the record check: run 029 had written its figures
to ``runs/signoff.csv`` in the checkout, and a ``git checkout`` of that file
before a pull dropped them. With run 029's figures committed (``993a800``),
the release run passed in 15 minutes on 10 threads:

.. code-block:: text

   SIGNOFF PASS vpu_sweep_done: 32 passed; not applicable: lock, rebuilt
   PASS  faults       4 of 4 items passed, 96 s
   PASS  record       20 of 20 items passed, 0 s

The frozen check passed again at the release bars: no cell added, removed,
moved or resized, 94 nets rerouted against 114, and Metal5, Via4 and the top
metals as release 2.1's.

The package
-----------

``make handoff HANDOFF_LEVELS="vpu_lane vpu_sweep_done"
HANDOFF_SIGNOFF_RUN=release THREADS=8`` then built release 2.2's package from
the lane's release run of release 2.1 and the ECO's release run, after the
lane's own-check reports of run 028 were copied beside the ECO's (the first
attempt stopped on their absence). It wrote 41 files and the manifest
(396 MiB) into ``build/handoff``, in 6 minutes. The manifest names commit
``993a800`` and a clean working tree. The top's files are
``vpu_sweep_done.*``, and the cell inside them is ``vpu``. The SDC check
passed all twelve at 0.0 ps:

.. code-block:: text

   HANDOFF SDC PASS vpu_lane func slow: 12404 endpoint slacks (6202 setup, 6202 hold) and 167 input ports compared (2 reach no endpoint), largest difference 0.0 ps ..., setup +0.2299 ns (sign-off +0.2299), hold +0.1343 ns (sign-off +0.1343)
   HANDOFF SDC PASS vpu_sweep_done func slow: 35652 endpoint slacks (17828 setup, 17824 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps at csr_rdata[17] (setup) (limit 5 ps), setup +0.0907 ns (sign-off +0.0907), hold +0.1419 ns (sign-off +0.1419)

Not built here: a package of release 2.1 alone (``make handoff
HANDOFF_SIGNOFF_RUN=release`` in a checkout of ``947958f`` builds it from the
release runs above), and the packages of earlier releases, which build from
their own commits. The package was not read by a chip flow.
