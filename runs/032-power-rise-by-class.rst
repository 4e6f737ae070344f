Release 2.1 against 2.0: the power rise by class
================================================

Release 2.1 draws 0.58 mW more a lane and 1.20 mW more in the top's own
cells than release 2.0, 3.53 mW in the unit (runs 026 and 028). This run
splits that rise by class of cell with ``make power-breakdown-vpu_lane`` and
``make power-breakdown-vpu`` (commit ``1aecbfd``, whose breakdown lists the
spare cells apart), read from two sign-off runs: release 2.0's in the clean
checkout of run 026 (``82c3e82``) and release 2.1's in the clean checkout of
run 031 (``425886e``, whose layouts of release 2.1 are run 028's byte for
byte). The script of ``1aecbfd`` was run on both; before it, the breakdown
stopped on release 2.1's first spare flop. Powers are the sign-off's, at the
typical corner with its workload.

======================================== ======== ======== ======== ======== ======== ========
Class                                    Lane 2.0 Lane 2.1 change   Top 2.0  Top 2.1  change
======================================== ======== ======== ======== ======== ======== ========
clock gates                              1.852    1.834    -0.018   2.541    2.712    +0.171
clock buffers, trunk                     2.426    2.546    +0.120   5.198    5.633    +0.435
clock buffers, leaf                      0.434    0.526    +0.092   2.300    2.436    +0.136
clock buffers, behind gates              0.557    0.583    +0.026   1.209    1.151    -0.058
flops, free-running                      4.991    5.112    +0.121   10.894   11.163   +0.269
flops, gated partly                      3.338    3.344    +0.006   1.280    1.290    +0.010
flops, stopped                           1.303    1.283    -0.020   0.303    0.309    +0.006
SRAM macros                              9.734    9.724    -0.010   0.010    0.010    0.000
other logic                              7.728    7.992    +0.264   1.233    1.468    +0.235
total (mW)                               32.363   32.944   +0.581   24.968   26.172   +1.204
======================================== ======== ======== ======== ======== ======== ========

The spare cells, listed apart, draw 0.141 mW in a lane (322 cells) and
0.294 mW in the top (690): their flops' internal power, from the clock
alone, since their data pins are tied. The gates and tie cells draw under
0.001 mW. The breakdown also shares each clock cell's power among the sinks
below it, which gives the spare flops 0.132 mW of clock power in a lane and
0.184 mW in the top.

Over the unit (four lanes and the top) the rise of 3.53 mW comes to:

- +1.56 mW in the clock tree, gates and buffers together (+0.220 mW a lane,
  +0.684 mW in the top). The breakdown's share by sink gives the spare flops
  0.71 mW of the tree's power. The top has 57 more clock gates (1,161
  against 1,104) and 12 more trunk buffers; their cause was not traced;
- +1.29 mW in other logic (+0.264 mW a lane, +0.235 mW in the top), which
  holds the repair buffers and the longer wires of the larger outlines; this
  run does not split it further;
- +0.71 mW in the flops: the 53 spare flops of the top and 23 of each lane
  (49 and 23 more free-running flops, and 4 more partly gated in the top)
  draw 0.86 mW, and the other flops 0.15 mW less;
- -0.04 mW in the SRAM macros.

Not done here: a build of release 2.1 without spares, which would measure
the outlines' share apart from the spares'. The figures are a split of two
sign-off power reports, not a trial.
