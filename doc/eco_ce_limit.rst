Release 1.2: the correctable-error limit as an ECO
==================================================

Release 1.2 adds CE_LIMIT, a programmable count of corrected words that raises
the interrupt, so that software no longer has to poll CNT_RF_CE and CNT_MEM_CE.
The lanes do not change. The top is changed as an ECO on release 1.1's routed
database (commit ``45dd59b``), not laid out again, and release 1.1 stays
buildable from the same tree. This page is the plan of that ECO. The interface
gives the registers (Registers, in the interface description).

Function
--------

Everything new sits in the configuration registers (``u_csr``), in the
``clk_cfg`` domain:

======================= ===== =================================================================
Register                Bits  Function
======================= ===== =================================================================
``ce_limit``            32    CE_LIMIT.LIMIT, written through the configuration port with its byte
                              strobes, reset by the configuration reset
``irq_status[4]``       1     IRQ_STATUS.CE_LIMIT, set as below, cleared by writing 1
``irq_enable[4]``       1     IRQ_ENABLE bit 4, reset to 1
``u_slave.data_q[*]``   10    write data bits 18, 19, 23 and 25 to 31, which release 1.1 dropped
                              since no register held them
======================= ===== =================================================================

Each counter adds, on the ``clk_cfg`` edges that take the core's pending
events (``take``), its pending count to its kept value (the value less any bytes
that a write clears on that edge). IRQ_STATUS.CE_LIMIT is set on an edge where
CNT_RF_CE or CNT_MEM_CE takes a nonzero count and the kept value plus the count
is at or above a nonzero LIMIT. A sum past 32 bits saturates the counter and
reaches any limit. The pending count is launched by ``clk`` one ``clk`` cycle
before the edge, so the compare is built to be short: the kept value, the
pending count and the complement of the limit are reduced to two 34-bit words
by one row of full adders, and a tree of generate and propagate pairs gives
the carry into bit 33, the sign of kept + pending - LIMIT. A compare after the
counter's own adder missed that cycle by 0.9 ns, since synthesis builds adders
here as ripple chains. ``make eco-proof`` proves the set condition over every
value of the registers and inputs, saturation included, which no bench can
reach.

``irq`` is the register on ``clk`` that holds ``(irq_status & irq_enable) !=
0``, now over five bits. ID reads 0x4B570002, and the read multiplexer gains
CE_LIMIT at index 21.

Netlist change
--------------

The patched RTL is synthesized with the release's script and settings, and
that netlist is the reference for equivalence. The change against the released
netlists is derived by ``flow/eco/derive.py``:

* Every input of a register, clock gate or macro and every output port of the
  new netlist is a point. A point keeps its released logic where its cone is
  the same cell for cell (pins that can be swapped are compared in any order),
  or where it gives the same values on 262,144 random patterns of the
  registers, ports and macro outputs. Five blocks of patterns draw even bits,
  and three draw bits that are mostly 0 or mostly 1, so that whole words are
  0 or all ones at times. The other points are the changed ones: the 32 read
  data registers (``u_slave.rdata_q``), ``irq``, and the 44 new registers
  with all their pins.
* Each changed point's cone is copied from the new netlist. A net whose cone
  equals a released net's is taken from the routed netlist instead of being
  copied, and so is a net whose values equal a released net's on every pattern
  while being neither almost always 0 nor almost always 1, provided both
  depend on the same registers and ports. Registers keep their names, new
  cells and nets take the prefix ``eco_``, and a new register's output keeps
  its net name.
* Removal starts from the nets that a reconnected pin left, and takes each
  cell of the routed netlist whose outputs then drive nothing, repeating on
  that cell's inputs. An antenna diode goes only with a net that goes.
* The new registers are scan flops from the start (``sg13g2_sdfrbpq_1``), and
  each tie-high for a reset pin is a cell of its own, as in the release. Input
  ports that release 1.1 left unread get an input buffer like the others.

Random patterns alone could miss a difference, so the final netlist is proved
equal to the new synthesis by the sign-off's equivalence check.

Placement
---------

The new cells start at the mean place of the placed cells that their signal
nets reach (clock and scan pins are joined later) and are then legalized into
free sites with every other cell held (FIRM), so no cell of release 1.1 moves.
Most land beside the configuration registers along the spine's west end, where
the copied read multiplexer and the cells that it replaces lie. The fill of
release 1.1 is taken out first, and the finish stage fills the free sites
afresh. Every later stage holds the cells of release 1.1 in place for its
whole run, since repair legalizes its own buffers.

Clock
-----

The 44 new registers are on ``clk_cfg``. Synthesis infers no clock gate for
them. Most leaf nets of that tree already drive the cell fanout limit of 8, so
each group of up to eight new registers gets a new leaf buffer like the tree's
own (``sg13g2_buf_4``), hung from the nearest net of the level above the
leaves that has fewer than 8 loads. The new leaves then have the depth of the
others, and the extra load delays their siblings a little. The own clock
checks measure insertion and skew again on the changed layout.

Scan
----

Each new register takes the nearest scan enable net with room for one more
load. The 44 registers join one existing chain as one run in nearest-neighbour
order, at the place in a chain that adds the least wire, among chains that stay
within 500 flops. That is chain 0 after ``u_csr.u_slave.address_q[7]``
(``clk_cfg``) and before ``u_csr.u_perf.cycle[21]`` (``clk``), which grows from
450 to 494 flops. The release's chain already stepped from one clock to the
other there, and in the shift mode both are ``clk``, so no lockup is added.
The new order is in ``reports/scan_chains.txt`` of the changed layout, and the
specification's scan table gives the counts.

Repair and routing
------------------

Slew, capacitance, fanout, setup and hold are repaired with every cell and net
that the change left alone held (dont_touch), so repair can only buffer the
changed nets and size the new cells. A changed net is one with a pin added or
removed, and a net that only gained a load counts, so its held driver can be
helped by a buffer. The changed nets lose all their wires and are routed again
with the rest of the wiring kept. Setup and hold are repaired once more on the
extracted wires, as in the release's route stage, then antennas are repaired
and the clock trunks are checked and mended. The finish stage fills the free
sites and writes the database, DEF, netlist, SDC and SPEF, and the GDS is
merged with the lanes as for the release.

Counts
------

The sign-off configuration bounds the counts of the change by these rules, from
the derivation's counts (``logs/derive.log``) and the nets that the stages
change (``reports/changed_nets_*.txt``). The run record derives each bound.

================== ==================================================================
Figure             Bound
================== ==================================================================
cells_added        derived cells, plus one leaf buffer for each eight new registers,
                   plus 30% of the derived cells for repair buffers and diodes
cells_removed      the derived removals: no repair takes a cell of release 1.1
cells_moved        0, since every cell of release 1.1 is held where it is
nets_rerouted      1.5 times the changed nets, for neighbours that the router moves
================== ==================================================================
