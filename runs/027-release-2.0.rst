Release 2.0: release check and hand-off package
===============================================

In the clean checkout of run 026 (commit ``82c3e82``), after its sign-off,
``signoff run signoff/vpu_lane.toml --release`` and ``signoff run
signoff/vpu.toml --release`` ran with their own output folders
(``build/signoff/LEVEL.release``), and then ``make handoff
HANDOFF_SIGNOFF_RUN=release THREADS=8`` built the package from those runs'
reports.

.. code-block:: text

   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS vpu: 31 passed; not applicable: lock, frozen, rebuilt

The release bars passed on both levels with nothing pending. The faults
check planted and caught 8 faults in the lane and 12 at the top, the top's
fault in the routed-netlist fault run among them, which is planted only at a
release. The record check found both levels' figures within 2% of those
that run 026 recorded in ``runs/signoff.csv``.

``make handoff`` took 5 minutes and wrote 41 files and the manifest
(386 MiB) into ``build/handoff``. The manifest names commit ``82c3e82``, the
release runs' reports, and a working tree that was not clean, since the
sign-off run had redrawn the two pictures and written ``runs/signoff.csv``;
it also records that every file that the sign-off read is unchanged. The SDC
check compared every endpoint's setup and hold slack and every input port's
worst slack under the package's SDC against the sign-off's, in both modes at
every corner, and passed all twelve at 0.0 ps:

.. code-block:: text

   HANDOFF SDC PASS vpu func slow: 35429 endpoint slacks (17718 setup, 17711 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps at csr_rdata[30] (setup) (limit 5 ps), setup +0.1128 ns (sign-off +0.1128), hold +0.2062 ns (sign-off +0.2062)
   HANDOFF SDC PASS vpu func fast: 35429 endpoint slacks (17718 setup, 17711 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps at u_csr.u_slave.address_q[5]$_DFFE_PP_/D (setup) (limit 5 ps), setup +0.8546 ns (sign-off +0.8546), hold +0.1093 ns (sign-off +0.1093)
   HANDOFF SDC PASS vpu_lane func slow: 12368 endpoint slacks (6184 setup, 6184 hold) and 167 input ports compared (2 reach no endpoint), largest difference 0.0 ps ...

The package was not read by a chip flow, and the release 1.1 and 1.2
packages were not built again in this run; they build from their own
commits.
