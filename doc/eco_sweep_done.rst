Release 2.2: SWEEP_DONE as a metal-only ECO
============================================

Release 2.2 adds IRQ_STATUS.SWEEP_DONE, an interrupt when the scrubber completes
a sweep, and raises the ID to 0x4B570003. The lanes do not change. The top is
changed as a metal-only ECO on release 2.1's routed database: the spare cells
and the revision's tie cells that release 2.1 placed take new wires, and no
cell is added, removed, moved or resized. This page is the plan of that ECO, written and bounded before the
ECO ran; the figures in it come from the ECO as run (run 029). The interface
gives the registers and the timing of the bit (*Knotweed-VPU interface*,
section Registers).

Since release 2.3 the change is part of the RTL, and the ECO's files
(``eco/sweep_done/``, ``flow/eco/``) stay in the tree outside the build and
CI. They run in a checkout of commit ``99f9e4c``, where ``make signoff``
builds release 2.1 and makes the ECO on it.

Function
--------

Three registers are new, one on ``clk`` and two on ``clk_cfg``:

===================== ========= =================================================================
Register              Clock     Next value
===================== ========= =================================================================
``sweep_pending``     ``clk``   0 in a core reset, else the count of a sweep in SCRUB_SWEEPS this
                                cycle, or the held value unless this edge hands events over
                                (``take``), as the other core events are held
``irq_status[5]``     clk_cfg   0 in a configuration reset, else set on ``take`` with
                                ``sweep_pending``, held otherwise, cleared by a write of 1 to bit 5
                                of IRQ_STATUS unless set on the same edge
``irq_enable[5]``     clk_cfg   0 in a configuration reset, else bit 5 of a write to IRQ_ENABLE
===================== ========= =================================================================

The read multiplexer gives bit 5 of both at offsets 0x00C and 0x010, ``irq`` takes
the sixth term, and ID bit 0 reads 1. The RTL change is ``eco/sweep_done/rtl.patch``,
which make applies to a copy of release 2.1's sources in ``build/eco/sweep_done/src``.
That copy is synthesized with the release's script, and its netlist is the
reference of the sign-off's equivalence check.

The count of a sweep is taken from SCRUB_SWEEPS itself: bit 0 of the counter
changes exactly when it counts, so the count is the XOR of that register's D and Q
pins. This covers saturation, where the counter stops and the bit must not be set,
without the 32-bit compare that the RTL writes. It holds because the counter's
enable sits in front of D: ``scrub_sweeps[0]`` is clocked by a leaf of the
``clk`` tree, not by a clock gate. The stage checks that and stops otherwise, and
the sign-off's equivalence check proves the whole change against the patched
RTL.

Signals of release 2.1
----------------------

The change reads nine signals of release 2.1's routed netlist. Each is written
in ``eco/sweep_done/signals.txt`` over the RTL's registers and ports, and
``flow/eco/signatures.py`` finds the net that carries it (or its complement, or a
pair of nets whose AND gives it) by evaluating the whole netlist on 4,096 random
patterns, with slices in which the address and write registers hold the values
that make the decodes true. The search only proposes nets. The sign-off's
equivalence check proves the result.

====================== =============================================== ===========================
Signal                 Function                                        Net in release 2.1
====================== =============================================== ===========================
``core_rst_n``         core reset, synchronized                        ``u_core_reset.stage2_n``
``cfg_rst_n``          configuration reset, synchronized               ``u_config_reset.stage2_n``
``phase``              ``phase_known`` and ``tick == tick_seen``       AND of ``u_csr.phase_known``
                                                                       and ``_02193_``
``read_take``          read address taken                              complement on ``_06521_``
``read_irq_status``    read index 3                                    ``_06588_``
``read_irq_enable``    read index 4                                    ``_06584_``
``write_data_5``       write data bit 5, held or from the port         ``_08238_``, complement on
                                                                       ``_08081_``
``write_irq_status``   write to index 3 with strobe 0                  complement on ``_07381_``
``write_irq_enable``   write to index 4 with strobe 0                  AND of ``_08146_`` and the
                                                                       complement of ``_07277_``
====================== =============================================== ===========================

``take`` is ``phase`` with both resets. The count of a sweep is the XOR of
``u_csr.u_perf.scrub_sweeps[0]``'s D and Q pins, and the old next values of
``irq`` and ``u_slave.rdata_q[5]`` are the nets on their D pins.

Spares
------

The change needs 21 gates and three flops. They come from six groups that lie
among the configuration registers, each chosen for the logic that it sits next
to (group places from ``reports/spares.txt``):

