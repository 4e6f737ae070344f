Top rebuilt on the signed-off lane, repair at maximum RC
========================================================

The top was built again from its RTL with the views of the signed-off lane
(run 011), each corner's Liberty written in a session of its own, and with the
fill cells' supplies connected in the stages. The levels now pin their thread
counts (lane 5, top 8), so the top's layout changed with its count as well.
A partial sign-off (``--only`` every check but bench, coverage, mutants and
drc; ``build/signoff/vpu.try1``) read this layout.

What passed now
---------------

The grid check passes: every fill cell's supply pin is on VDD or VSS. LVS
passes inside the lane too, since the merged lane GDS is the one of run 011.
Both pending rows are closed. The lanes' ``replay_share`` assertion no longer
fires in the gate-level runs. It now waits for a first reset to reach the lane
(a flag that starts at 0 in simulation and has no load, so the lane's
synthesized netlist kept its hash).

Setup at maximum RC
-------------------

Five load-buffer paths missed setup at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.079016 ns (at least 0),
        u_lsu.u_buffer.frame_slot[0]$_DFFE_PP_/Q to u_lsu.u_buffer.ld_word[22]$_DFFE_PP_/D;
        5 of 17381 endpoints miss, by 0.203 ns in all

The router's own timer read +0.316 ns on the same path from its extraction.
The launch register's output load was 129 fF there and 143 fF at sign-off,
which extracts the slow corner at the nominal rules' capacitance times 1.12.
The data path came out 0.32 ns longer over 16 stages, and the path has a long
chain of small repair buffers, so the gap is mostly wire.

A trial with a larger late-data factor in the router's sign-off aim (1.10)
only moved the worst paths to port budgets that sign-off passes, and ended at
-0.444 ns in the flow's own reading. The top's repair on the routed design
now extracts with a copy of the kit's rules whose capacitances are scaled by
1.12 (``build/kit/rcx_max.rules``, made by ``flow/vpu/vpu.mk``). The lane's
stages are unchanged.

=============================== ============= =============
Sign-off figure                 nominal rules rules x 1.12
=============================== ============= =============
worst setup slack (slow)        -0.079 ns     +0.114 ns
setup endpoints missing         5             0
worst hold slack (fast)         +0.067 ns     +0.068 ns
=============================== ============= =============

With the two scheduler changes of review rows B8 and B9 the top was built
again (29,001 cells synthesized) and its slack check read +0.054 ns of setup
and +0.038 ns of hold.

Gate-level runs
---------------

Of 24 runs, one failed: +test=hardfault on the routed netlist from seeds 1
and 3 and from all ones, where the stuck lane's sweep over six injection
delays failed banks 1011 only. On the synthesized netlist the same step read
1111. The sweep assumes that six delays reach four banks, and the start state
moved that. Its cause is followed up in the next record.

Not checked
-----------

Bench, coverage, mutants and DRC were left out of this run, and levels failed
because the lane's RTL had changed since its passing run.
