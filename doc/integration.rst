Knotweed-VPU integration
========================

The unit is one hard block, ``vpu``, which the payload chip places once. Its
four lanes are hardened partitions (``vpu_lane``) placed in a row along the
north side, and the spine with the four load-buffer macros runs along the
south edge. The control core drives the dispatch and configuration ports on
the west edge, and the memory fabric meets the AXI4 port in the middle of the
south edge, next to the clock pin. The ports and registers are described in
*Knotweed-VPU interface*, and the design behind them in *Knotweed-VPU
specification*.

The figures below come from two runs and are taken from their reports. Run
028 is the build and sign-off of both levels of release 2.1 from a clean
checkout. Run 029 is release 2.2's ECO on run 028's routed top, with the
sign-off of the changed top. Release 2.2's lanes are release 2.1's, and its
top keeps release 2.1's cells, places, outline and pins, so the layout
figures of the top hold for both releases. Where a figure of the changed top
was measured again, the table gives both runs. Each group of figures has a
table of its own, so that a later run only changes the tables.

Releases 2.2 and 2.1
--------------------

Release 2.1 has release 2.0's function, ports, pin order, registers (ID
0x4B570002), cycle timing, routing layers, blockages and supply scheme. It
adds spare cells to both levels and takes the revision byte of ID from tie
cells, so that later changes can be made in metal alone (see Spares and
revision). The floorplans size for the spares, so both outlines grew. Release
2.2 is the first such change. It adds IRQ_STATUS.SWEEP_DONE (bit 5) with its
enable in IRQ_ENABLE bit 5 and reads ID as 0x4B570003. It rewires spares and
the revision cells of bit 0 in release 2.1's routed top, and it changes only
Metal1 to Metal4 and Via1 to Via3. Its lanes are release 2.1's. For the chip,
the changes from release 2.0 are these:

- The lane is 868.80 um wide (862.08 um before) at the same height, and the
  unit 3,624.48 x 1,859.76 um (3,597.60 x 1,855.98 um). The channels between
  the lanes keep their width of 39.84 um, so ``u_lane1`` to ``u_lane3`` sit
  6.72, 13.44 and 20.16 um further east, and every lane sits 3.78 um further
  north. The load-buffer macros move 13.44 um east.
- The south edge's pins move 13.44 um east with the middle of the edge, and
  the east edge's pins move 26.88 um with the edge. The west edge does not
  change. The supply straps keep their heights and end 26.88 um further east.
  The lane's ports move 2.88 um east along its south edge, and the lane has
  34 ``VSS`` straps (33 before).
- The timing views, parasitics, power and clock figures are new. The lane
  has 2,752 flops on its scan chains (2,729 and 23 spares) and the top 7,740
  (7,687 and 53 spares). The longest chains are 456 flops at the top and 344
  in the lanes.
- Release 2.2's top has exactly release 2.1's cells at the same places and
  orientations, the same outline, and the same pins in the same order, as a
  comparison of the two final DEF files shows. Its timing views, parasitics
  and power figures are its own.

Earlier releases build from their own commits. Release 2.1 is commit
``947958f``. Release 2.0 builds from commit ``82c3e82``, release 1.2 from
``97e1508`` and release 1.1 from ``45dd59b``. Release 1.2 was an ECO on
release 1.1's routed top, and its package is built at its commit with ``make
handoff HANDOFF_LEVELS="vpu_lane vpu_ce_limit"``, which names the top's files
``vpu_ce_limit.*`` although the cell inside is still ``vpu``. The registers
differ between releases as follows (*Knotweed-VPU interface*, Registers):

============== ============== ======================================= =====================================
Register       Release 1.1    Releases 1.2, 2.0 and 2.1               Release 2.2
============== ============== ======================================= =====================================
ID (0x000)     0x4B570001     0x4B570002                              0x4B570003
IRQ_STATUS     bits 3:0       bit 4 CE_LIMIT added, cleared by        bit 5 SWEEP_DONE added, set by every
                              writing 1                               completed sweep, cleared by writing 1
IRQ_ENABLE     0x0000000F     0x0000001F at reset, bit 4 enables      0x0000001F at reset, bit 5 enables
                              CE_LIMIT                                SWEEP_DONE
CE_LIMIT       (reads 0)      0x054, RW, reset 0: a nonzero LIMIT     as in release 1.2
                              sets IRQ_STATUS bit 4 when CNT_RF_CE
                              or CNT_MEM_CE counts to it
============== ============== ======================================= =====================================

With LIMIT at its reset value of 0, CE_LIMIT is never set, and IRQ_ENABLE bit
5 resets to 0, so no later release raises ``irq`` where release 1.1 would
not. Note that release 2.2 still sets IRQ_STATUS bit 5 after every sweep
while its enable is 0, so software that compares the whole of IRQ_STATUS
must mask that bit.

Hand-off package
----------------

``make handoff`` writes the package into ``build/handoff/``. On a build that
has not been signed off it runs ``make signoff`` first, and it refuses a
level whose sign-off did not pass. With ``HANDOFF_SIGNOFF_RUN=release`` it
takes each level's report from its release run
(``build/signoff/LEVEL.release``) instead, and stops if a level has none.
Nothing in the package is kept in the repository.

Release 2.2's package is built at the release 2.2 commit, on a build that
holds release 2.1's lane and the changed top with their release runs, with

