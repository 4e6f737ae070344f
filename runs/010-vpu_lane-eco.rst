Lane ECO: fast-corner hold into bank 0 and two scan port buffers
================================================================

After the grid fix the lane was built again from its grid stage, and its full
sign-off failed on two counts besides the open mutant check: hold at the fast
corner into bank 0, and two scan inputs without a port buffer. Both are now
mended in the ECO stage on the routed database, and the lane was built again
from its RTL (``make lane-final THREADS=5``).

Hold into bank 0
----------------

Nineteen endpoints missed hold at the fast corner, in both modes, all of them
address and data pins of bank 0:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.060216 ns, g_bank[0].u_bank.u_buffer.entry_row[1][4]$_DFFE_PP_/Q to
        g_bank[0].u_bank.u_sram.u_macro/A_ADDR[4]; 19 of 6144 endpoints miss, by 0.4226 ns in all

The stages load the slow corner only. There these pins kept 0.135 ns of hold
slack after the 0.1 ns of extra uncertainty at the banks' clock pins, and the
sign-off's slow corner agrees (0.21 to 0.34 ns without that margin). At the
fast corner the bank's hold time falls to 0.34 ns, about two fifths of
its slow value, while its clock still comes late over the long last wire of
the tree:

.. code-block:: text

   0.3168    0.7626 ^ clkbuf_leaf_74_clk/X (sg13g2_buf_4)    6 fF
   0.3443    1.1440   library hold time

Most of that 0.32 ns is wire. The router's extraction reads it as 0.19 ns, so
a fast-corner session on the flow's own parasitics still saw +0.11 ns on the
worst pin. No slow-corner margin sorts the pins either: some pins with less
slow slack passed, and bank 0's enable (0.46 ns slow) came within 9 ps.

The ECO stage now times a copy of the routed design at the fast corner, in a
session of its own, and puts a delay cell (``sg13g2_dlygate4sd1_1``) at each
bank input pin under 0.2 ns there, which covers the 0.13 ns gap between the two
extractions. A pin keeps its path as it is if setup has under 0.6 ns there at
the slow corner. Each round is routed and timed again, for at most three
rounds. The cell stands at the pin. In a first try it was placed by the tool
near the driver, where it drove the long wire to the bank and took 1.03 ns at
the slow corner, and setup fell to -0.45 ns.

=============================== =========== ===========
Round                           bank pins   delay cells
=============================== =========== ===========
1                               91          91
2                               2           2
3                               1           1
=============================== =========== ===========

Port buffers
------------

The clock tree stage gives a buffer to every input port that has none. A
session that repeats that stage up to these buffers shows both inserted, but
the timing repair that follows in the same stage removed 778 buffers, and the
buffers of ``scan_in[5]`` and ``scan_in[7]`` were among them. The tie-net
clean-up and the ECO did not touch these ports. The ECO stage now checks every
input after its last repair and buffers those without a buffer or delay cell
as the only load. Antenna diodes on the port net are not counted.

.. code-block:: text

   eco: buffer at port scan_in[5]
   eco: buffer at port scan_in[7]

Result
------

The rebuilt lane was signed off in part, on the checks that the layout
changes (``--only slack,electrical,equiv,routing,antenna,drc``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

=============================== ============= =============
Sign-off figure                 before        after
=============================== ============= =============
worst setup slack (slow, func)  +0.055 ns     +0.102 ns
worst hold slack (fast)         -0.060 ns     +0.033 ns
hold endpoints missing (fast)   19            0
ports without a buffer          2             0
=============================== ============= =============

The worst hold path is still the one into ``A_ADDR[4]`` of bank 0, now with
88 ps from its delay cell. The flow's own figures after the ECO are +0.289 ns
of setup and +0.179 ns of hold at the slow corner.

Not checked
-----------

The full sign-off of the rebuilt lane has not been run, so gate simulation of
the new netlist, LVS, the clock checks and the recorded figures are open. The
cell area in the run table is the flow's (393,607 um2 against 392,190 before).
The fast-corner timing in the ECO uses the router's extraction, not the
sign-off's lower wire capacitance, so the 0.2 ns margin is set from this one
layout. Flat timing of the lane inside the top was not checked either.
