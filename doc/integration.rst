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

Every figure below comes from run 026, the build and sign-off of both levels
of release 2.0 from a clean checkout, and is taken from that build's reports.
Each group of figures has a table of its own, so that a later run only
changes the tables.

Release 2.0
-----------

Release 2.0 is the first full build of the unit from RTL with release 1.2's
function. Ports, pin order, registers (ID 0x4B570002), cycle timing, routing
layers, blockages and the supply scheme are release 1.2's. The power measures
of the specification (section Power) cut the unit's workload power by about
18%, and the layouts of both levels are new. For the chip, the changes are
these:

- The lane is 862.08 um wide (869.76 um before) and the unit 3,597.60 um
  (3,628.32 um), at the same heights. Since the channels between the lanes
  keep their width, ``u_lane1`` to ``u_lane3`` sit 7.68, 15.36 and 23.04 um
  further west, and the load-buffer macros 15.36 um.
- The south edge's pins move 15.36 um west with the middle of the edge, and
  the east edge's pins move with the edge. The west edge does not change.
  The supply straps end 30.72 um further west.
- The timing views, parasitics, power and clock figures are new. The lane
  has 2,729 flops (two more) and the top 7,687, and the top's scan chains are
  balanced again (longest 453 flops).

Release 2.0's package is built with ``make handoff`` and no level list,
which hands off the levels ``vpu_lane`` and ``vpu`` under the file names
``vpu_lane.*`` and ``vpu.*``.

Earlier releases build from their own commits. Release 1.2 (commit
``97e1508``) was an ECO on release 1.1's routed top, and its package is built
there with ``make handoff HANDOFF_LEVELS="vpu_lane vpu_ce_limit"``, which
names the top's files ``vpu_ce_limit.*`` although the cell inside is still
``vpu``. Release 1.1 is commit ``45dd59b``, and its package is described
below. Release 2.0's registers are release 1.2's, which differ from release
1.1's as follows (*Knotweed-VPU interface*, Registers):

============== ============== ======================================================
Register       Release 1.1    Release 1.2 and 2.0
============== ============== ======================================================
ID (0x000)     0x4B570001     0x4B570002
IRQ_STATUS     bits 3:0       bit 4 CE_LIMIT added, cleared by writing 1
IRQ_ENABLE     0x0000000F     0x0000001F at reset, bit 4 enables CE_LIMIT
CE_LIMIT       (reads 0)      0x054, RW, reset 0: a nonzero LIMIT sets IRQ_STATUS
                              bit 4 when CNT_RF_CE or CNT_MEM_CE counts to it
============== ============== ======================================================

With LIMIT at its reset value of 0 nothing is set, so software written for
release 1.1 sees the later releases behave the same apart from ID and
IRQ_ENABLE.

Hand-off package
----------------

``make handoff`` writes the package into ``build/handoff/``. On a build that
has not been signed off it runs ``make signoff`` first, and it refuses a
level whose sign-off did not pass. With ``HANDOFF_SIGNOFF_RUN=release`` it
takes each level's report from its release run
(``build/signoff/LEVEL.release``) instead, and stops if a level has none.
Nothing in the package is kept in the repository.