.. code-block:: sh

   make handoff HANDOFF_LEVELS="vpu_lane vpu_sweep_done" HANDOFF_SIGNOFF_RUN=release

It names the top's files ``vpu_sweep_done.*``, as release 1.2's package named
them ``vpu_ce_limit.*``, although the cell inside the layout, abstract,
netlist and timing models is still ``vpu``. The lane's files are release
2.1's. Without a level list, ``make handoff`` hands off ``vpu_lane`` and
``vpu`` under their own names, which gives release 2.1's package at its
commit and release 2.0's at its own.

================================= ==============================================================
File                              Contents
================================= ==============================================================
``long_life.tcl``                 long-life grade set-up, as the build sources it
``LEVEL.gds``                     merged layout (the top's holds the lanes and macros)
``LEVEL.lef``                     abstract: outline, pins, blockages
``LEVEL_CORNER.lib``              timing model at the slow, typical and fast corner
``LEVEL.v``                       routed netlist (the top's instantiates ``vpu_lane``)
``LEVEL_CORNER.spef``             parasitics of the level's own nets at each corner
``LEVEL.MODE.CORNER.sdc``         constraints of the func and shift modes at each corner
``reports/LEVEL_clock_*.txt``     clock trunk wiring, insertion and skew, clock slew
``reports/LEVEL_signoff.txt``     sign-off verdict, drop, power, clock and slack figures
``reports/LEVEL_sdc_check.txt``   the SDC check below, one line a mode and corner
``MANIFEST.txt``                  size and SHA-256 of every file, and the commit
================================= ==============================================================

``LEVEL`` is ``vpu_lane`` or, for the top, ``vpu_sweep_done`` in release
2.2's package and ``vpu`` in the earlier ones. ``CORNER`` is ``slow``,
``typical`` or ``fast``. That makes 41 files and the manifest. The manifest
also names the sign-off runs whose reports were taken, and says whether the
working tree was clean and whether every file that the sign-off read is
unchanged. The package carries no list of the spare cells, so their groups
are given below (see Spares and revision).

Release 2.0's package was built with ``HANDOFF_SIGNOFF_RUN=release`` in the
clean checkout of run 026, at commit ``82c3e82``, from the release runs of
run 027. It held 41 files and the manifest, 386 MiB in all, and its SDC check
passed in both modes at every corner with the largest difference 0.0 ps.
Release 1.1's package (commit ``45dd59b``) held the same 41 files, 382 MiB
in all. Release 2.2's package was built in run 030 from the release runs of
the lane (release 2.1) and of the changed top, at commit ``993a800``. It holds
41 files and the manifest, 396 MiB in all, and its SDC check passed in both
modes at every corner with the largest difference 0.0 ps. Run 031 built it
again in a clean checkout of ``425886e`` (release 2.2's sources, with later
records) after one ``make signoff`` of all three configurations; its files
are run 030's but for the date line in each parasitics file.

The corners are the kit's:

========= ================ ================== =========================
Corner    Cells            Load-buffer and    Parasitics
                           bank macros
========= ================ ================== =========================
slow      1.08 V, 125 C    1.08 V, 125 C      capacitance x 1.12
typical   1.20 V, 25 C     1.20 V, 25 C       nominal
fast      1.32 V, -40 C    1.32 V, -55 C      capacitance x 0.88
========= ================ ================== =========================

The SPEF files are extracted from the final DEF with the kit's extraction
rules, in the same way as the sign-off extracts them, and their nets and
values are exactly those that the sign-off timed. The corner scale is written
in each file's ``*C_UNIT`` line, so a reader that honours the unit gets the
scaled values. Resistance is nominal at every corner. The router's own
extraction of the final layout is not handed off, because it read more net
capacitance than the kit's rules in run 026 (2.9% at the top and 2.0% in the
lane) and would not reproduce the sign-off's slack.

Outline and placement
---------------------

======================== ======================= ==============================
Level                    Outline (run 028)       Origin
======================== ======================= ==============================
``vpu`` (2.1 and 2.2)    3,624.48 x 1,859.76 um  lower left at (0, 0)
``vpu_lane``             868.80 x 1,288.98 um    lower left at (0, 0)
======================== ======================= ==============================

The lanes are placed unrotated (N) at y = 555.66 um, 908.64 um apart, and
each load-buffer macro is mirrored (FS) so that its pins face the channel or
the spine:

================================================ ===================== ======
Instance                                         Lower left (um)       Orient
================================================ ===================== ======
``u_lane0``                                      14.88, 555.66         N
``u_lane1``                                      923.52, 555.66        N
``u_lane2``                                      1,832.16, 555.66      N
``u_lane3``                                      2,740.80, 555.66      N
``u_lsu.u_buffer.g_lane[0].u_sram.u_macro``      863.52, 15.12         FS
``u_lsu.u_buffer.g_lane[1].u_sram.u_macro``      863.52, 139.86        FS
``u_lsu.u_buffer.g_lane[2].u_sram.u_macro``      1,976.16, 15.12       FS
``u_lsu.u_buffer.g_lane[3].u_sram.u_macro``      1,976.16, 139.86      FS
================================================ ===================== ======

Utilization over the placement rows, as the specification counts it
(section Floorplan), is 51.6% in the spine (863,569 um2 of cells over
1,674,054 um2) and 51.8% in the lane (386,690 um2 over 746,607 um2), inside
the 50% to 52% that it asks. Release 2.2 adds no cell, so its figure is
release 2.1's.

Pins
----

Signal pins sit on the die edge, 0.2 um wide and 0.8 um deep. The clock pin
is 0.4 um wide, the trunk's double width, and the root buffer of the tree is
placed in the first row over it. The memory port's pins alternate between
Metal2 and Metal4 at 0.48 um, so each layer carries a pin every 0.96 um. The
west and east pins are on Metal3 at a 1.26 um pitch, with a gap of 5.04 um
between groups. Positions are in um from the lower left corner of ``vpu``,
and they are the same in releases 2.1 and 2.2.

========================================================== ==== ===== ============== ========================
Interface                                                  Pins Edge  Layer          Span
========================================================== ==== ===== ============== ========================
memory write (``mem_aw*``, ``mem_w*``, ``mem_b*``)         224  south Metal2, Metal4 x = 1,691.90 to 1,807.78
clock (``clk``)                                            1    south Metal4         x = 1,811.80 to 1,812.20
memory read (``mem_ar*``, ``mem_r*``)                      206  south Metal2, Metal4 x = 1,815.74 to 1,918.66
resets and phase (``rst_n``, ``cfg_rst_n``, ``cfg_phase``) 3    west  Metal3         y = 11.24 to 13.96
interrupt (``irq``)                                        1    west  Metal3         y = 18.80 to 19.00
configuration write (``csr_aw*``, ``csr_w*``, ``csr_b*``)  56   west  Metal3         y = 23.84 to 93.34
configuration read (``csr_ar*``, ``csr_r*``)               50   west  Metal3         y = 98.18 to 160.12
scalar return (``sres_*``)                                 34   west  Metal3         y = 164.96 to 206.74
dispatch (``disp_*``)                                      98   west  Metal3         y = 211.58 to 334.00
test (``scan_en``, ``test_mode``)                          2    east  Metal3         y = 11.24 to 12.70
scan inputs (``scan_in[48:0]``)                            49   east  Metal3         y = 17.54 to 78.22
scan outputs (``scan_out[48:0]``)                          49   east  Metal3         y = 83.06 to 143.74
========================================================== ==== ===== ============== ========================

Within a group the pins follow the order of the floorplan script
(``flow/vpu/floorplan.tcl``), and the exact shapes are in the top's LEF. The
north edge has no pins. Every lane port is on the lane's south edge on Metal4
(x = 90.14 to 643.30 um of the lane), facing the spine, and none of them is a
pin of ``vpu``.

Blockages and routing layers
----------------------------

The unit routes its signals on Metal1 to Metal5 (Metal1 only inside the
cells) and carries its grid on Metal5, TopMetal1 and TopMetal2. Both
abstracts block every layer that the level uses over the whole outline:

=============== ====================================== ==================================
Level           Blocked over the outline               Open to the level above
=============== ====================================== ==================================
``vpu``         Metal1 to Metal5, TopMetal1, TopMetal2 pin shapes only
``vpu_lane``    Metal1 to Metal5, TopMetal1            TopMetal2, and the pin shapes
=============== ====================================== ==================================

So the chip routes no wire across the unit, and its TopMetal2 joins the
unit's supply pins at their ends. The lane leaves TopMetal2 free for the
top's straps, which cross it.

Power
-----

The unit has one supply, ``VDD`` with ``VSS``, at 1.2 V nominal. The supply
pins are horizontal TopMetal2 straps across the whole width. The chip's grid
connects to them at the east and west ends of each strap (x = 4.80 um and
x = 3,619.68 um).

=========== ================= ======= ======== =========== ======================
Net         Layer             Straps  Width    Pitch       First to last strap
=========== ================= ======= ======== =========== ======================
``VDD``     TopMetal2         47      10 um    40 um       y = 3.78 to 1,843.78
``VSS``     TopMetal2         46      10 um    40 um       y = 23.78 to 1,823.78
=========== ================= ======= ======== =========== ======================

Inside, the top's TopMetal2 straps drop onto the spine's TopMetal1 straps and
onto each lane's supply pins, which are vertical TopMetal1 straps (34 of
``VDD`` and 34 of ``VSS``, 3.2 um wide at 25.2 um). A chip strap on TopMetal2
wider than 5 um must keep 5 um from any TopMetal2 strap of the unit that it
runs beside for more than 50 um (the unit keeps 10 um between its own).

