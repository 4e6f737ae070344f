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

This page describes release 2.5, the current build. Its figures come from run
037, the build and sign-off of both levels with ``make signoff`` in a clean
checkout of commit ``2a0548c``, and are taken from that run's sign-off
reports, final DEF files and own checks. A figure of an earlier release names
its run and release. Each group of figures has a table of its own, so that a
later run only changes the tables.

Releases 2.5, 2.4, 2.3, 2.2 and 2.1
-----------------------------------

Release 2.5 has release 2.2's function, with SWEEP_DONE in the RTL, and
differs from it in five points of the RTL. The lane's write buffer keeps room
for a commit beside scrub write-backs, and the register-file error counts
take every word found in one cycle. A load or store frame that waits for its
memory grant holds stolen scrub frames off for the first 15 cycles of its
wait in which a frame is due, unless the scrubber is six rows behind, so
streamed loads keep four results a cycle and the scrubber keeps one row in
SCRUB_PACE cycles at every pace, SCRUB_PACE 4 included, through long waits
and streams alike. The spine takes no rewind for an element that the frame
in progress can still bring, and the lane's replay check judges whichever
frame brings the expected element. The store check is held off in the hard
fault. Both levels are laid out from the RTL, the lane from release 2.3's
RTL by the same flow.

Release 2.4 (ID 0x4B570005) has the RTL of release 2.5 except for the ID and
the six-row term of the hold-off: a stream whose frames are each granted
within 15 due cycles lets no stolen frame go there, so a store stream slows
the scrubber below SCRUB_PACE 10. Release 2.3 (ID 0x4B570004) differs from
release 2.4 in the hold-off too, which there keeps each stolen frame waiting
for 15 cycles of the load or store frame's wait. Each was laid out from the
RTL, not changed in metal. The floorplans size the lane's width from its
cell area, and release 2.3's lane is larger than release 2.2's, so both
outlines grew in release 2.3; releases 2.4 and 2.5 keep release 2.3's
outlines.

Release 2.2 is a metal-only ECO on release 2.1's routed top. It adds
IRQ_STATUS.SWEEP_DONE (bit 5) with its enable in IRQ_ENABLE bit 5 and reads
ID as 0x4B570003. It keeps release 2.1's cells, places, orientations,
outline and pins, changes only Metal1 to Metal4 and Via1 to Via3, and its
lanes are release 2.1's. Release 2.1 has release 2.0's function and ports
(ID 0x4B570002) and adds the spare cells and the revision's tie cells (see
Spares and revision).

For the chip, release 2.5 differs from release 2.4 in these points:

- ID reads 0x4B570006 (revision byte 0x06).
- Under a stream whose frames are each granted within 15 due cycles, a
  store stream from a memory that answers at once among them, the scrubber
  keeps its pace at every SCRUB_PACE, where release 2.4 falls behind a pace
  below 10 (*Knotweed-VPU interface*, Registers). Streamed loads keep their
  rate. Below SCRUB_PACE 10 a store stream gives up frames to the scrubber:
  16 stores take up to 1,267 cycles at SCRUB_PACE 4 against 1,205.
- The top is laid out again, so the chip takes the top's layout, views and
  parasitics from release 2.5's package, and test patterns made for release
  2.4 must be made again. The lane's layout is release 2.4's, byte for byte.

Release 2.4 differs from release 2.3 in its ID and in keeping the pace
through waits of more than 15 due cycles, where release 2.3 falls behind a
pace below 19; both levels were laid out again.

Release 2.3 differs from releases 2.1 and 2.2 in these points:

- The lane is 870.72 um wide (868.80 um before) at the same height, and the
  unit 3,632.16 x 1,859.76 um (3,624.48 x 1,859.76 um). The channels between
  the lanes keep their width of 39.84 um, so ``u_lane1`` to ``u_lane3`` sit
  1.92, 3.84 and 5.76 um further east. The load-buffer macros move 3.84 um
  east. Nothing moves in y.
- The south edge's pins move 3.84 um east with the middle of the edge, and
  the east edge's pins move 7.68 um with the edge. The west edge does not
  change, and every group keeps its number of pins. The supply straps keep
  their heights and end 7.68 um further east.
- The lane's ports sit at new places along its south edge (see Pins), and
  its ``ecc_ce`` and ``ecc_ue`` ports are 3-bit counts. These matter only to a reader of the lane's own views, because no
  lane port is a pin of ``vpu``.