=============================== ==============================================================
File                            Contents
=============================== ==============================================================
``long_life.tcl``               long-life grade set-up, as the build sources it
``LEVEL.gds``                   merged layout (the top's holds the lanes and macros)
``LEVEL.lef``                   abstract: outline, pins, blockages
``LEVEL_CORNER.lib``            timing model at the slow, typical and fast corner
``LEVEL.v``                     routed netlist (the top's instantiates ``vpu_lane``)
``LEVEL_CORNER.spef``           parasitics of the level's own nets at each corner
``LEVEL.MODE.CORNER.sdc``       constraints of the func and shift modes at each corner
``reports/LEVEL_clock_*.txt``   clock trunk wiring, insertion and skew, clock slew
``reports/LEVEL_signoff.txt``   sign-off verdict, drop, power, clock and slack figures
``reports/LEVEL_sdc_check.txt`` the SDC check below, one line a mode and corner
``MANIFEST.txt``                size and SHA-256 of every file, and the commit
=============================== ==============================================================

``LEVEL`` is ``vpu`` or ``vpu_lane`` and ``CORNER`` is ``slow``, ``typical``
or ``fast``. The manifest also names the sign-off runs whose reports were
taken, and says whether the working tree was clean and whether every file
that the sign-off read is unchanged.

Release 2.0's package was built with ``HANDOFF_SIGNOFF_RUN=release`` in the
clean checkout of run 026, at commit ``82c3e82``, from the release runs of
run 027. Its manifest records a working tree that was not clean, since the
sign-off had redrawn the two pictures and recorded its figures, and every
sign-off input as unchanged. The package holds 41 files and the manifest,
386 MiB in all, and its SDC check passed in both modes at every corner with
the largest difference 0.0 ps. Release 1.1's package (commit ``45dd59b``)
held the same 41 files, 382 MiB in all.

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
extraction of the final layout is not handed off, because it reads more
net capacitance than the kit's rules (2.9% at the top and 2.0% in the
lane) and would not reproduce the sign-off's slack.

Outline and placement
---------------------

=============== ======================= ==============================
Level           Outline (run 026)       Origin
=============== ======================= ==============================
``vpu``         3,597.60 x 1,855.98 um  lower left at (0, 0)
``vpu_lane``    862.08 x 1,288.98 um    lower left at (0, 0)
=============== ======================= ==============================

The lanes are placed unrotated (N) at y = 551.88 um, and each load-buffer
macro is mirrored (FS) so that its pins face the channel or the spine:

================================================ ===================== ======
Instance                                         Lower left (um)       Orient
================================================ ===================== ======
``u_lane0``                                      14.88, 551.88         N
``u_lane1``                                      916.80, 551.88        N
``u_lane2``                                      1,818.72, 551.88      N
``u_lane3``                                      2,720.64, 551.88      N
``u_lsu.u_buffer.g_lane[0].u_sram.u_macro``      850.08, 15.12         FS
``u_lsu.u_buffer.g_lane[1].u_sram.u_macro``      850.08, 139.86        FS
``u_lsu.u_buffer.g_lane[2].u_sram.u_macro``      1,962.72, 15.12       FS
``u_lsu.u_buffer.g_lane[3].u_sram.u_macro``      1,962.72, 139.86      FS
================================================ ===================== ======

Utilization over the placement rows, as the specification counts it
(section Floorplan), is 51.7% in the spine (850,202 um2 of cells over
1,645,962 um2) and 51.7% in the lane (381,200 um2 over 737,996 um2), inside
the 50% to 52% that it asks.

Pins
----

Signal pins sit on the die edge, 0.2 um wide and 0.8 um deep. The clock pin
is 0.4 um wide, the trunk's double width, and the root buffer of the tree is
placed in the first row over it. The memory port's pins alternate between
Metal2 and Metal4 at 0.48 um, so each layer carries a pin every 0.96 um. The
west and east pins are on Metal3 at a 1.26 um pitch, with a gap of 5.04 um
between groups. Positions are in um from the lower left corner of ``vpu``.

========================================================== ==== ===== ============== ========================
Interface                                                  Pins Edge  Layer          Span
========================================================== ==== ===== ============== ========================
memory write (``mem_aw*``, ``mem_w*``, ``mem_b*``)         224  south Metal2, Metal4 x = 1,678.46 to 1,794.34
clock (``clk``)                                            1    south Metal4         x = 1,798.36 to 1,798.76
memory read (``mem_ar*``, ``mem_r*``)                      206  south Metal2, Metal4 x = 1,802.30 to 1,905.22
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
(``flow/vpu/floorplan.tcl``), and the exact shapes are in ``vpu.lef``. The
north edge has no pins. Every lane port is on the lane's south edge on Metal4
(x = 87.26 to 640.42 um of the lane), facing the spine, and none of them is a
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
x = 3,592.80 um).