The static drop is limited to 3% of the supply per rail, counted from the
unit's TopMetal2 pins. Because the drops of the two levels add, 1.5% is given
to the top (unit pins to the lanes' pins and the spine's cells) and 1.5% to
each lane (from its own TopMetal1 pins). The chip's own drop up to the unit's
pins is not part of this budget.

=================================== =========== ================== ================= ===========
Level                               Drop share  Drop               Workload power,   Leakage
                                                                   typical
=================================== =========== ================== ================= ===========
``vpu_lane`` (run 028)              1.5%        0.035% (0.42 mV)   32.9 mW           0.005 mW
``vpu``, release 2.1 (run 028)      1.5%        0.028% (0.34 mV)   157.9 mW          0.011 mW
``vpu_sweep_done``, 2.2 (run 029)   1.5%        0.028% (0.34 mV)   158.0 mW          0.011 mW
=================================== =========== ================== ================= ===========

The top's power includes its four lanes, each at the 32.9 mW of its own run
(131.8 mW in macros altogether, the load buffers included), so the spine
itself takes 26.2 mW. Release 2.2's top takes 0.01 mW more and has the same
drop. The drops are static, with ideal supplies at every pin shape, at the
power of the testbench's workload run (149.6 us). Glitch power is not counted.

Clock
-----