- The timing views, parasitics, power and clock figures are new, and so are
  the scan chains (see Scan). Each lane has 17 more flops on its chains and
  the top 26 more, and the order is new, so test patterns made for release
  2.1 or 2.2 must be made again.
- The spare groups and revision cells are placed anew, and no change uses
  them yet.

Earlier releases build from their own commits. Release 2.4 is commit
``f443579`` and release 2.3 commit ``d05a1d5``. Release 2.2 is commit
``993a800``. Its ECO's files stay in the
tree outside the build and run in a checkout of commit ``99f9e4c``, where
``make signoff`` builds release 2.1 and makes the ECO on it (*Release 2.2:
SWEEP_DONE as a metal-only ECO*). Release 2.1 is commit ``947958f``, release
2.0 ``82c3e82``, release 1.2 ``97e1508`` and release 1.1 ``45dd59b``. The
registers differ between releases as follows (*Knotweed-VPU interface*,
Registers):

===================== ============================= ============================= ==============================
Register              Release 2.1                   Release 2.2                   Release 2.3
===================== ============================= ============================= ==============================
ID (0x000)            0x4B570002                    0x4B570003                    0x4B570004
IRQ_STATUS            bits 4:0, bit 5 reads 0       bit 5 SWEEP_DONE added, set   as in release 2.2
                                                    by every completed sweep,
                                                    cleared by writing 1
IRQ_ENABLE            0x0000001F at reset, bit 5    0x0000001F at reset, bit 5    as in release 2.2
                      reads 0                       enables SWEEP_DONE
CNT_RF_CE, CNT_RF_UE  at most three corrected and   as in release 2.1             every word found in a cycle
                      one uncorrectable word                                      is counted
                      counted a cycle
CE_LIMIT              0x054, RW, reset 0: a nonzero as in release 2.1             as in release 2.1
                      LIMIT sets IRQ_STATUS bit 4
                      when CNT_RF_CE or CNT_MEM_CE
                      counts to it
===================== ============================= ============================= ==============================

Releases 2.4 and 2.5 have release 2.3's registers, with ID 0x4B570005 and
0x4B570006, and releases 1.2 and 2.0 have release 2.1's. Release 1.1 (ID
0x4B570001) has no CE_LIMIT, and its IRQ_ENABLE resets to 0x0000000F. With
LIMIT at its reset value of 0, CE_LIMIT is never set, and IRQ_ENABLE bit 5
resets to 0, so no later release raises ``irq`` where release 1.1 would not.
Note that releases 2.2 to 2.5 still set IRQ_STATUS bit 5 after every sweep
while its enable is 0, so software that compares the whole of IRQ_STATUS
must mask that bit. Over the same work, releases 2.3 to 2.5 can count more
register-file errors than release 2.2, because a cycle that finds several
words adds them all.

Hand-off package
----------------

``make handoff`` writes the package into ``build/handoff/``. On a build that
has not been signed off it runs ``make signoff`` first, and it refuses a
level whose sign-off did not pass. With ``HANDOFF_SIGNOFF_RUN=release`` it
takes each level's report from its release run
(``build/signoff/LEVEL.release``) instead, and stops if a level has none.
Nothing in the package is kept in the repository.

Release 2.5's package is built with ``make handoff``, which hands off
``vpu_lane`` and ``vpu`` under their own names, as it does for release 2.4 at
``f443579``, release 2.3 at ``d05a1d5`` and release 2.1 at ``947958f``.
Release 2.2's package is built in
a checkout of ``99f9e4c``, from the release runs of release 2.1's lane and of
the changed top, with

.. code-block:: sh

   make handoff HANDOFF_LEVELS="vpu_lane vpu_sweep_done" HANDOFF_SIGNOFF_RUN=release

It names the top's files ``vpu_sweep_done.*``, although the cell inside the
layout, abstract, netlist and timing models is still ``vpu``, and its lane's
files are release 2.1's.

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

