Load buffer read path at the top's placement
============================================

Cause
-----

After the first detailed placement the top missed setup at the slow corner on
the load buffers' read path, and only from the two lower macros, whose pins
face the channel between the two macros of a stack. The macro takes 5.85 ns
from clock to data under the long-life derate, and the capture registers
(``u_lsu.u_buffer.ld_word``) sat 290 um north of the pins, because they also
drive the lanes' ``ld_word`` ports and the placer drew them towards the lanes.

.. code-block:: text

   u_lsu.u_buffer.g_lane[0].u_sram.u_macro/A_DOUT[33]   5.849    5.849
   rebuffer4155/X (sg13g2_buf_1)   0.155 pF   0.983    0.807    6.656
   ...
   u_lsu.u_buffer.ld_word[33]$_DFFE_PP_/D                       7.316
   slack (VIOLATED)                                            -0.357

Fix
---

Before global placement, the placement script traces each macro's data
outputs through logic to the first registers (42 a macro, all of them
``ld_word`` bits) and holds them in a region of four rows along the macro's
pin edge, outside its halo. The gates between macro and register follow them.
The registers then drive the lanes from there, which costs nothing, since that
path has a full cycle.

.. code-block:: text

   place: 42 capture registers of u_lsu.u_buffer.g_lane\[0\].u_sram.u_macro held to y 90.72 to 105.84 um
   place: 42 capture registers of u_lsu.u_buffer.g_lane\[1\].u_sram.u_macro held to y 215.46 to 230.58 um

Figures
-------

Detailed placement, slow corner, long-life derates, ideal clock:

====================== ============= ============= =============
Figure                 Before        After         Final outline
====================== ============= ============= =============
worst setup slack      -0.357 ns     +0.302 ns     +0.241 ns
total negative slack   -1.116 ns     0             0
worst path from        lower macro   upper macro   upper macro
====================== ============= ============= =============

The last column is the same placement after the lanes moved in by their halo
(run 001) and the antenna diodes went in (run 004). Its worst paths are still
upper macros' reads (+0.241 ns) and ``mem_arready`` (+0.252 ns). After global placement alone the slack is
-0.897 ns, and the detailed placement stage's timing repair recovers it.

Not checked
-----------

The clock is ideal. The plan lets the macros' clock come early to give this
path more room, which the clock tree stage still has to do. Every macro data
pin stays over its capacitance limit (168 pins), because the macro's Liberty
gives 6.4e-14 in picofarads, which no wire can meet, so that limit is not
judged here. Hold was not looked at.