``clk`` enters at the middle of the south edge and is the only clock pin.
The tree runs as a trunk along the spine with taps to each lane's ``clk``
pin, to the load-buffer macros and to the spine's registers. The unit's
registers are balanced inside the unit, so the chip sees one insertion delay
from the ``clk`` pin:

=================== ================ ============== ================ ==================
Unit, run 028       Insertion, max   Skew           Mean arrival     Worst clock slew
=================== ================ ============== ================ ==================
slow, aged          2.609 ns         0.565 ns       2.170 ns         0.362 ns
typical             not measured     not measured   1.335 ns         118 ps at the pins
fast                1.036 ns         0.196 ns       0.902 ns         0.232 ns
=================== ================ ============== ================ ==================

Release 2.2's top gives the same figures in run 029. Its own checks read
the same insertion, skew and worst slew, and its sign-off the same mean
arrivals and typical slew. The change connects no clock pin, and the router
moved only a short piece of one leaf net (``clknet_leaf_242_clk``) aside.

Insertion and skew are measured flat over all 18,768 register and macro
clock pins of the unit, from the ``clk`` pin, and the worst slew over every
pin of the tree. The mean arrivals are the sign-off's, over the top's own
flops, and the typical slew is the sign-off's at the flops' clock pins (it
allows 150 ps there). For the lane alone, from its own ``clk`` pin:

=================== ================ ============== ================ ==================
Lane, run 028       Insertion, max   Skew           Mean arrival     Worst clock slew
=================== ================ ============== ================ ==================
slow, aged          1.479 ns         0.204 ns       1.239 ns         0.191 ns
typical             not measured     not measured   0.766 ns         116 ps at the pins
fast                0.615 ns         0.103 ns       0.525 ns         0.128 ns
=================== ================ ============== ================ ==================

The specification caps the insertion at 5.1 ns and the skew at 0.7 ns, so
that the chip can balance the memory fabric and the digitizer interface
against the unit. The chip must balance its registers on the unit's ports to
the unit's mean arrival above, because the port budgets count from it. The
clock transition is limited to 0.5 ns on every clock path (1.2 ns on signal
nets), and the chip's ``clk`` net must meet that at the pin too. The timing
models hold the insertion in their arcs from ``clk``.

All of the trunk wire outside pin access, 85,254.2 um at the top and
33,790.3 um in the lane, is at twice the minimum width on Metal4 and Metal5
in run 028, so both levels meet the 100% that the specification asks
(section Clock tree). Release 2.2's top has the same 85,254.2 um of trunk, all
at that width (run 029).

``clk_cfg`` is made inside the unit by a clock gate on ``clk``, so the
configuration port needs no clock pin. The chip drives ``cfg_phase`` from a
register on ``clk`` that alternates 1 and 0 and is high in the cycle that
starts at each rising edge of the control core's 66.5 MHz clock. The gate
passes every second ``clk`` pulse, so ``clk_cfg`` rises with the control core's
clock.
``cfg_phase`` must keep alternating through both resets. In test mode the
gate is held open and ``clk_cfg`` equals ``clk``. The gate's output pin
(``u_cfg_gate.u_gate/GCLK``) carries the generated clock in the SDC, with
edges 1, 2 and 5 of ``clk``.

Port budgets
------------

Every port is registered next to its pin inside the unit. A budget is the
time that the chip may use on its side of the pin. It counts from the mean
clock arrival at the unit's registers, which the SDC stands for by the clock
pin of the register nearest that mean (the ``-reference_pin`` of each delay),
so the chip's registers on these paths must be clocked at that arrival. The
budgets were checked with an ``sg13g2_buf_4`` driving each input and 20 fF on
each output.

==================================== ========= ============ ============ ==========
Ports, functional mode               Clock     Late (max)   Early (min)  Edge
==================================== ========= ============ ============ ==========
``mem_*`` (AXI4 master)              clk       3.8 ns       0.0 ns       south
``disp_*``, ``sres_*``               clk       3.4 ns       0.0 ns       west
``csr_*`` (AXI4-Lite slave)          clk_cfg   6.0 ns       0.0 ns       west
``cfg_phase``                        clk       6.0 ns       0.0 ns       west
``irq``                              clk       2.8 ns       0.0 ns       west
``scan_in``, ``scan_out`` (idle)     clk       3.8 ns       0.0 ns       east
``rst_n``, ``cfg_rst_n``             none      3.759 ns     no hold      west
==================================== ========= ============ ============ ==========

The resets have no timing to ``clk``. Each enters its own two-stage
synchronizer, and the bound of 3.759 ns (half a period) is a maximum delay
from the pin to the first stage, counted without clock latency. In shift mode
every port has 20.0 ns late and 0.0 ns early, 40% of the 50 ns period.

The register nearest the mean is chosen again at each corner and mode, and
each SDC file names its own pins in its delay commands, so the pin differs
between the SDC files of one mode. That is why each corner has a file of its
own. In run 015, with the slow file's pin at the fast corner, the top's worst
setup slack (an output path) read 17 ps off the sign-off's.