``LEVEL`` is ``vpu_lane`` or, for the top, ``vpu`` (``vpu_sweep_done`` in
release 2.2's package). ``CORNER`` is ``slow``, ``typical`` or ``fast``. The
manifest also names the sign-off runs whose reports were taken, and says
whether the working tree was clean and whether every file that the sign-off
read is unchanged. The package carries no list of the spare cells, so their
groups are given below (see Spares and revision).

Release 2.5's package, built with ``make handoff`` from run 037's sign-off
reports in that run's checkout, holds 41 files and the manifest, 386 MiB in
all, and its SDC check passed for both levels in both modes at every corner
with the largest difference 0.0 ps (limit 5 ps). Its manifest reads the
working tree as dirty, since the run had rewritten the top's layout picture
and the run table, and every sign-off input as unchanged. Release 2.4's
package, built in run 035 at ``f443579``, held 41 files and the manifest,
392 MiB in all. Release 2.3's
package, built in run 034 at ``d05a1d5``, held 41 files and the manifest,
396 MiB in all. Release 2.2's package,
built in run 030 at ``993a800``, held 41 files and the manifest, 396 MiB in
all.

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
extraction of the final layout is not handed off, because it reads more net
capacitance than the kit's rules (2.9% more at the top and 2.0% in the lane
of release 2.0) and so does not reproduce the sign-off's slack.

Outline and placement
---------------------

======================== ======================= ==============================
Level                    Outline (run 037)       Origin
======================== ======================= ==============================
``vpu``                  3,632.16 x 1,859.76 um  lower left at (0, 0)
``vpu_lane``             870.72 x 1,288.98 um    lower left at (0, 0)
======================== ======================= ==============================

The lanes are placed unrotated (N) at y = 555.66 um, 910.56 um apart, and
each load-buffer macro is mirrored (FS) so that its pins face the channel or
the spine:

================================================ ===================== ======
Instance                                         Lower left (um)       Orient
================================================ ===================== ======
``u_lane0``                                      14.88, 555.66         N
``u_lane1``                                      925.44, 555.66        N
``u_lane2``                                      1,836.00, 555.66      N
``u_lane3``                                      2,746.56, 555.66      N
``u_lsu.u_buffer.g_lane[0].u_sram.u_macro``      867.36, 15.12         FS
``u_lsu.u_buffer.g_lane[1].u_sram.u_macro``      867.36, 139.86        FS
``u_lsu.u_buffer.g_lane[2].u_sram.u_macro``      1,980.00, 15.12       FS
``u_lsu.u_buffer.g_lane[3].u_sram.u_macro``      1,980.00, 139.86      FS
================================================ ===================== ======

Utilization over the placement rows, as the specification counts it
(section Floorplan), is 51.5% in the spine (864,235 um2 of cells over
1,678,206 um2) and 51.7% in the lane (387,423 um2 over 749,068 um2), inside
the 50% to 52% that it asks.

Pins
----

Signal pins sit on the die edge, 0.2 um wide and 0.8 um deep. The clock pin
is 0.4 um wide, the trunk's double width, and the root buffer of the tree is
placed in the first row over it. The memory port's pins alternate between
Metal2 and Metal4 at 0.48 um, so each layer carries a pin every 0.96 um. The
west and east pins are on Metal3 at a 1.26 um pitch, with a gap of 5.04 um
between groups. Positions are in um from the lower left corner of ``vpu``
in release 2.5 (run 037).

========================================================== ==== ===== ============== ========================
Interface                                                  Pins Edge  Layer          Span
========================================================== ==== ===== ============== ========================
memory write (``mem_aw*``, ``mem_w*``, ``mem_b*``)         224  south Metal2, Metal4 x = 1,695.74 to 1,811.62
clock (``clk``)                                            1    south Metal4         x = 1,815.64 to 1,816.04
memory read (``mem_ar*``, ``mem_r*``)                      206  south Metal2, Metal4 x = 1,819.58 to 1,922.50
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
(x = 91.58 to 650.50 um of the lane), facing the spine, and none of them is a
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
x = 3,627.36 um).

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

====================================== =========== ================== ================= ===========
Level                                  Drop share  Drop               Workload power,   Leakage
                                                                      typical
====================================== =========== ================== ================= ===========
``vpu_lane``, release 2.5 (run 037)    1.5%        0.053% (0.64 mV)   32.7 mW           0.005 mW
``vpu``, release 2.5 (run 037)         1.5%        0.032% (0.38 mV)   157.3 mW          0.011 mW
``vpu_lane``, 2.1 and 2.2 (run 028)    1.5%        0.035% (0.42 mV)   32.9 mW           0.005 mW
``vpu_sweep_done``, 2.2 (run 029)      1.5%        0.028% (0.34 mV)   158.0 mW          0.011 mW
====================================== =========== ================== ================= ===========

