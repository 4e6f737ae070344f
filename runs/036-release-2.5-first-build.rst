Release 2.5, first build: a port buffer folded into a gate at the top
=====================================================================

Release 2.5 changes one rule of the frame scheduler: the hold-off of stolen
scrub frames during a memory frame's grant wait also ends when the scrubber
is six rows behind (``e4b4f16``; the specification's Scrubber section gives
the rule). A clean checkout of ``e4b4f16`` with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record THREADS=8`` from 13:14 UTC on
2026-12-27.

The lane signed off, and its final DEF is byte for byte run 035's (MD5
``c3f576f4``). Its release run in the same checkout (``signoff run
signoff/vpu_lane.toml --release -j 6``, 22 minutes) passed too:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels

The top's sign-off failed one item of the electrical check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 170 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sres_ready

In run 035's top, ``sres_ready`` drives ``input359``, an ``sg13g2_buf_1``. In
this top it drives ``remap12788``, an ``sg13g2_nor2b_2``, from the
detailed-placement stage on: ``input359`` is still in ``5_stitch.v`` and
gone from ``6_detail.v``. The setup repair of that stage had folded the
port's buffer into the gate behind it. The clock tree and route stages hold
the port nets with ``set_dont_touch`` before their repairs, and the
detailed-placement stage did not; run 035's repair there happened to leave
every port buffer alone.

The stage now holds the port nets too (``2a0548c``). The top laid out again
from its detailed placement in the working copy drives ``sres_ready`` into
``input359`` again, and ``signoff run signoff/vpu.toml --only electrical``
on that layout passed 19 of 19 items. The run was stopped once the failure
was read, with the top's checks up to mutants done (25 passed, electrical
failed) and drc, faults, goals, levels and record not finished; no own check
ran. Run 037 is the clean build of ``2a0548c``.

The lane's detailed-placement stage repairs setup with its port nets free in
the same way. Its electrical check passed in this run and in run 035, and
its flow was not changed.