The lane's own budgets are 4.0 ns late and 0.0 ns early on every port toward
the spine in the functional mode, and 20.0 ns in shift, against the lane's
mean arrival. They matter only to a reader that times the lane alone.

Timing views and the long-life grade
------------------------------------

The long-life grade is applied by one script, ``long_life.tcl``, which the
build sources in every timing session and which is handed off as it is. It
sets the aging derate (late 1.1235 on cells and clock wires at the slow
corner and 1.05 on data wires, late 1.05 at the other corners, early 0.95
unaged), the transition limits of 1.2 ns on signal nets and 0.5 ns on clock
paths, and, in a layout session only, the double-width rule for clock trunks
on Metal4 and Metal5. It loosens nothing. It takes the corner from
``SIGNOFF_ROLE``, ``SIGNOFF_CORNER`` or ``FLOW_CORNER`` (Tcl or environment
variable, the first found), and a session that sets none is taken as slow.
Everything else, the cell and macro views and the extraction rules, comes
from the kit.

The derate is counted exactly once, in the session that reads the views. The
Liberty files of both levels carry no derate: they are written from the
routed level with the tree's own latency, and their early and late arcs agree
within 0.2% (``vpu_lane_slow.lib``, ``clk`` to ``chk_fail`` falling, 1.624
and 1.625 ns at the smallest slew and load), where the grade would set them
17% apart. The SDC files carry no ``set_timing_derate`` and no
``set_max_transition`` either. A chip-level session reads the unit's views
with its own netlist, parasitics and constraints, and then sources the grade
script with the corner set:

.. code-block:: tcl

   read_liberty vpu_slow.lib
   # the chip's netlist, parasitics and constraints
   set ::SIGNOFF_ROLE slow
   source long_life.tcl
   set_operating_conditions -analysis_type on_chip_variation

The grade script's derates are for on-chip variation, so the session must
time in that mode. A session that times the unit alone reads the unit's
netlist, SPEF and SDC of one corner in the same way, as the check below
does. The unit's sign-off times the lanes through the same Liberty files in
the same way.

An own check also times the whole unit flat, with the lanes' netlists and
parasitics in place of their views. In run 028 the top's worst setup path
through the views is the input path from ``cfg_phase`` to ``cfg_phase_q``, at
+0.170 ns, and the flat check's worst is inside ``u_lane2`` (bank 2's SRAM
read into its capture register) at +0.230 ns, the lane's own worst slack.
The two sessions differ in the input delay's reference pin. The flat check
takes the mean arrival over every register of the unit, the lanes'
included, and the register nearest that mean clocks earlier than the one
that the views' session picks among the top's own registers (1.901 against
1.988 ns on the early path at the slow corner). So the flat check reads
``cfg_phase`` with 0.09 ns less hold slack, and its worst hold slack,
+0.054 ns, is on that path in the shift mode at the slow corner, where the
views give +0.135 ns. The top's own worst hold through the views is
+0.101 ns, on a path inside the load/store unit at the fast corner.

In release 2.2 (run 029) the top's worst setup path through the views runs
from the core reset synchronizer (``u_core_reset.stage2_n``) to
``u_lsu.u_buffer.fifo_valid[6][1]``, at +0.091 ns at the slow corner. The
change extends the synchronizer's output net from two loads to five (three
spare inputs), and the same endpoint had +0.806 ns in release 2.1. Its other
worst slacks move by 0.231 ns at most (table below). The flat check of run 029
agrees. Its worst setup slack is +0.090 ns on the same path, and its worst
hold slack is +0.054 ns on ``cfg_phase_q``, as in release 2.1.

The SDC files hold plain commands only, with no sourced file and no helper
procedure. Each was written from a session set up like the sign-off's (the
final layout, the corner's parasitics, the mode's constraints, clocks
propagated) and checked by ``make handoff-sdc-check``. That check opens a
fresh timer with the level's netlist, the corner's Liberty files and SPEF,
the hand-off SDC and the grade script. It compares the setup and hold slack
of every endpoint (register and macro pins and output ports) with the
sign-off's list for the same mode and corner, about 35,600 slacks at the
top and 12,400 in the lane. It fails where any slack is more than 5 ps off,
or where an endpoint is timed on one side only.

A path from an input port shows in that comparison only where it is the
worst path to its endpoint. At the top, some of the ``csr_araddr`` bits
are the worst path to no endpoint, depending on mode and corner, so a wrong
input delay there would pass. The check therefore also sets the
sign-off's own input delays and drives, which its list records, in the same
session and compares the worst setup and hold slack of each input port
before and after. A delay or a drive moves every path from its port alike,
so the port's worst slack shows it. A port whose delays name another clock
or clock edge than the sign-off's fails at once. Ports that reach no
endpoint are left out and counted, because the timer gives them a slack
made of the arrival alone. These are the unconnected ports at the top
(``csr_araddr[1:0]``, ``csr_awaddr[1:0]`` and ``mem_rlast``) and the ports
held by a case (``scan_en`` and ``test_mode``, and in the shift mode
``rst_n`` and ``cfg_rst_n``).

