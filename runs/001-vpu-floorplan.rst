Top floorplan and power grid from the first synthesis
=====================================================

The top was floorplanned from its first netlist with the lanes as hardened
blocks. The lane views (abstract LEF and slow-corner Liberty) were written from
the lane's detailed placement, so they carry an ideal clock and no clock tree.

Cause
-----

The plan sized the spine for 14,000 cells and 300,000 um2. The synthesized top
has 28,795 cells and 7,640 flops, and with the flops counted at their scan
twins' area it needs 716,000 um2 of cells. At the planned 52% the spine must be
499 um high rather than about 300 um:

.. code-block:: text

   floorplan: cells 716002 um2, load buffers with halos 271464 um2, spine 498.96 um high, core 3324.96 x 1799.28 um
   floorplan: memory port window 307.7 um

Fix
---

The floorplan script derives the spine height from the cell area, so the
outline follows the netlist. The die is 3,334.6 x 1,806.8 um, or 1.85 to 1,
which is further from 2 to 1 than the plan's estimate. The four lanes sit R0
along the north edge with 39.84 um channels (83 sites), their 10 um halos
inside the core. The lane band carries no rows and is covered by one hard
blockage, so the channels stay plain. The load buffer stacks leave a 307.7 um
window for the 430 memory port pins, which alternate between Metal2 and
Metal4 two tracks apart on each layer.

A first version put the lanes flush with the core's edges. The targets check
then found no blockage over the lanes' halos, because those halos lay outside
the core, so the lanes moved in by one halo.

The grid adds 10 um TopMetal2 straps at a 40 um pitch over the whole block,
10 um apart, over a spine grid built like the lane's own. The grid stage measures the
TopMetal2 wide-metal spacing itself.

.. code-block:: text

   grid: 90 TopMetal2 shapes, 0 pairs under the wide-metal spacing
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Figures
-------

====================================== ================= =====================
Figure                                 Plan              This run
====================================== ================= =====================
top cells (synthesis)                  14,000            28,795
top flops                              3,500             7,640
spine height                           about 300 um      500.3 um
die                                    3,360 x 1,650 um  3,334.6 x 1,806.8 um
spine utilization, floorplan           52%               51.4%
spine utilization, detailed placement                    56.8%
static drop, VDD and VSS (estimate)    1.5% (top share)  0.46%, 0.86%
====================================== ================= =====================

The drop was estimated on the placed top at the slow corner with the timer's
default activity, fed over all TopMetal2 straps, with 168 mW in all and each
lane given 26.6 mW, its own figure at the same settings.

A trial global route of the placed top, outside the flow and with 30% of
every layer held back, found no edge short of tracks:

.. code-block:: text

   [INFO GRT-9010] 886 gcell edges exceed the adjusted capacity by 1340 tracks; all have free tracks.

The busiest edges lie at the west mouth of the channel in the east load
buffer stack, where the lower macro's read data leaves the channel, and north
of that stack.

Not checked
-----------

The drop has no clock tree and no workload activity behind it. Routing, the
TopMetal2 rule in the GDS and the antenna rule have not been run.
