Top scan chains refused by the stitch stage
===========================================

Cause
-----

The top's own chains are scan_in and scan_out 0 to 9, ten in all, as the
package fixes them (``TOP_CHAINS = 10``). The lanes' 32 chains pass through on
ports 10 to 41 and are left alone. Ten chains of at most 500 flops hold 5,000,
and the synthesized top has 7,640 flops, so the stitch stage stops:

.. code-block:: text

   scan swap: 7640 flops to scan twins, 1246 clock gates opened by test_mode
   Error: scan_stitch.tcl, 45 scan stitch: 7640 flops in 10 chains need 764 a chain, over 500

Sixteen chains would hold the top at 478 flops each, and seventeen at 450, the
plan's figure. Either changes the unit's scan port count from 42 to 48 or 49,
which is part of the interface, so the flow was not changed to get round it.

What was run instead
--------------------

To see the placed top at all, detailed placement (``flow/vpu/detail.tcl``) and
the placed report ran by hand on the ``4_place`` database, with no chains
stitched. Those figures are in runs 001 and 002. Without the chains every
scan data pin is an unconstrained endpoint, and the targets check fails on
the chains alone:

.. code-block:: text

   unconstrained endpoints  7642
   scan chains 10, lengths 0 0 0 0 0 0 0 0 0 0, 0 of 7640 scan flops stitched
   7640 scan flops are on no chain
   TARGETS FAIL

The other two unconstrained endpoints are the first stages of the two reset
synchronizers, whose ports have a maximum delay but no input delay.

Not checked
-----------

Stitching, the scan shift mode and the scan outputs' timing. ``make top``
stops at ``5_stitch`` until the chain count and the flop count agree.