========== ============ ===================================================== ==========================
Group      Place (um)   Gates used                                            Builds
========== ============ ===================================================== ==========================
``g00``    100, 106     ``nand2``, ``o21ai``, ``a21oi``, ``mux2``             read data bit 5, beside
                                                                              ``rdata_q[5]``
``g01``    320, 106     ``mux2`` (as AND), ``o21ai``, ``inv``, ``nor2``       ``phase``, the status set
                                                                              or hold, the enable write
``g10``    100, 310     ``nand2``, ``mux2``                                   the ``irq`` term, beside
                                                                              ``irq``
``g11``    330, 310     ``xor2``, ``a21oi``, ``inv``, ``nor2``, ``flop``      ``sweep_pending``
``g42``    340, 121     ``nand2``, ``a21oi`` (as NAND), ``o21ai``, ``mux2``    ``irq_status[5]``
                        (as AND), ``flop_cfg``
``g43``    330, 350     ``mux2``, ``a21oi`` (as NAND), ``xor2`` (as           ``irq_enable[5]``
                        inverter), ``flop_cfg``
========== ============ ===================================================== ==========================

A gate used as AND, NAND or inverter has its other inputs on its group's tie
nets. Every pin of the change is listed in ``eco/sweep_done/change.txt``, by
instance, pin and source. The write select of the enable is formed in group 01,
next to the write decode, because ``_08146_`` comes from a ``nor3_1`` that reached
1.47 ns of slew when it had to reach group 43 itself (run 029, first round).

The revision bit 0 needs no gate: the tie-high and tie-low cells of
``u_csr.u_revision.g_bit[0]`` swap nets, so the bit's net moves to the tie-high
cell and the tie-low cell takes the tie-high cell's open net. The two cells sit
within 28 um of each other, since the flow moves the open one beside the one in
use before legalization.

Clocks
------

Every spare flop has been on a leaf of its clock's tree since release 2.1, so the
change connects no clock pin, and each leaf keeps its load and its skew:

======================== ========================== ====== ===============
Flop                     Leaf net                   Sinks  Clock arrival
======================== ========================== ====== ===============
``spare_g11_flop``       ``clknet_leaf_224_clk``    8      2.429 ns
``spare_g42_flop_cfg``   ``clknet_leaf_21__00569_`` 8      2.173 ns
``spare_g43_flop_cfg``   ``clknet_leaf_39__00569_`` 5      2.164 ns
======================== ========================== ====== ===============

The arrivals are at the slow corner on release 2.1's extracted parasitics.
``_00569_`` is the gated ``clk_cfg``. The change adds no load to a leaf, and
the router moved only a short Metal2 and Metal3 jog of one leaf net
(``clknet_leaf_242_clk``), so the finish stage reports the same skew
before and after it for both clocks. The own clock checks run on the changed
top.

Scan
----

The three flops are scan flops in release 2.1's chains, and the change keeps
their scan pins, so every chain keeps its order: 17 chains of at most 456
flops at the top, eight of at most 344 in each lane. The flops now capture the
new function in place of 1.

======================== ================== =========
Flop                     Chain              Position
======================== ================== =========
``spare_g42_flop_cfg``   ``scan_in[2]``     86
``spare_g43_flop_cfg``   ``scan_in[10]``    210
``spare_g11_flop``       ``scan_in[10]``    217
======================== ================== =========

The own scan shift check shifts every chain of the changed top. To show that
the check reaches these flops, a fault entry of the sign-off configuration
ties ``spare_g42_flop_cfg``'s scan input to 0, and the check must then fail.

Timing
------

The stage times the change before it routes. Every net that the change leaves
alone keeps release 2.1's extracted parasitics. The timer drops them from a net
whose pins change, so each touched net is estimated as the bounding box of its
pins at 0.173 fF/um, the figure of the spares' reach, and the estimates are
taken off again before the route. The report covers every path through a pin
that the change connects and through the driver of every touched net, since a
net that gains a load slows its other loads too. After routing, the finish
stage extracts the changed top and times the same paths again. Slack in ns,
setup at the slow corner and hold at the worst corner (the fast one for every
path here):

================================================ ======== ======== ======== ========
Endpoint                                         Setup,   Setup,   Hold,    Hold,
                                                 before   routed   before   routed
