Knotweed-VPU integration
========================

The unit is delivered as one hard block, ``vpu``, of 3,334.56 x 1,814.40 um,
with its four lanes placed inside. The payload chip has one, fed by the RV32 control core over the
dispatch and configuration ports and by the sample memory over the AXI4
port. The ports and registers are given in *Knotweed-VPU interface*, and the
design behind them in *Knotweed-VPU specification*.

Hand-off views
--------------

``make top-handoff`` builds the unit's views from a clean checkout and the
installed kit into ``build/handoff/``, and ``make lane-handoff`` adds those of
the lane partition. ``make signoff`` builds both and signs them off first.
Nothing below is kept in the repository.

====================== ============================================== ===================================
View                   File                                           Contents
====================== ============================================== ===================================
layout                 ``vpu.gds``                                    merged GDS, lanes and macros included
abstract               ``vpu.lef``                                    outline, pins, routing blockages on
                                                                      every layer the unit uses
timing model           ``vpu_slow.lib``, ``vpu_typical.lib``,         one Liberty file for each corner,
                       ``vpu_fast.lib``                               each written in a session of its own
netlist                ``vpu.v``                                      gate-level, with the four lanes as
                                                                      instances of ``vpu_lane``
parasitics             ``vpu.spef``                                   the top's own wires, nominal
                                                                      extraction rules
constraints            ``vpu.sdc``                                    the unit's constraints as the final
                                                                      layout was timed, functional mode
lane partition         ``vpu_lane.gds``, ``.lef``, ``_slow.lib``,     the same views of the lane
                       ``_typical.lib``, ``_fast.lib``, ``.v``,
                       ``.spef``, ``.sdc``
====================== ============================================== ===================================

The timing models are written from constraints without the driving cells
of the unit's own SDC, so no arc carries the slow library's input driver.
The source constraints by mode are ``constraints/vpu.func.sdc`` and
``constraints/vpu.shift.sdc``, and they read the long-life grade set-up
``flow/common/long_life.tcl``.

The Liberty views are written unaged. The chip applies the long-life set-up
in each timing session, and it derates the unit's arcs like its cells,
which is slightly pessimistic for the wires inside. For the final check of
the paths across the boundary, read the netlist and parasitics flat.

Clock
-----

``clk`` enters at the middle of the south edge. The insertion delay from that
pin to the unit's registers is at most 5.1 ns at the slow corner with the
aging derate, and the skew inside the unit is at most 0.7 ns. The timing
model gives the actual insertion as the latency of the clock pin, and the
chip balances the fabric and the digitizer interface to it.

``clk_cfg`` is made inside the unit. The chip drives ``cfg_phase`` from a
register on ``clk`` that alternates 1 and 0 and is high in the cycle before
each rising edge of the control core's 66.5 MHz clock. The unit samples it on
``clk`` and passes every second ``clk`` pulse, so its configuration port runs
in phase with the control core. ``cfg_phase`` must keep alternating through
both resets. In test mode it is ignored.

Resets
------

``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time. The
unit synchronizes both on ``clk`` for assertion as well as release. Each must
be held low for at least 16 ``clk`` cycles with ``clk`` running, and either
may be asserted alone. ``rst_n`` is also the fabric's ARESETn, so the memory
port and the fabric always leave reset together.

A core reset takes effect on the third ``clk`` edge that samples ``rst_n``
low, and a configuration reset on the first ``clk_cfg`` edge at or after the
third ``clk`` edge that samples ``cfg_rst_n`` low. A transfer whose handshake
completes on that edge or on the two ``clk`` edges before it is discarded with
the work behind it, so software should not count on a configuration write
made just before a configuration reset. The configuration port's readies and
valids come from registers, so they never change between two ``clk_cfg``
edges.

After ``rst_n`` is released the unit initializes its register file in 256
cycles, about 265 from the release in all, with ``disp_ready`` low. The
control core only needs to wait for ``disp_ready``. While a domain is in reset its
ports accept no transfer, and ``irq`` is low during a core reset. In test mode
the reset synchronizers are bypassed, so both resets must be held high during
scan shift unless the tester drives them.

Port budgets
------------

Each port is registered next to its pin inside the unit. The budgets are the
time that the chip side may use, counted from the mean clock arrival at the
unit's registers, so the chip's registers on these paths must be balanced
to that arrival. They are checked with an ``sg13g2_buf_4`` driving each input
and a load of 20 fF on each output.

================================ ============ ========== ===========
Ports                            Clock        Budget     Edge
================================ ============ ========== ===========
``mem_*`` (AXI4 master)          clk          3.8 ns     south
``disp_*``, ``sres_*``           clk          3.4 ns     west
``csr_*`` (AXI4-Lite slave)      clk_cfg      6.0 ns     west
``cfg_phase``                    clk          6.0 ns     west
``irq``                          clk          2.8 ns     west
``cfg_rst_n``                    none         none       west
``clk``, ``rst_n``               none         none       south
``scan_*``, ``test_mode``        clk          shift only east
================================ ============ ========== ===========

Power
-----

The supply pins ``VDD`` and ``VSS`` are horizontal straps on TopMetal2 across
the whole block. The chip's grid joins them at the east and west edges.
Where a chip strap on TopMetal2 wider than 5 um runs beside one of the unit's
for more than 50 um, it must keep 5 um from it.

The unit's static drop is at most 3% per rail, counted from its TopMetal2
pins, of which 1.5% is spent in the top and 1.5% in the lanes. The chip's
drop up to those pins is not included and must be budgeted at chip level.

Long-life grade
---------------

The long-life grade is applied from the installed kit at build time by one
script, ``flow/common/long_life.tcl``, which is also handed off. It sets the
aging derate (late 1.1235 on cells and clock wires at the slow corner, 1.05
on data wires, early 0.95 unaged), the transition limits of 1.2 ns on signal
nets and 0.5 ns on clock paths, and the double-width wire rule for clock
trunks on Metal4 and Metal5. It loosens nothing. The chip sources it in each
timing session, where it takes the corner from the session.

Scan
----

The unit has 49 muxed-D scan chains on ``scan_in[48:0]`` and
``scan_out[48:0]``. Chains 0 to 16 are in the top, and chain 17 + 8 l + k is
chain k of lane l. The longest chain holds 450 flops, so one load takes 450
cycles, 22.5 us at 20 MHz. To shift, set
``test_mode`` and ``scan_en`` to 1 and run ``clk`` at 20 MHz. Test mode opens
all clock gates, makes ``clk_cfg`` equal to ``clk`` and bypasses the reset
synchronizers. ``scan_en`` is buffered inside the unit. The SRAM macros are
not on the chains, and their BIST ports are tied off.