Two copies of written SDC files show the check failing.
``make handoff-bad-case`` changes one output delay of the lane by 0.2 ns,
and ``make handoff-bad-input`` lowers the late input delay of
``csr_araddr[2]`` at the top by 0.5 ns, which moves no endpoint's slack.
The check writes one line for each level, mode and corner, with the largest
difference over all the compared slacks of that line. The sign-off's worst
slacks, which the lines repeat, are:

========================== ====== ========= =============== ===============
Level (run)                Mode   Corner    Setup slack     Hold slack
========================== ====== ========= =============== ===============
``vpu_lane`` (028)         func   slow      +0.230 ns       +0.134 ns
``vpu_lane`` (028)         func   typical   +2.374 ns       +0.125 ns
``vpu_lane`` (028)         func   fast      +2.683 ns       +0.062 ns
``vpu_lane`` (028)         shift  slow      +28.226 ns      +0.134 ns
``vpu_lane`` (028)         shift  typical   +28.856 ns      +0.125 ns
``vpu_lane`` (028)         shift  fast      +29.165 ns      +0.062 ns
``vpu`` (028)              func   slow      +0.170 ns       +0.142 ns
``vpu`` (028)              func   typical   +0.686 ns       +0.178 ns
``vpu`` (028)              func   fast      +0.883 ns       +0.101 ns
``vpu`` (028)              shift  slow      +22.830 ns      +0.135 ns
``vpu`` (028)              shift  typical   +25.841 ns      +0.175 ns
``vpu`` (028)              shift  fast      +27.257 ns      +0.101 ns
``vpu_sweep_done`` (029)   func   slow      +0.091 ns       +0.142 ns
``vpu_sweep_done`` (029)   func   typical   +0.686 ns       +0.178 ns
``vpu_sweep_done`` (029)   func   fast      +0.884 ns       +0.101 ns
``vpu_sweep_done`` (029)   shift  slow      +22.600 ns      +0.135 ns
``vpu_sweep_done`` (029)   shift  typical   +25.723 ns      +0.175 ns
``vpu_sweep_done`` (029)   shift  fast      +27.184 ns      +0.101 ns
========================== ====== ========= =============== ===============

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both may be asserted and released at any time, with no timing to ``clk``,
because each is synchronized on ``clk`` for assertion as well as release.

=========================== =================================================================
Rule                        Value
=========================== =================================================================
minimum length              16 ``clk`` cycles with ``clk`` running, for either reset alone
                            and for both together
core reset takes effect     on the third ``clk`` edge that samples ``rst_n`` low
config reset takes effect   on the first ``clk_cfg`` edge at or after the third ``clk`` edge
                            that samples ``cfg_rst_n`` low
after ``rst_n`` is released register file initialized in 256 cycles (about 265 from the
                            release), with ``disp_ready`` low
fabric                      ``rst_n`` is also the fabric's ARESETn, so the memory port and
                            the fabric leave reset together
test mode                   synchronizers bypassed, so both resets must be held high during
                            shift unless the tester drives them
=========================== =================================================================

Either reset may be asserted alone. A core reset alone keeps the
configuration registers, counters and error log. A configuration reset alone
lets the core run on, and its events are handed over after release. While a
domain is in reset its ports accept no transfer, and ``irq`` is low during a
core reset. The control core only needs to wait for ``disp_ready`` after a
core reset. A transfer whose handshake completes on the edge where its
domain's reset takes effect, or on the two ``clk`` edges before it, is
discarded with the work behind it.

Scan
----

The unit has muxed-D full scan, stitched by placement. The SRAM macros are
not on the chains, and their BIST ports are tied off.

=================== ===================================================================
Item                Value (runs 028 and 029)
=================== ===================================================================
chains              49, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 16 are
                    the top's, and chain 17 + 8 l + k is chain k of lane l
longest chain       456 flops (top), 344 flops (lanes); limit 500
flops on chains     18,748 (2,752 in each lane, 7,740 in the top), the spare flops
                    included
shift clock         ``clk`` at 20 MHz, so one load takes 22.8 us
shift settings      ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = ``cfg_rst_n`` = 1
functional mode     ``test_mode`` = 0, ``scan_en`` = 0
=================== ===================================================================

Test mode opens every clock gate, makes ``clk_cfg`` equal to ``clk`` and
bypasses the reset synchronizers. ``scan_en`` is buffered inside the unit, so
the chip drives it like any other input. Release 2.2 keeps every chain's
order, and its three new registers are spare flops that were already on the
chains. The own scan shift check
shifts every chain of the routed netlists, and it passed in runs 028 and
029.

Spares and revision
-------------------

From release 2.1 both levels carry groups of spare cells, so that a change
can be made in the metal and via layers alone, and the revision byte of ID
comes from tie cells that such a change can swap (*Knotweed-VPU
specification*, section Spare cells). A chip-level ECO can use them like any
other cell of the level. Note that the four lanes are one cell, so a change
inside ``vpu_lane`` applies to every lane and needs the lane's layout, views
and sign-off again, and then the top's.

=============== ======= ======= ==================================================
Level           Groups  Spares  Placed
=============== ======= ======= ==================================================
``vpu``         49      690     groups 00 to 41 on a grid over the spine's rows,
                                42 to 45 among the configuration registers (15
                                cells each, with ``flop_cfg``), 46 at the
                                scheduler, 47 at the issue queue, 48 at dispatch
``vpu_lane``    23      322     groups 00 to 17 on a grid over the rows, 18 at the
                                frame sequencer, 19 at the check stage, 20 to 22
                                where a row point lay more than 230 um from the
                                other groups
