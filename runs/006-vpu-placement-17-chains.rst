Top placement with the integrated RTL and seventeen chains
=========================================================

The top was placed again from the integrated RTL (load/store unit complete,
configuration handshakes from registers, lanes named u_lane0 to u_lane3).

Cause
-----

The first top placement stopped at the scan stitch: the top has 7,641 flops,
and ten chains would need 765 flops each, over the limit of 500. Synthesis of
the integrated RTL also showed its worst path from the configuration reset
synchronizer through the handshake gating to ``csr_bvalid``, 2.1 ns short at
the slow corner, because that gate sat between a high-fanout reset and a port.

Fix
---

The top has 17 chains of at most 450 flops, as the plan's rule gives for its
flop count, so the unit has 49 scan ports. The configuration port's handshakes
now come straight from registers that the configuration reset clears.

======================= ============ ============
Figure                  before       after
======================= ============ ============
scan stitch             stopped      17 chains of at most 450
synthesized cells       28,887       28,820
placed cells            (none)       38,646
worst setup slack       (none)       +0.083 ns
total negative slack    (none)       0
spine utilization       (none)       57.5%
======================= ============ ============

The placed figures are from ``build/vpu/reports/placed.txt`` of this run at
commit 6848327 plus the changes recorded here, at the slow corner with the
long-life derates and an ideal clock. Two endpoints are reported as
unconstrained by the placed report: the first stages of the two reset
synchronizers, whose inputs are bounded only by a maximum delay as
asynchronous inputs. The sign-off command's early run counts them as
constrained.

Not checked here: hold, the clock tree, routing, and the top with lane views
from a routed lane.
