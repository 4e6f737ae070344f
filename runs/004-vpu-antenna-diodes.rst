Antenna diodes at the lanes' pins
=================================

Cause
-----

The lane's abstract LEF has no antenna areas, so the router can't judge a top
wire that ends on a lane's input, nor a lane's output that charges a long wire
into a top gate. The detailed placement stage therefore puts an
``sg13g2_antennanp`` beside each lane input and beside each gate that a lane
output drives, 988 diodes in all. In the first version the diodes went in
before the placement improvement, which moves a cell anywhere within its net's
bounding box when that costs no wire length, and most diodes drifted away
from the pins that they protect.

Fix
---

The diodes now go in after the placement improvement, and only the last
legalization moves them. A lane input's diode is put one row south of the
lane's halo, under its pin, and a gate's diode on the gate.

Figures
-------

Distance from each diode to the nearest input pin on its net, after detailed
placement:

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
diodes                          988          988
diodes over 30 um away          676          0
farthest diode                  455.5 um     28.6 um
worst setup slack (slow)        +0.205 ns    +0.241 ns
=============================== ============ ============

Not checked
-----------

Whether the diodes are enough can only be seen on the routed top with the
stricter antenna deck. Sign-off's own antenna check does not see them.