=========== ================= ======= ======== =========== ======================
Net         Layer             Straps  Width    Pitch       First to last strap
=========== ================= ======= ======== =========== ======================
``VDD``     TopMetal2         47      10 um    40 um       y = 3.78 to 1,843.78
``VSS``     TopMetal2         46      10 um    40 um       y = 23.78 to 1,823.78
=========== ================= ======= ======== =========== ======================

Inside, the top's TopMetal2 straps drop onto the spine's TopMetal1 straps and
onto each lane's supply pins, which are vertical TopMetal1 straps (34 of
``VDD`` and 33 of ``VSS``, 3.2 um wide at 25.2 um). A chip strap on TopMetal2
wider than 5 um must keep 5 um from any TopMetal2 strap of the unit that it
runs beside for more than 50 um (the unit keeps 10 um between its own).

The static drop is limited to 3% of the supply per rail, counted from the
unit's TopMetal2 pins. Because the drops of the two levels add, 1.5% is given
to the top (unit pins to the lanes' pins and the spine's cells) and 1.5% to
each lane (from its own TopMetal1 pins). The chip's own drop up to the unit's
pins is not part of this budget.

=============== =============== ================ ====================== ===============
Level           Drop share      Drop (run 026)   Workload power,        Leakage
                                                 typical (run 026)      (run 026)
=============== =============== ================ ====================== ===============
``vpu_lane``    1.5%            0.039% (0.47 mV) 32.4 mW                0.005 mW
``vpu``         1.5%            0.022% (0.26 mV) 154.4 mW               0.011 mW
=============== =============== ================ ====================== ===============

The top's power includes its four lanes, each at the 32.4 mW of its own run
(129.5 mW in macros altogether, the load buffers included), so the spine
itself takes 25.0 mW. The drops are static, with ideal supplies at every pin
shape, at the power of the testbench's workload run (149.6 us). Glitch power
is not counted.

Clock
-----

``clk`` enters at the middle of the south edge and is the only clock pin.
The tree runs as a trunk along the spine with taps to each lane's ``clk``
pin, to the load-buffer macros and to the spine's registers. The unit's
registers are balanced inside the unit, so the chip sees one insertion delay
from the ``clk`` pin:

=================== ================ ============== ================ ==================
Unit, run 026       Insertion, max   Skew           Mean arrival     Worst clock slew
=================== ================ ============== ================ ==================
slow, aged          2.457 ns         0.463 ns       2.101 ns         0.271 ns
typical             not measured     not measured   1.291 ns         130 ps at the pins
fast                1.042 ns         0.222 ns       0.866 ns         0.177 ns
=================== ================ ============== ================ ==================

Insertion and skew are measured flat over all 18,623 register and macro
clock pins of the unit, from the ``clk`` pin, and the worst slew over every
pin of the tree. The mean arrivals are the sign-off's, over the top's own
flops, and the typical slew is the sign-off's at the flops' clock pins (it
allows 150 ps there). For the lane alone, from its own ``clk``
pin:

=================== ================ ============== ================ ==================
Lane, run 026       Insertion, max   Skew           Mean arrival     Worst clock slew
=================== ================ ============== ================ ==================
slow, aged          1.316 ns         0.200 ns       1.103 ns         0.215 ns
typical             not measured     not measured   0.684 ns         132 ps at the pins
fast                0.570 ns         0.119 ns       0.467 ns         0.084 ns
=================== ================ ============== ================ ==================

The specification caps the insertion at 5.1 ns and the skew at 0.7 ns, so
that the chip can balance the memory fabric and the digitizer interface
against the unit. The chip must balance its registers on the unit's ports to
the unit's mean arrival above, because the port budgets count from it. The
clock transition is limited to 0.5 ns on every clock path (1.2 ns on signal
nets), and the chip's ``clk`` net must meet that at the pin too. The timing
models hold the insertion in their arcs from ``clk``.

All of the trunk wire outside pin access, 77,708.6 um at the top and
32,621.3 um in the lane, is at twice the minimum width on Metal4 and Metal5
in run 026, so both levels meet the 100% that the specification asks
(section Clock tree).