=============== ======= ======= ==================================================

So the unit holds 1,978 spares, 690 in the top and 322 in each lane. Every
group holds one cell of each kind below. In the base layout the inputs of
the logic spares are tied, eight pins at most on a tie cell, and their
outputs are open:

============ ==================== ==========================================================
Kind         Cell                 Pins in the base layout
============ ==================== ==========================================================
``nand2``    ``sg13g2_nand2_1``   A, B on ``low0``
``nor2``     ``sg13g2_nor2_1``    A, B on ``low0``
``inv``      ``sg13g2_inv_1``     A on ``low0``
``a21oi``    ``sg13g2_a21oi_1``   A1, A2, B1 on ``low0``
``o21ai``    ``sg13g2_o21ai_1``   A1, A2, B1 on ``low1``
``xor2``     ``sg13g2_xor2_1``    A, B on ``low1``
``mux2``     ``sg13g2_mux2_1``    A0, A1, S on ``low1``
``buf2``     ``sg13g2_buf_2``     A on ``high``
``buf4``     ``sg13g2_buf_4``     A on ``high``
``flop``     ``sg13g2_sdfrbpq_1`` D and RESET_B on ``high``, CLK on a leaf of the ``clk``
                                  tree, SCE on the scan enable, SCD and Q in a scan chain
``flop_cfg`` ``sg13g2_sdfrbpq_1`` as ``flop``, with CLK on a leaf of the gated ``clk_cfg``
                                  (top groups 42 to 45 only)
``diode``    ``sg13g2_antennanp`` not connected
``tielo0``   ``sg13g2_tielo``     drives ``low0``
``tielo1``   ``sg13g2_tielo``     drives ``low1``
``tiehi``    ``sg13g2_tiehi``     drives ``high``
============ ==================== ==========================================================

A cell is named ``spare_gNN_<kind>`` after its group and kind, and the tie
nets are ``spare_gNN_low0``, ``spare_gNN_low1`` and ``spare_gNN_high``. The
names are flat in both levels' netlists, so a query by pattern finds them.
For example, ``get_cells spare_g*`` finds every spare, ``get_cells
spare_g*_mux2`` one kind, and ``get_nets {spare_g07_low* spare_g07_high}`` the
tie nets of group 07. In the unit, a lane's spare is reached through its
instance (``u_lane2/spare_g05_nand2``).

The logic spares, the diodes, the tie cells and the tie nets are held
(dont_touch) in the build, so repair and buffer removal leave them. The hold
is an attribute of the layout database and is written neither in the DEF nor
in the netlist, so a chip flow that reads the unit's netlist must set it again
before it optimizes. The flops are not held, because the tree builder refuses
a held sink. They are balanced on their clock's tree like the other registers
and stitched into the scan chains by place, which the chain lengths under Scan
include. Note that the data pin of an unused spare flop is on the tie-high
net, so in the functional mode it captures 1. A used flop keeps its reset pin
on the tie-high net, because the design resets synchronously, and takes its
reset through a gate in front of D, as release 2.2's flops do. Because the
flops are free, the lane's ``spare_g22_flop`` is a ``sg13g2_sdfrbpq_2`` in the
final layout.

A group's place below is the mean of its cells' centres in the final layout,
and every cell of a group lies within 62 um (Manhattan) of it. Places of the
top are in um from the lower left corner of ``vpu``. Places of the lane are
in um from the lane's own lower left corner, so in the unit they move by the
lane's place (see Outline and placement).

``vpu``, releases 2.1 and 2.2 (run 028):

===== ================== ===== ================== ===== ==================
Group Place (um)         Group Place (um)         Group Place (um)
===== ================== ===== ================== ===== ==================
00    103.6, 108.0       17    1,681.6, 310.0     34    1,913.0, 516.5
01    328.4, 109.6       18    1,909.2, 312.9     35    2,136.6, 515.7
02    550.6, 106.1       19    2,139.6, 312.7     36    2,360.7, 520.0
03    780.2, 107.7       20    2,362.7, 313.7     37    2,586.1, 517.3
04    1,681.6, 107.2     21    2,583.6, 312.7     38    2,814.5, 518.9
05    1,901.9, 107.7     22    2,814.9, 312.9     39    3,042.3, 514.9
06    2,814.6, 110.4     23    3,038.1, 309.4     40    3,269.0, 520.3
07    3,039.8, 110.7     24    3,264.8, 310.2     41    3,491.1, 518.7
08    3,276.0, 111.2     25    3,490.3, 311.3     42    333.1, 118.6
09    3,487.2, 106.1     26    102.5, 518.9       43    333.7, 351.4
10    99.7, 312.9        27    330.0, 517.1       44    947.3, 237.5
11    328.4, 310.8       28    557.0, 520.0       45    957.9, 352.7
12    555.4, 316.4       29    781.9, 516.2       46    2,259.7, 443.6
13    775.9, 312.9       30    1,003.2, 521.1     47    776.1, 463.6
14    1,001.8, 314.6     31    1,238.4, 520.0     48    524.3, 308.6
15    1,228.2, 313.5     32    1,455.2, 517.9
16    1,459.2, 309.4     33    1,682.7, 519.8
===== ================== ===== ================== ===== ==================

``vpu_lane`` (run 028):