The top's power includes its four lanes, each at the 32.72 mW of its own run
(130.9 mW in macros altogether, the load buffers included), so the spine
itself takes 26.4 mW in release 2.5. The drops are static, with ideal
supplies at every pin shape, at the power of the testbench's workload run
(149.6 us). Glitch power is not counted.

Clock
-----

``clk`` enters at the middle of the south edge and is the only clock pin.
The tree runs as a trunk along the spine with taps to each lane's ``clk``
pin, to the load-buffer macros and to the spine's registers. A clock gate's
leaf cluster never straddles a macro, because a cluster whose box overlaps
one is split. The unit's registers are balanced inside the unit, so the chip
sees one insertion delay from the ``clk`` pin:

=================== ================ ============== ================ ==================
Unit, run 037       Insertion, max   Skew           Mean arrival     Worst clock slew
=================== ================ ============== ================ ==================
slow, aged          2.474 ns         0.512 ns       2.120 ns         0.401 ns
typical             not measured     not measured   1.330 ns         124 ps at the pins
fast                1.102 ns         0.260 ns       0.915 ns         0.267 ns
=================== ================ ============== ================ ==================

Insertion and skew are measured flat over all 18,862 register and macro
clock pins of the unit, from the ``clk`` pin, and the worst slew over every
pin of the tree. The mean arrivals are the sign-off's, over the top's own
flops, and the typical slew is the sign-off's at the flops' clock pins (it
allows 150 ps there). For the lane alone, from its own ``clk`` pin:

=================== ================ ============== ================ ==================
Lane, run 037       Insertion, max   Skew           Mean arrival     Worst clock slew
=================== ================ ============== ================ ==================
slow, aged          1.411 ns         0.329 ns       1.070 ns         0.314 ns
typical             not measured     not measured   0.669 ns         120 ps at the pins
fast                0.653 ns         0.202 ns       0.462 ns         0.228 ns
=================== ================ ============== ================ ==================

The specification caps the insertion at 5.1 ns and the skew at 0.7 ns, so
that the chip can balance the memory fabric and the digitizer interface
against the unit. The chip must balance its registers on the unit's ports to
the unit's mean arrival above, because the port budgets count from it. The
clock transition is limited to 0.5 ns on every clock path (1.2 ns on signal
nets), and the chip's ``clk`` net must meet that at the pin too. The timing
models hold the insertion in their arcs from ``clk``.

All of the trunk wire outside pin access, 81,624.6 um at the top and
33,289.0 um in the lane, is at twice the minimum width on Metal4 and Metal5
in run 037, so both levels meet the 100% that the specification asks
(section Clock tree).

``clk_cfg`` is made inside the unit by a clock gate on ``clk``, so the
configuration port needs no clock pin. The chip drives ``cfg_phase`` from a
register on ``clk`` that alternates 1 and 0 and is high in the cycle that
starts at each rising edge of the control core's 66.5 MHz clock. The gate
passes every second ``clk`` pulse, so ``clk_cfg`` rises with the control
core's clock. ``cfg_phase`` must keep alternating through both resets. In
test mode the gate is held open and ``clk_cfg`` equals ``clk``. The gate's output pin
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
own, and a file must be used only at its own corner.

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
Liberty files of both levels carry no derate. They are written from the
routed level with the tree's own latency, and the two arcs from ``clk`` to
``chk_fail`` falling in ``vpu_lane_slow.lib`` read 1.549 and 1.550 ns at the
smallest slew and load (run 037), where the grade would set early and late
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
parasitics in place of their views. In run 037 the top's worst setup path
through the views is the input path from ``cfg_phase`` to ``cfg_phase_q``, at
+0.021 ns at the slow corner. The flat check reads that path at +0.148 ns, and
that is also the flat check's worst setup. The two sessions differ in the
input delay's reference pin. The flat check takes the mean arrival over every
register of the unit, the lanes' included, and the register nearest that mean
clocks earlier than the one that the views' session picks among the top's own
registers. So the flat check reads ``cfg_phase`` with 0.13 ns more setup slack
and 0.11 ns less hold slack (+0.206 against +0.313 ns at the slow corner). The
flat check's worst hold slack, +0.008 ns, is inside ``u_lane2`` at the fast
corner in both modes, on the scan path from
``g_bank[3].u_bank.u_buffer.entry_word[2][11]`` to ``entry_word[0][11]``, and
it is the lane's own worst hold slack. The top's own worst hold through the
views is +0.107 ns, on the path from ``u_lsu.u_buffer.fifo_word[0][71]`` to
``fifo_word[1][71]`` at the fast corner in both modes.