``clk_cfg`` is made inside the unit by a clock gate on ``clk``, so the
configuration port needs no clock pin. The chip drives ``cfg_phase`` from a
register on ``clk`` that alternates 1 and 0 and is high in the cycle before
each rising edge of the control core's 66.5 MHz clock. The gate passes every
second ``clk`` pulse, so ``clk_cfg`` rises with the control core's clock.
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
within 0.2% (``vpu_lane_slow.lib``, ``clk`` to ``chk_fail`` falling, 1.532
and 1.533 ns at the smallest slew and load), where the grade would set them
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
the same way. In run 026 the worst setup path is the same in both, the
input path from ``cfg_phase`` to ``cfg_phase_q``, at +0.182 ns flat and
+0.113 ns through the views. The two differ in the input delay's reference
pin. The flat check takes the mean arrival over every register of the unit,
the lanes' included, and the register nearest that mean clocks 0.07 ns
earlier than the one that the views' session picks among the top's own
registers. The worst flat hold slack, +0.088 ns, is on a path inside
``u_lane0`` at the fast corner, while the top's own worst hold through the
views is +0.109 ns.

The SDC files hold plain commands only, with no sourced file and no helper
procedure. Each was written from a session set up like the sign-off's (the
final layout, the corner's parasitics, the mode's constraints, clocks
propagated) and checked by ``make handoff-sdc-check``. That check opens a
fresh timer with the level's netlist, the corner's Liberty files and SPEF,
the hand-off SDC and the grade script. It compares the setup and hold slack
of every endpoint (register and macro pins and output ports) with the
sign-off's list for the same mode and corner, about 35,400 slacks at the
top and 12,368 at the lane. It fails where any slack is more than 5 ps off,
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

=============== ====== ========= =============== ===============
Level, run 026  Mode   Corner    Setup slack     Hold slack
=============== ====== ========= =============== ===============
``vpu_lane``    func   slow      +0.304 ns       +0.206 ns
``vpu_lane``    func   typical   +2.316 ns       +0.168 ns
``vpu_lane``    func   fast      +2.670 ns       +0.088 ns
``vpu_lane``    shift  slow      +28.049 ns      +0.206 ns
``vpu_lane``    shift  typical   +28.798 ns      +0.168 ns
``vpu_lane``    shift  fast      +29.152 ns      +0.088 ns
``vpu``         func   slow      +0.113 ns       +0.206 ns
``vpu``         func   typical   +0.644 ns       +0.205 ns
``vpu``         func   fast      +0.855 ns       +0.109 ns
``vpu``         shift  slow      +22.333 ns      +0.208 ns
``vpu``         shift  typical   +25.548 ns      +0.205 ns
``vpu``         shift  fast      +27.066 ns      +0.109 ns
=============== ====== ========= =============== ===============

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
Item                Value (run 026)
=================== ===================================================================
chains              49, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 16 are
                    the top's, and chain 17 + 8 l + k is chain k of lane l
longest chain       453 flops (top), 342 flops (lanes); limit 500
flops on chains     18,603 (2,729 in each lane, 7,687 in the top)
shift clock         ``clk`` at 20 MHz, so one load takes 22.65 us
shift settings      ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = ``cfg_rst_n`` = 1
functional mode     ``test_mode`` = 0, ``scan_en`` = 0
=================== ===================================================================

Test mode opens every clock gate, makes ``clk_cfg`` equal to ``clk`` and
bypasses the reset synchronizers. ``scan_en`` is buffered inside the unit, so
the chip drives it like any other input. A shift simulation through every
chain of the routed netlists passed in run 026.

Not checked here
----------------

================================== ==========================================================
Item                               Reason
================================== ==========================================================
metal fill and density rules       neither level carries fill, so fill and the kit's density
                                   rules are left to the chip
lock (sign-off)                    the locked limits did not lie beside the clean checkout, so
                                   the clean run compared none of them
frozen (sign-off)                  the configuration freezes nothing
rebuilt (sign-off)                 no rebuilt view is listed
levels (sign-off, lane only)       the lane holds no hardened block
record (sign-off)                  the figures were written to the run table, not compared
typical insertion delay            the own insertion check runs at slow and fast only
================================== ==========================================================