===== ================== ===== ================== ===== ==================
Group Place (um)         Group Place (um)         Group Place (um)
===== ================== ===== ================== ===== ==================
00    97.2, 112.9        08    92.8, 538.4        16    740.6, 965.3
01    310.4, 115.0       09    314.2, 540.0       17    743.6, 1,175.9
02    529.7, 109.1       10    530.2, 539.5       18    244.4, 62.1
03    742.9, 109.1       11    742.7, 535.4       19    641.4, 356.4
04    98.3, 322.1        12    89.5, 664.5        20    642.5, 1,281.7
05    313.2, 325.4       13    312.4, 675.0       21    642.9, 856.4
06    531.6, 321.8       14    525.2, 674.5       22    640.2, 1,068.1
07    745.5, 324.0       15    745.6, 749.8
===== ================== ===== ================== ===== ==================

Release 2.2 uses 21 gates and three flops of six groups among the
configuration registers, so these cells are no longer free in its top. The
tie cells of those groups stay in use too, because the used gates keep some
inputs on them. Every other spare of release 2.2, and every spare of the
lanes, is as in release 2.1.

========== ===================================================
Group      Cells used by release 2.2
========== ===================================================
``g00``    ``nand2``, ``o21ai``, ``a21oi``, ``mux2``
``g01``    ``mux2``, ``o21ai``, ``inv``, ``nor2``
``g10``    ``nand2``, ``mux2``
``g11``    ``xor2``, ``a21oi``, ``inv``, ``nor2``, ``flop``
``g42``    ``nand2``, ``a21oi``, ``o21ai``, ``mux2``, ``flop_cfg``
``g43``    ``mux2``, ``a21oi``, ``xor2``, ``flop_cfg``
========== ===================================================

The pins of the change are listed in ``eco/sweep_done/change.txt``. Apart
from those spares and the revision cells of bit 0, the change moves only the
D pins of ``u_csr.irq`` and ``u_csr.u_slave.rdata_q[5]`` to new nets.

ID bits 7:0 come from ``u_csr.u_revision`` in the top. Each bit ``i`` has a
``sg13g2_tiehi`` (``u_csr.u_revision.g_bit[i].u_high``) and a
``sg13g2_tielo`` (``u_csr.u_revision.g_bit[i].u_low``), both placed and held.
The bit's net, ``u_csr.u_revision.revision[i]``, runs from one of the two to a
single gate of the read multiplexer, and the other cell drives a net of its
own with no load. The lane has no revision cells. Places are lower left
corners in um:

==== ================== ================== ============= =============
Bit  ``u_high``         ``u_low``          Release 2.1   Release 2.2
==== ================== ================== ============= =============
0    211.68, 230.58     195.84, 223.02     ``u_low``     ``u_high``
1    316.32, 185.22     323.04, 181.44     ``u_high``    ``u_high``
2    325.92, 207.90     325.44, 215.46     ``u_low``     ``u_low``
3    327.84, 207.90     320.64, 215.46     ``u_low``     ``u_low``
4    304.32, 200.34     316.80, 204.12     ``u_low``     ``u_low``
5    187.68, 238.14     207.36, 230.58     ``u_low``     ``u_low``
6    217.92, 230.58     203.04, 223.02     ``u_low``     ``u_low``
7    203.52, 219.24     199.68, 226.80     ``u_low``     ``u_low``
==== ================== ================== ============= =============

So release 2.1 reads revision 0x02 and release 2.2 reads 0x03. The two cells
of a pair lie within 28 um of each other, and all sixteen lie in the box
from (187.68, 181.44) to (327.84, 238.14) um. A metal-only change sets another
revision by moving each changed bit's net to the other cell of its pair, and
that cell's open net to the cell that it leaves, as release 2.2 did for
bit 0. Any value from 0x00 to 0xFF can be set this way.

Not checked here
----------------

The sign-off of both levels of release 2.1 passed in run 028 (29 checks on the
lane and 30 on the top), and all 19 own checks passed on both layouts. The
sign-off of release 2.2's top in run 029 passed 30 checks, the frozen check
among them, which holds the ports, pins, pin order, outline, base layers,
Metal5, Via4 and the top metals to release 2.1's top, and failed one fault
entry whose expected message named the wrong top; with the entry fixed, its
release run passed all 32 checks (run 030), and all 11 own checks passed on
the changed top. Release 2.2's package of run 030 holds 41 files (396 MiB),
and its SDC check passed all twelve at 0.0 ps. In run 031 one ``make signoff``
from a clean checkout gave SIGNOFF PASS on the lane (29 checks), release
2.1's top (30) and the changed top (31), with all 30 own checks passing and
every layout byte for byte as in runs 028 and 029; the three release runs
passed again (30, 31 and 32 checks).

================================== ==========================================================
Item                               Reason
================================== ==========================================================
metal fill and density rules       neither level carries fill, so fill and the kit's density
                                   rules are left to the chip
lock (sign-off)                    the locked limits did not lie beside the clean checkout, so
                                   the clean runs compared none of them
frozen (sign-off, release 2.1)     the configuration freezes nothing
rebuilt (sign-off)                 no rebuilt view is listed
levels (sign-off, lane only)       the lane holds no hardened block
record (sign-off)                  the figures were written to the run table, not compared
typical insertion delay            the own insertion check runs at slow and fast only
================================== ==========================================================
