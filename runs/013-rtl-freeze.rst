RTL freeze
==========

The RTL of both levels is frozen at commit ``ecd40a7`` (the scheduler's
change for streamed loads, review row B9). From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

What the last changes answered
------------------------------

=========== ===================================== ==============================================
Commit      Change                                Reason
=========== ===================================== ==============================================
``c619d2d`` lane checks arm on the first reset    sign-off gatesim, run 009: ``replay_share``
                                                  fired from random start states at the top
``375f28f`` rewind count follows every tied lane  bench cases for ties and a rewind at
                                                  retirement (review row B8)
``ecd40a7`` no scrub-only frame while a memory    pending row ``streamed_loads``, 3.797 results
            frame waits for its grant             a cycle (review row B9)
=========== ===================================== ==============================================

The lane's synthesized netlist kept its hash across ``c619d2d``, so the
signed-off lane layout of run 011 stands. The top was built again after
``ecd40a7`` (run 012).

Coverage and size at the freeze
-------------------------------

In run 015 the sign-off's coverage check over all twelve bench runs read
98.97% of lines and 97.77% of branches at the top level and 98.55% and
97.54% in the lane (limit 90%), and the mutant check passed on both levels.
The sign-off counts 28,988 cells in the top's synthesized netlist with the
lanes outside, and 19,346 in the lane's.

Frozen outline
--------------

The floorplans size each core for 52% utilization, cell area over the core
less the macros and their halos, on the scan netlist. The outlines that this
gives are now goals of the sign-off configurations, so a run on another die
fails:

============ ================== =========================================
Level        Die (um)           Utilization on the final layout (own check)
============ ================== =========================================
``vpu_lane`` 796.32 x 1,288.98  59.1%
``vpu``      3,334.56 x 1,814.4 61.6% of the spine
============ ================== =========================================

The final figures lie above 52% because port buffers, the clock tree, timing
and hold repair add cells after the floorplan is sized. They stand as the
pending row ``own_utilization``.