================================================ ======== ======== ======== ========
``spare_g11_flop`` (sweep pending)               +0.231   +0.202   +0.356   +0.373
``spare_g42_flop_cfg`` (IRQ_STATUS bit 5)        +3.564   +3.570   +0.321   +0.321
``spare_g43_flop_cfg`` (IRQ_ENABLE bit 5)        +4.465   +4.453   +0.454   +0.470
``u_csr.irq``                                    +3.439   +3.296   +0.324   +0.344
``u_csr.u_slave.rdata_q[5]``                     +2.621   +2.642   +0.224   +0.211
``u_csr.g_pending[3].u_event.pending[31]``       +0.071   +0.137
``u_csr.g_counter[5].value[8]``                  +0.164   +0.127
``u_csr.u_slave.rdata_q[16]``                                      +0.137   +0.133
================================================ ======== ======== ======== ========

The last three are paths of release 2.1 through nets that the change loads
(the hand-off phase and the read index). The estimate is within 0.07 ns of the
routed extraction on every path. A first version of the estimate at 0.2 fF/um
read -0.02 ns on ``pending[31]``, which the extraction passes by 0.14 ns, and was
dropped for that reason. No path is close to failing hold, so no spare buffer
is needed as a delay. The tight path is the count of a sweep: the D pin of
``scrub_sweeps[0]`` comes at the end of the counter's carry chain, 8.2 ns after
the edge, and the XOR, the AND-OR and the NOR behind it take 0.8 ns. The
sign-off reads every path of the changed top at every corner on its own
extraction at maximum RC, and its figures are in run 029. There the unit's
worst setup path fell from +0.170 to +0.091 ns: a path of release 2.1 from the
core reset's synchronizer flop into the load/store unit, which slows because
the change takes ``core_rst_n`` from that flop's own net and adds three
inputs to it. The plan's report covered that flop's output but listed only
the worst endpoint through it on the flow's extraction, which this path was
not; a buffered copy of the reset near the configuration registers would
have left it alone.

Routing
-------

The stage (``flow/eco/rewire.tcl``) runs on release 2.1's routed database. It moves
the pins, then:

* Nets that lose a pin lose their wiring. Nets that only gain one keep it.
* Every touched net is held to Metal2 and Metal3 (pins are on Metal1).
* Every other net is held from routing, so that the router does not route it
  again, although it may still shift one aside to make way.
* The trunk's jog patches that the router drops are put back by the route stage's
  patch step.

The change then touches Metal1 to Metal4 and Via1 to Via3. Metal1 and Via1 are
the pins' own access. Metal4 and Via3 change because the router routes every net
whose pins change anew, including the nets that only gain a pin, and their
release 2.1 runs on Metal4 move to Metal2 and Metal3; the router also shifted one
neighbour's Via3 aside. Letting the touched nets use Metal4 and Metal5 as well
touched Metal5 and Via4 too (a trial of run 029). Metal5, Via4 and the top
metals stay release 2.1's, and the sign-off's ``[frozen]`` table holds those
layers. Its ``layers`` entry lists the layers that must not change, which is how
the sign-off reads it, so the layers that the change touches are the rest. To
keep Metal4 as well, a net that only gains a pin would have to keep its wiring
and take a branch, which this router does not do on a net whose pins change;
holding the other nets as special wires in a session of their own does not
change that, and was not tried.

The ``[frozen]`` table keeps ports, pins, pin order, outline and the base
layers, which compares every cell and its place with release 2.1's, the
filler cells among them: the change places no cell and no filler, and the
finish stage finds the rows full. The layout has no metal fill.

Antennas are checked after the route and none are found, so the spare diodes are
not used.

Counts
------

The bounds were set before the ECO ran, from the change as listed:

=================== ========= ========================================================
Figure              Bound     From
=================== ========= ========================================================
cells_added         0         a metal-only change
cells_removed       0
cells_moved         0
cells_resized       0
nets_rerouted       114       the 57 nets that the change touches, and as many again for
                              neighbours that the router shifts aside
=================== ========= ========================================================

The ECO as run reroutes 94 nets (run 029).

Running it
----------

``make eco-final`` builds release 2.1's top if needed, then the signals, both
stages, the GDS, the views and the picture. ``make signoff-vpu_sweep_done`` runs
the sign-off command on ``signoff/vpu_sweep_done.toml``, and ``make signoff`` runs
both as part of its steps, with the own checks on the changed top.
``make sweep-proof`` proves the new bit's rules on the patched RTL from every
register state (saturation, core reset, a set and a clear in one cycle, and
``irq``), and ``make sweep-proof-bad`` shows it refusing two broken copies;
both run in CI.
