Release 1.2
===========

Release 1.2 is commit ``97e1508``, the commit that adds this record: the ECO of run 022 (commit ``dde8b33``),
the fix of the ECO's views at the typical and fast corners (``100683e``), and
the run records and documents. No sign-off input changed after ``18f7c5b``
other than the Makefile's and the make includes' rules.

Release check
-------------

``signoff run signoff/vpu_ce_limit.toml --release --out
build/signoff/vpu_ce_limit.release`` ran at commit ``18f7c5b`` in a working
copy whose ECO layout is byte for byte that of run 022 (same DEF and GDS), after
a ``--record`` run there wrote the configuration's figures. Those recorded rows
equal the ones that run 022 wrote, and every sign-off input that the release
run's report lists (the constraints, the design file and the built sources,
netlists and layout) is unchanged at the release commit.

.. code-block:: text

   SIGNOFF PASS vpu_ce_limit: 32 passed; not applicable: lock, rebuilt

The faults check planted and caught all four of the configuration's faults:

.. code-block:: text

   ce_limit_compare_above        caught by bench:run/test=ce_limit: BENCH FAIL cycle 753: ce_limit: limit 1: IRQ_STATUS.CE_LIMIT ...
   ce_limit_compare_above_proof  the command exited with 2 and printed 'LIMIT PROOF FAIL'
   ce_limit_zero_limit_sets      caught by bench:run/test=ce_limit: BENCH FAIL cycle 683: ce_limit: limit 0: IRQ_STATUS.CE_LIMIT ...
   scan_cut_new_register         the command exited with 2 and printed 'SCAN SHIFT FAIL vpu'

The record check found all 20 recorded figures within 2%. Mutants: 93.3% of
all and 95% of control (0, 26 and 102 survive, as in release 1.1); coverage
99.0% of lines and 97.9% of branches. The lock was not compared, since the
locked files do not lie beside the working copy's build; the working copy of
the project passes it (1 of 1). A release of over 10,000 cells skips the
kit's extra DRC rules; they passed in run 022 on the same layout.

Hand-off
--------

``make handoff HANDOFF_LEVELS="vpu_lane vpu_ce_limit"`` in run 022's checkout,
brought to ``100683e`` and with the ECO's typical and fast views written again
from the final layout, built release 1.2's package from run 022's sign-off
reports in five minutes:

.. code-block:: text

   HANDOFF SDC PASS vpu_ce_limit func slow: 35713 endpoint slacks (17859 setup, 17854 hold) and 376 input ports compared (7 reach no endpoint), largest difference 0.0 ps ...
   HANDOFF SDC PASS vpu_ce_limit shift fast: 35698 endpoint slacks (17849 setup, 17849 hold) ... largest difference 0.0 ps ...
   handoff: 41 files in build/handoff, commit 100683ea754028df7be60ea512e2b8e56918163f, dirty yes

All 12 SDC checks (two levels, two modes, three corners) passed at 0.0 ps.
The manifest says every sign-off input is unchanged; the tree counted as
dirty only for run 022's new rows of ``runs/signoff.csv`` and the new
picture, which this commit adds. The package holds the top's files under the
build folder's name (``vpu_ce_limit.gds``, ``.lef``, ``.v``, and each corner's
Liberty, SPEF and SDC), the lane's views as in release 1.1, the grade set-up,
and the sign-off, clock and SDC reports of both levels.

Release 1.1 still builds and signs off from the same tree: run 022 rebuilt its
layouts byte for byte and signed both levels off. In the same checkout,
brought to ``d6802c3``, ``make handoff`` without ``HANDOFF_LEVELS`` packaged
release 1.1 as before: 41 files, 12 of 12 SDC checks at 0.0 ps, a clean tree
and every sign-off input unchanged.