The SDC files hold plain commands only, with no sourced file and no helper
procedure. Each was written from a session set up like the sign-off's (the
final layout, the corner's parasitics, the mode's constraints, clocks
propagated) and checked by ``make handoff-sdc-check``. That check opens a
fresh timer with the level's netlist, the corner's Liberty files and SPEF,
the hand-off SDC and the grade script. It compares the setup and hold slack
of every endpoint (register and macro pins and output ports) with the
sign-off's list for the same mode and corner. It fails where any slack is more than 5 ps off,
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
``vpu_lane`` (037)         func   slow      +0.258 ns       +0.171 ns
``vpu_lane`` (037)         func   typical   +2.335 ns       +0.105 ns
``vpu_lane`` (037)         func   fast      +2.671 ns       +0.008 ns
``vpu_lane`` (037)         shift  slow      +28.117 ns      +0.171 ns
``vpu_lane`` (037)         shift  typical   +28.817 ns      +0.105 ns
``vpu_lane`` (037)         shift  fast      +29.153 ns      +0.008 ns
``vpu`` (037)              func   slow      +0.021 ns       +0.313 ns
``vpu`` (037)              func   typical   +0.617 ns       +0.202 ns
``vpu`` (037)              func   fast      +0.860 ns       +0.107 ns
``vpu`` (037)              shift  slow      +22.859 ns      +0.310 ns
``vpu`` (037)              shift  typical   +25.833 ns      +0.202 ns
``vpu`` (037)              shift  fast      +27.231 ns      +0.107 ns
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
Item                Value (run 037)
=================== ===================================================================
chains              49, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 16 are
                    the top's, and chain 17 + 8 l + k is chain k of lane l
longest chain       457 flops (top), 347 flops (lanes); limit 500
flops on chains     18,842 (2,769 in each lane, 7,766 in the top), the spare flops
                    included
shift clock         ``clk`` at 20 MHz, so one load takes 22.85 us
shift settings      ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = ``cfg_rst_n`` = 1
functional mode     ``test_mode`` = 0, ``scan_en`` = 0
=================== ===================================================================

Test mode opens every clock gate, makes ``clk_cfg`` equal to ``clk`` and
bypasses the reset synchronizers. ``scan_en`` is buffered inside the unit, so
the chip drives it like any other input. The own scan shift check shifts every chain of the routed netlists, and it passed on both
levels in run 037.

Spares and revision
-------------------

Both levels carry groups of spare cells, so that a change can be made in the
metal and via layers alone, and the revision byte of ID comes from tie cells
that such a change can swap (*Knotweed-VPU specification*, section Spare
cells). Release 2.5's groups are its own, placed in its layout, and no change
uses them yet. A chip-level ECO can use them like any other cell of the
level. Note that the four lanes are one cell, so a change inside
``vpu_lane`` applies to every lane and needs the lane's layout, views and
sign-off again, and then the top's.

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
reset through a gate in front of D.

A group's place below is the mean of its cells' centres in run 037's final
DEF, and every cell of a group lies within 50 um (Manhattan) of it. Places
of the top are in um from the lower left corner of ``vpu``. Places of the
lane are in um from the lane's own lower left corner, so in the unit they
move by the lane's place (see Outline and placement).

``vpu``, release 2.5 (run 037):

===== ================== ===== ================== ===== ==================
Group Place (um)         Group Place (um)         Group Place (um)
===== ================== ===== ================== ===== ==================
00    106.5, 107.2       17    1,688.2, 312.7     34    1,914.7, 517.9
01    336.3, 109.9       18    1,915.3, 312.4     35    2,143.2, 514.6
02    556.3, 107.2       19    2,138.5, 312.7     36    2,367.2, 515.7
03    780.4, 107.5       20    2,367.4, 312.1     37    2,595.8, 516.5
04    1,687.2, 108.8     21    2,595.0, 310.2     38    2,820.3, 517.3
05    1,910.1, 109.9     22    2,816.5, 312.9     39    3,042.7, 520.6
06    2,818.8, 106.4     23    3,044.4, 312.4     40    3,273.4, 522.7
07    3,044.3, 107.2     24    3,275.3, 315.6     41    3,497.2, 520.0
08    3,280.1, 106.7     25    3,484.5, 311.0     42    512.1, 128.4
09    3,498.2, 107.7     26    101.3, 518.7       43    507.8, 375.6
10    101.8, 312.1       27    324.3, 520.3       44    1,526.1, 234.5
11    327.4, 313.2       28    561.9, 518.4       45    1,527.8, 370.3
12    558.8, 311.6       29    781.9, 521.6       46    2,205.3, 452.5
13    784.4, 314.8       30    1,009.1, 519.8     47    750.9, 457.9
14    1,010.0, 308.3     31    1,236.0, 516.5     48    498.6, 309.4
15    1,231.9, 313.5     32    1,465.1, 515.4
16    1,458.4, 314.3     33    1,687.5, 514.1
===== ================== ===== ================== ===== ==================

``vpu_lane``, release 2.5 (run 037):

===== ================== ===== ================== ===== ==================
Group Place (um)         Group Place (um)         Group Place (um)
===== ================== ===== ================== ===== ==================
00    101.6, 111.8       08    97.8, 535.7        16    745.1, 964.4
01    312.5, 110.7       09    309.7, 540.8       17    748.0, 1,181.0
02    529.9, 110.4       10    527.1, 535.7       18    237.7, 63.7
03    743.6, 109.9       11    742.5, 538.6       19    687.9, 371.5
04    98.1, 322.6        12    104.1, 665.0       20    642.2, 1,276.6
05    309.0, 322.7       13    313.2, 674.2       21    640.5, 855.1
06    528.8, 322.6       14    528.9, 672.8       22    646.6, 1,067.6
07    743.2, 320.2       15    740.7, 750.3
===== ================== ===== ================== ===== ==================

Release 2.2 was made on release 2.1's spares. It used 21 gates and three
flops of six groups among the configuration registers of release 2.1's top,
and moved revision bit 0 to its tie-high cell. Its plan and pin list are in
*Release 2.2: SWEEP_DONE as a metal-only ECO* and in
``eco/sweep_done/change.txt``, and its files run in a checkout of commit
``99f9e4c``.

ID bits 7:0 come from ``u_csr.u_revision`` in the top. Each bit ``i`` has a
``sg13g2_tiehi`` (``u_csr.u_revision.g_bit[i].u_high``) and a
``sg13g2_tielo`` (``u_csr.u_revision.g_bit[i].u_low``), both placed and held.
The bit's net, ``u_csr.u_revision.revision[i]``, runs from one of the two to a
single gate of the read multiplexer, and the other cell drives a net of its
own with no load. The lane has no revision cells. Places are lower left
corners in um in release 2.5 (run 037):

==== ================== ================== =============
Bit  ``u_high``         ``u_low``          Drives the bit
==== ================== ================== =============
0    204.96, 298.62     199.20, 298.62     ``u_low``
1    342.24, 260.82     353.76, 257.04     ``u_high``
2    348.48, 264.60     355.68, 268.38     ``u_high``
3    361.92, 279.72     353.76, 268.38     ``u_low``
4    357.60, 264.60     353.28, 260.82     ``u_low``
5    358.08, 279.72     352.32, 272.16     ``u_low``
6    195.36, 253.26     196.32, 260.82     ``u_low``
7    192.48, 272.16     202.08, 272.16     ``u_low``
==== ================== ================== =============

So release 2.5 reads revision 0x06. The two cells of a pair lie within 20 um
of each other, and all sixteen lie in the box from (192.48, 253.26) to
(361.92, 298.62) um. A metal-only change sets another revision by moving each
changed bit's net to the other cell of its pair, and that cell's open net to
the cell that it leaves. Any value from 0x00 to 0xFF can be set this way.

Not checked here
----------------

The sign-off of both levels of release 2.5 passed in run 037 (29 checks on
the lane and 30 on the top), and all 19 own checks passed on both layouts
(8 on the lane and 11 on the top). The release runs in the same checkout
passed on both levels (30 checks on the lane, 31 on the top). The items below
were not applicable or not compared in run 037.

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
rtl (sign-off)                     not a full proof: 99 of 25,271 compare points at the top
                                   and 577 of 9,159 in the lane rest on 20,000 random cycles
typical insertion delay            the own insertion check runs at slow and fast only
================================== ==========================================================
