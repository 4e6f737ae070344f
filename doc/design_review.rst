Knotweed-VPU design review
==========================

The design was reviewed before any RTL was written, from the requirements and
the specification alone. The review worked concrete cases through the design
step by step, recomputed its budgets, and kept only faults that it could show
with a failing case. Rows 1 to 12 are the findings of the first round, on
ordinary operation, on limits, errors and mode changes, and on the budgets.
Rows R1 to R5 are the cases of a second round, on forwarding, resets, the
check and replay, that still held for the design after the first fixes.
Rows B1 to B9 cover the changes that the build made to the architecture,
each worked through against the requirements in the same way. All fixes are
now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``vadd v3,v1,v2`` then ``vadd v5,v3,v4`` at ``vl`` = 48. The
       consumer reads row 24 before the producer's quad 0 is written, and by
       the consumer's EX1 the producer has already left the pipeline. The
       stale word has a valid code and residue, so a wrong sum commits with
       no error.
     - serious
     - A read takes a matching word from the write buffer, and the EX1 bypass
       takes results from EX2 to CM (narrowed by R1 and B4).
     - +test=chain, all distances from one to six frames at ``vl`` 4 to 128
   * - 2
     - ``vmulh`` with A = 0xFFFFFFFF and B = 2. Residues of the bit patterns
       predict 0, the product checks as 2, and the element fails three times,
       so a legal instruction ends in a hard fault. ``vsra`` has the same
       flaw.
     - serious
     - Signed operands and products use the residue of their signed value,
       the bit-pattern residue less bit 31.
     - +test=corners, all operations on 0, 1, -1, 2^31 - 1, -2^31 and
       2^32 - 1 with no replay allowed
   * - 3
     - ``vle32.v`` at 0x1004 with ``vl`` = 128 needs 33 beats, and lane 3's
       element j arrives in beat j + 1. ``vse32.v`` at ``vl`` = 5 ends with a
       beat of one element that is never complete, so the burst does not end
       and later loads wait forever.
     - serious
     - Beats rotated by B[3:2], beat count ceil((B mod 16 + 4 vl) / 16), load
       buffer addressed by each lane's element index, WSTRB from the active
       elements.
     - +test=memory and +test=order, base offsets 0, 4, 8 and 12 at ``vl`` 1,
       5, 16, 127 and 128
   * - 4
     - Two ``vle32.v`` at ``vl`` = 128 with reads issued early. The second
       load's 32 beats arrive while the first load's are read back, 64
       accesses in 32 cycles on a single-port macro, so loads settle at two
       results a cycle.
     - serious
     - An eight-beat flop FIFO feeds the lanes. The macros are written for
       every beat and read only for replays and backlog.
     - +test=memory, streamed loads from a memory that returns a beat a
       cycle, four results a cycle measured
   * - 5
     - A one-cycle uncorrectable-error pulse on a ``clk`` edge that is not a
       ``clk_cfg`` edge is not sampled, so ``irq`` stays low. Twelve
       correctors can report several events in one cycle. A configuration
       reset during a hard fault loses its log entry.
     - serious
     - Events are counted and held in the core domain until the
       configuration side takes them. Counters add counts. Events wait
       through a configuration reset.
     - +test=ecc, events in both ``clk`` phases and in bursts, and a
       configuration reset during a hard fault
   * - 6
     - ``vadd`` I0, then strided stores S1 of v1 and S2 of v2 to overlapping
       addresses at ``vl`` = 4. Lane 0 fails I0 and replays, lane 1 goes on
       committing, and S2's element reaches memory before the replayed S1's.
       Memory ends with the older value.
     - serious
     - Store beats leave in program order, oldest first. The store buffer
       covers the lanes' skew and stalls the frame beyond it.
     - +test=faults and +test=order, that case with a mismatch injected in
       lane 0, final memory against the model
   * - 7
     - A mismatch in bank 3 of a quad whose three older elements have
       committed. The failing element reaches EX1 only after the three
       skipped slots, over the limit of 10 cycles, and later still behind a
       stolen scrub frame or an extra register.
     - serious
     - The lane reports its bank, the first reissued frame skips the banks
       below it, the rewind goes ahead of a stolen frame without waiting for
       the frame boundary, and the check register sits at the lane's port.
       Worst case D+9.
     - +test=faults, a mismatch at each bank of each lane under ``vadd`` and
       ``vmacc`` streams with steals, and the latency assertion in the RTL;
       on the routed netlists of the top and all four lanes a replay costs
       at most 12 cycles over the quiet span, against 13 (own check routed
       faults, runs 015 and 017)
   * - 8
     - The poison bit lay outside the SEC-DED code. An upset that sets it
       throws away a clean element, one that clears it passes a bad element
       as good, and the scrubber cannot repair it.
     - serious
     - The code covers 35 bits (data, residue and poison) with the same seven
       check bits.
     - +test=ecc, single upsets of the poison bit corrected with no
       interrupt, double upsets raising RF_UE
   * - 9
     - ``vl`` = 1 leaves lanes 1 to 3 with no element, so queue and
       load-buffer entries wait for commits that never come. Sixteen such
       instructions fill the queue and dispatch stops. ``vmv.x.s`` at ``vl``
       = 0 does not return.
     - serious
     - Elements at or beyond ``vl`` commit at once. ``vmv.x.s`` reads element
       0 whatever ``vl`` is.
     - +test=order, more short-vector instructions than queue entries at
       ``vl`` 0 to 15, and ``vmv.x.s`` at ``vl`` = 0
   * - 10
     - The top's eight chains hold at most 4,000 flops, but the estimate is
       3,500 and a 24-entry queue adds at least 576.
     - minor
     - The top's chain count follows its synthesized flop count at 450 a
       chain, ten chains and 42 for the unit (17 and 49 as built, see B5).
     - scan chain report of the scan shift simulation, each chain's length:
       the lane's 8 chains reach 341 flops and the unit's 49 chains 450
       (runs 015 and 017)
   * - 11
     - A lane core of 770 x 1,260 um leaves 627,980 um2 for 340,000 um2 of
       cells, which is 54%, not 52%.
     - minor
     - The lane is about 790 um wide and the die about 3,360 x 1,650 um
       (2.04 to 1).
     - floorplan check of the placed lane, in CI, and the utilization report
       of the final layout: sized from the final area since run 016, the lane
       is 869.76 x 1,288.98 um and 51.8% utilized over its rows (run 017)
   * - 12
     - The aged insertion delay was taken as 3.8 x 1.07 = 4.1 ns, but the
       late derate on the clock is 1.1235, which gives 4.27 ns.
     - minor
     - The budget states 4.27 ns, which leaves 0.83 ns for the top's
       balancing and the ``clk_cfg`` gate.
     - flat insertion and skew measurement on the routed design at each
       corner: 2.48 ns of insertion and 0.59 ns of skew over every register
       of the unit at the slow corner (runs 014, 015 and 017)
   * - R1
     - ``vl`` = 32, ``vadd v1,v2,v3`` then ``vadd v4,v1,v5``. The consumer is
       two frames behind and reads v1 before any producer word has
       committed, and by its EX1 the producers have left CM. Neither the
       write-buffer capture nor the bypass has them, so the old v1 is used.
       The claim that the two paths cover all distances was wrong.
     - serious
     - A captured operand keeps comparing with commits until EX1. The
       specification gives the corrected argument with a table of distances.
     - +test=chain, that case and the distance sweep
   * - R2
     - An asynchronous reset of one domain corrupts the other.
       ``cfg_rst_n`` clears the pace and injection registers while running
       core flops sample them, and ``rst_n`` clears a pending event count in
       the cycle that ``clk_cfg`` adds it.
     - serious
     - Both resets are synchronized on ``clk`` for assertion as well as
       release. Flops read by the other domain have synchronous resets.
     - +test=resets, each reset alone and both at 16 cycles, in each cycle
       of a hand-off
   * - R3
     - An upset of an operand register after EC escapes the residue check
       in ``vand`` (the prediction uses the same upset bits), in ``vmin`` and
       ``vmax`` (the comparison flips with the selection) and in a shift
       amount.
     - serious
     - EX2 recomputes each operand's residue as EX1 used it and compares it
       with the carried residue. The min and max comparator is duplicated.
     - +test=operand, upsets of operand A in EX1 for ``vmax``, ``vand`` and
       a shift
   * - R4
     - ``vl`` = 16, ``vadd v1,v1,v2`` with a fault in lane 0. After the
       rewind, healthy lanes that had already committed run the reissued
       element again, read their new v1 and forward v1 + 2 v2.
     - serious
     - Lanes accept only the next expected element, so reissued work that
       they already accepted does not enter the pipeline or the bypass.
     - +test=faults, that case followed by a dependent ``vadd``
   * - R5
     - A hard fault during a ``vse32.v`` leaves a write burst whose address
       was accepted without its remaining beats, which hangs the fabric.
     - serious
     - On a hard fault each accepted write burst is finished with WSTRB = 0
       and a correct WLAST, all responses are taken, read data still owed is
       taken and discarded, and no new address is sent.
     - +test=hardfault, a ``vse32.v`` at ``vl`` = 128 in flight, then
       CTRL.RESUME
   * - B1
     - Synthesis gave the top 28,820 cells and 7,641 flops against
       a plan of 14,000 and 3,500, and the lane 19,350 and 2,727 against
       17,000 and 2,500. At 52% the top's 713,380 um2 of cells need a spine
       of 495 um, not the planned 310 um.
     - serious
     - The queue has 8 entries, the smallest depth allowed. The spine takes
       the height that its cells need (497 um placed) rather than losing
       logic. Eight entries hold enough work for a frame every four cycles,
       in a chained ``vl`` = 128 stream and in a stream of one-frame
       instructions alike.
     - +test=workload at 4.0 results a cycle, +test=order with more short
       vectors than queue entries, runs 001 and 006
   * - B2
     - The plan's chaining scoreboard kept, per register, the producing entry
       and its quads issued and committed. With in-order issue of one quad a
       frame, a consumer's quad always goes out at least one frame after its
       producer's, so the scoreboard could never stall anything, and it cost
       flops in a top already twice its size.
     - minor
     - No scoreboard. Dependent elements are at least four cycles apart in
       EX1, which the lane's forwarding serves at every distance. The replay
       window keeps each frame's entry, quad and kind, and the lanes' commit
       points free queue and load-buffer entries through it.
     - +test=chain, distances of one to six frames in operands A, B and C,
       +test=random seeds 1 and 2, +test=faults
   * - B3
     - A replay window of 64 frames holds 15 bits a frame, 960 flops, and
       widens the look-up that maps a report to its entry and quad in the
       rewind cycle, which lies on the replay latency path. A frame retires
       about 16 cycles after its command, so a stream has about four frames
       in flight.
     - minor
     - 16 frames (``WINDOW_FRAMES``), 240 flops. Issue waits while the oldest
       unretired frame is 16 behind, which a stream does not reach.
       Eight-bit sequence numbers stay unambiguous.
     - +test=workload with no window stall at 4.0, +test=faults, the
       scheduler's rewind assertion
   * - B4
     - A bypass from EX2, EX3, CK and CM puts a five-way mux in front of the
       32-bit ALU in the one-cycle EX1, yet only its CM source can ever hit,
       because dependent elements are at least four cycles apart. Distances of
       5 to 7 after a rewind with ``cmd_first_bank`` above 0 still need a
       path.
     - minor
     - The bypass takes CM only. A commit in the consumer's EC cycle replaces
       the operand (distance 5), the staged operands take every commit until
       EC, and the write buffer is merged as a read lands. A frame cut short
       before its slot 3 has none of its elements accepted, so no distance
       falls below four.
     - +test=chain at every distance, +test=faults with short chains through
       B and C and a mismatch swept over the banks, commit model with
       ``SNOOP_UNTIL_EX1``
   * - B5
     - With ``TOP_CHAINS`` = 10 the top's 7,640 flops need 764 a chain, over
       the limit of 500, and the stitch stage stops.
     - serious
     - 17 top chains of at most 450 flops (16 of 450 and one of 441), so the
       unit has 49 scan ports, and lane chain k of lane l is unit chain
       17 + 8 l + k.
     - runs 003 and 006, scan shift simulation through every chain
   * - B6
     - The configuration port's readies and valids were ANDed with the
       synchronized configuration reset, a ``clk`` signal. A reset falling on
       a ``clk`` edge between two ``clk_cfg`` edges withdrew ``csr_bvalid``
       or ``csr_rvalid`` in mid-cycle without a handshake, and the gate put a
       high-fanout reset ahead of a port, 2.1 ns short at the slow corner.
     - serious
     - The handshakes come straight from registers that the configuration
       reset clears. The reset takes effect on the first ``clk_cfg`` edge at
       or after the third ``clk`` edge that samples it low.
     - +test=resets, a configuration reset in mid-traffic and in each cycle
       of a configuration write, run 006
   * - B7
     - With the spine at 497 um the core is 3,325 x 1,807 um, 1.84 to 1
       against the requirement's outline of about 2 to 1.
     - minor
     - None. The width is set by the four lanes and their channels, and the
       spine's height by its cells at 52%. A wider die would only widen the
       channels between the lanes, which must stay under 40 um.
     - runs 001 and 006, floorplan check of the placed top
   * - B8
     - The rewind count followed only the lane that the spine picked, the
       lowest on a tie. A stuck lane 2 that tied with an upset in lane 1 lost
       its count to lane 1 and reached the hard fault on its fourth failure.
       A rewind in the cycle that the counted element's frame retired was
       dropped by the retirement's clear, and the stuck lane failed five
       times.
     - serious
     - The count follows every lane that one rewind serves, and a rewind
       takes precedence over the clear. ERR_LOG0 names the lane whose count
       reached three. A report that no rewind follows is still not counted,
       so a stuck lane whose first failure falls behind another lane's
       rewind fails four times, as the specification now states.
     - +test=hardfault: ties with the stuck lane above the upset lane, the
       stuck lane behind a ``vmv.s.x`` upset, and a stuck lane swept over
       the banks behind an upset, each with its replay count
   * - B9
     - A scrub-only frame went out while a load frame waited one cycle for
       its grant. The lost frame let the stream's beats run ten rows ahead of
       the read head, past the eight-row FIFO, so the next three frames read
       the macros and RREADY fell for 12 cycles (3.797 results a cycle). It
       happened whenever a stream began at one of six phases of the scrub
       pace, which the earlier traffic decided.
     - serious
     - No scrub-only frame is sent while a load or store frame waits for
       its grant; that frame reads the scrub row in its own slot 2. Steals
       are unchanged. With the last quad's grant one cycle late the FIFO is
       still exactly full at each load boundary, so any other bubble in a
       stream (a steal or a replay) still sends frames to the macros.
     - +test=memory: two streamed loads at each of the 64 phases of the
       scrub pace, each at 4.0 results a cycle

The budget part of the first round also recomputed these and found them
sound: the outline ratio, the SRAM pins on their bottom edges with supply
pins on Metal4, the load-buffer stacks (1,909 um with the window, 209 um tall
in the spine), about 430 memory port pins on about 1,250 tracks in the 300 um
window, 32 cycles for a 128-element ``vadd``, the 16,384-cycle sweep, eight
lane chains of about 310 flops, the 1.5% plus 1.5% drop split and the SRAM
read path at about 6.3 ns aged.

Release 1.2
-----------

The interface text of release 1.2 and the ECO plan (*Release 1.2: the
correctable-error limit as an ECO*, kept with release 1.2 at commit
``97e1508``) were reviewed from those two documents
alone, after the RTL change had been written and before the ECO had been laid
out. Rows E1 to E14 are the review's findings. Rows that ask for a test name
the check or case that now covers them. Where the review's fear did not hold
for the layout, the row says what was measured instead.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The rule "cells that then drive nothing are removed" would also take
       cells that have no output by design, such as the release's antenna
       diodes, and a held long net would then break the antenna rule.
     - moderate
     - The plan now states the rule as built: removal starts from the nets
       that lost a load through the change and repeats on the inputs of each
       removed cell. A diode goes only with a net that goes. Fill is taken
       out and placed again by the finish stage.
     - The derivation's count (573 removed, no diode), the goal on
       cells_removed, the sign-off's antenna check and the stricter antenna
       reading of the whole GDS
   * - E2
     - A new leaf buffer on a net above the leaves adds load there and delays
       the held sibling leaves, which repair cannot touch; if every such net
       were full at 8 loads, no net near the block would have room.
     - moderate
     - The six new leaf buffers hang only from nets above the leaves that had
       fewer than 8 loads. Insertion and skew are measured again on the whole
       tree at every corner.
     - Own clock insertion and skew check on the changed top, the sign-off's
       clocks and slack checks in both modes at every corner
   * - E3
     - The pending counts and the counters' kept values gain loads from the
       compare. Their drivers are held, so the counter's own path could lose
       its slack.
     - moderate
     - A net that gains a load is a changed net, which repair may buffer;
       only its driver stays as it was. The limit compare takes the pending
       count without the adder.
     - The sign-off's slack on every endpoint, the run record's worst paths
       through the new logic
   * - E4
     - Points and reused nets are accepted on random patterns, so a
       difference that only a rare value shows slips through. The first
       derivation took the new ``take && pending != 0`` for the released
       ``take``, which agree unless a 32-bit count is zero, and the sign-off's
       equivalence check found IRQ_STATUS.CE_LIMIT's next state wrong.
     - serious
     - Each block of patterns now draws its bits with its own chance of a 1,
       so words are all 0 or all 1 in some patterns, and a net is taken by its
       values only where its registers and ports are the same. The sign-off's
       equivalence check proves the final netlist against the new synthesis.
     - The sign-off's equivalence check (every register and output), run on
       every layout of the ECO
   * - E5
     - Equivalence is checked with scan off, so a wrong scan connection or a
       shift-mode hold miss in the inserted run would pass.
     - moderate
     - The run goes into chain 0 between ``u_csr.u_slave.address_q[7]`` on
       ``clk_cfg`` and ``u_csr.u_perf.cycle[21]`` on ``clk``, where the
       release's chain already passed from one clock to the other. In the
       shift mode ``clk_cfg`` is ``clk`` through the open gate, and the step is
       timed for hold at every corner, so no lockup is added. The chains are
       shifted in simulation.
     - Own scan shift check on the changed netlist (49 chains, chain 0 of
       494), the sign-off's slack in the shift mode, the fault that cuts the
       chain at a new register
   * - E6
     - Rerouting whole changed nets rips up high-fanout nets that only gained
       one load, including nets of the clock tree, and a net that lost a load
       could keep a stub.
     - minor
     - Changed nets are those with a pin added or removed. Each loses all its
       wires and is routed again, so no stub stays; the clock trunks are
       checked and mended as in the release's route stage.
     - The sign-off's routing, DRC and antenna checks, the own trunk check at
       100%, the goal on nets_rerouted
   * - E7
     - Placing each new cell at the mean of its neighbours pulls it toward
       drivers of clock, scan enable and reset, and the west end might lack
       room.
     - minor
     - New cells start from their signal nets' placed pins only (the clock
       and scan pins are joined later), and the legalizer takes the nearest
       free sites with every released cell held.
     - The sign-off's slack on the ``csr_wdata`` inputs and the new logic,
       utilization at 50 to 52%
   * - E8
     - The compare's width was not stated. The sign of kept + count - LIMIT
       needs 34 bits, and no bench can bring a counter near saturation.
     - moderate
     - The compare is 34 bits wide, as the specification now states, and is
       proved over every value.
     - ``make eco-proof`` (Yosys SAT proof of the set condition against the
       interface's rule), and ``make eco-proof-bad`` refusing the compare off
       by one
   * - E9
     - A counter write and a count on one edge could be read as the whole
       counter cleared or as only the enabled bytes cleared.
     - moderate
     - The interface now says that the value after the count is the counter
       with its enabled bytes cleared, plus the count.
     - +test=ce_limit, the proof above
   * - E10
     - The text did not say whether a count on the edge of a CE_LIMIT write
       is judged against the old LIMIT or the new one.
     - moderate
     - The interface now says the LIMIT from before the write.
     - +test=ce_limit, the proof above
   * - E11
     - While a counter stays at or above LIMIT every count sets the bit
       again, so a clear alone does not quiet it, and no latency to ``irq``
       was given.
     - minor
     - The interface now says both: software also raises LIMIT or clears the
       counter, and ``irq`` follows one ``clk`` cycle after the setting edge.
     - +test=ce_limit
   * - E12
     - Putting the released fill back would overlap the new cells.
     - minor
     - The plan now says that the fill is taken out and the finish stage
       fills the free sites afresh.
     - The sign-off's placement, DRC and LVS checks
   * - E13
     - Bounds taken from the run itself catch nothing, and cells_moved = 0
       says nothing of resizing.
     - minor
     - The plan gives the rule for each bound from the derivation's counts,
       and the sign-off reports cells_resized beside cells_moved.
     - The goals on cells_added, cells_removed, cells_moved and
       nets_rerouted, and the run record
   * - E14
     - Only data inputs were named as points, so the new registers' clock,
       reset and scan pins might go unchecked, and inferred clock gates could
       differ between reference and layout.
     - minor
     - Every input of a register is a point, and a new register is built
       with all its pins from the new netlist. Synthesis infers no clock gate
       for the new registers.
     - The sign-off's equivalence check (clocks and resets of every
       register), the own scan shift check

Release 2.0
-----------

The power plan of release 2.0 (*Knotweed-VPU specification*, section Power)
was reviewed from the requirements and the specification alone, before any
measure was committed. The first trials of run 024 (E1 to E5) were made in
working copies while the review was under way, and trial E3 showed row P4's
fault at the same time. Rows P1 to P8 are the review's findings. Rows that ask for
a test name the case, own check or sign-off check that covers them. The bench
is locked for this release, so no row adds a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The isolation took its enable from the operation's own decode, and
       the operand recheck reads the operands ahead of the isolation. An
       upset that closes the isolation during ``vmul.vv`` of 3 and 5 gives
       a product of zero, whose residue 0 equals the prediction from the
       operands' residues (0 times 2), so 0 commits in place of 15 with no
       replay. Any product with a factor divisible by 3 escapes in this way.
     - serious
     - The isolation has a register of its own (``x1_multiply``), loaded
       beside the operation. EX2 compares its copy with the operation's
       multiply bit, and a difference fails the element at CK like an
       operand recheck, so it is replayed.
     - The bench runs every multiply form through the isolation. No bench
       case can upset the isolation register, since the bench is locked.
       From release 2.1 a formal proof (``make isolation-proof``, in CI)
       shows that a difference between ``x1_multiply`` and the operation's
       multiply bit fails the element at CK and replays it, and its bad case
       with the compare tied off fails.
   * - P2
     - Gates as leaves move the clock of the banks' capture registers,
       whose read path binds (+0.268 ns in an earlier run), and smaller
       leaf buffers slow the banks' clock edge. Neither was costed.
     - moderate
     - No fix in the plan: the builder balances the gates' flops with the
       rest, and repair works on the routed read paths. The run records
       give the read path's slack before and after.
     - The sign-off's slack check at the slow corner with the aging
       derate, and the flat timing check
   * - P3
     - A fixed ``sg13g2_buf_4`` on leaf clusters sized for larger buffers
       would take the clock slew from 0.253 ns to about 1 ns.
     - moderate
     - The builder sizes its leaf clusters for its own slew aim (0.22 ns at
       register pins) with ``sg13g2_buf_4`` as the cluster driver, so
       clusters get smaller where the buffer is weaker. The saving is read
       from the layout, not estimated from release 1.2's clusters.
     - The own clock slew script at every corner and mode, the sign-off's
       clocks check
   * - P4
     - With eight flops a gate and no buffer behind it, a gate whose flops
       lie apart has no remedy. The first trial showed it: gates whose
       flops spread over up to 800 um gave 1.79 ns of slew at the banks'
       capture registers.
     - serious
     - Before the tree is built, each enable's flops are split by place
       into clusters of at most eight within a span of a few tens of
       microns, and each cluster gets a copy of the gate at its centre
       (``flow/common/gate_clusters.tcl``). The gates of one enable share
       its clock, enable and test enable nets.
     - The own clock slew script, the sign-off's equivalence check on the
       copied gates
   * - P5
     - Removing hundreds of buffers and gates takes the lane and the spine
       below the 50% floor of the utilization report, whose outlines were
       set for release 1.2's cells.
     - moderate
     - The floorplans derive the outline from the synthesized area and a
       growth factor. The growth is measured again on release 2.0's layout
       and set so that the final layout lands between 50% and 52%.
     - The own utilization report on both levels
   * - P6
     - Making a cell smaller lightens its driver, which can speed a hold
       path beside it. Sizing after hold repair can therefore leave a hold
       miss until routing.
     - minor
     - The recovery runs after setup repair and before hold repair, and it
       keeps 0.4 ns of setup margin for the routed wires.
     - The sign-off's hold check at both corners
   * - P7
     - The recovery's 1.7 mW was estimated on all of the lanes' logic,
       including the multiplier's, which P-MAC already stills.
     - minor
     - The estimate is now taken on the logic that still switches.
     - The run records' breakdown before and after
   * - P8
     - "The other measures hold in any stream" is false: operand C and the
       result registers save nothing in a multiply-add or a store stream.
     - minor
     - The plan says in which streams each measure saves.
     - None needed (text)

Release 2.1
-----------

The spare-cell plan of release 2.1 (*Knotweed-VPU specification*, section
Spare cells) was reviewed from the requirements and that plan alone, with the
change that release 2.2 is to make with the spares as the worked case. Rows S1
to S6 are the review's findings. The rows of the second round above are R1 to
R5, so these take the S of spares.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reach was derived from ``a21oi_1``, but ``o21ai_1`` is weaker at
       the slow corner. Driven by a spare (0.7 ns input slew) it reaches
       0.70 ns of transition at 39.5 fF, 176 um of wire and not 260. The
       plan's 0.7 ns delay was also low: 1.09 ns with the aging derate, so
       four spares at full reach take 4.35 ns, over half the cycle.
     - serious
     - The reach is derived from ``o21ai_1`` at 0.7 ns input slew, with the
       loads of two ``xor2`` inputs and a transition of 0.9 ns, three
       quarters of the limit: 254 um, held as 250 um. The cycle claim is
       three spares at full reach (3.3 ns).
     - The own spare check holds every row point to 250 um in the final
       layout, and the sign-off's electrical check holds slew in the ECO
       of release 2.2.
   * - S2
     - Rows in the pin channels between a lane's banks lie up to 621 um
       along the channel from the nearest allowed group, since groups stay
       out of channels. A ``_1`` gate cannot drive that far within the slew
       limit, and the plan's claim that every row point is covered fails.
       The gap between the two load-buffer macros of a stack is the same.
     - serious
     - Channels keep no spares, as required, and their rows are held to a
       second distance: 1,000 um from a group, reached through the group's
       ``buf4`` (0.3 ns of slew over 1,000 um). The plan states the
       exception. Run 028 measures 560 um in the lane and 332 um in the
       top.
     - The own spare check measures channel rows apart, against 1,000 um.
   * - S3
     - The top's farthest row point, 238.5 um, is over the 230 um at which
       the plan adds a group.
     - minor
     - The 230 um rule applies to the planned places and 250 um to the
       final layout, which run 028 meets at 232.9 um. The plan now says so.
     - The own spare check, at 250 um
   * - S4
     - A group has 19 tied-low pins (20 with a second flop), and two tie
       cells of eight take 16.
     - minor
     - The flow puts the pins past sixteen on the tie-high net with the
       flops' reset pins, at most six loads. The plan now says so.
     - The sign-off's fanout check; the own spare check holds every spare
       input to its group's tie nets.
   * - S5
     - A group is 185.07 um2, not 189, and the plan gives no release 2.1
       sizes. Added to release 2.0's layouts, the spares would give 52.2%
       at both levels, over the 52% ceiling.
     - minor
     - Both floorplans add the spares' area, which does not grow, to the
       area that they size for, so both outlines grow. Sizes and Modes and
       scan give release 2.1's figures.
     - The own utilization check and the sign-off's outline goals
   * - S6
     - Nothing keeps a revision bit's two tie cells together, so the open
       one can land anywhere. The first build of the top placed the open
       cells at the spine's east end, 3.2 mm from the cells in use.
     - minor
     - After global placement the open cell of each bit is moved beside the
       one in use (``flow/vpu/place.tcl``).
     - Release 2.2's change of bit 0; the cells of a pair sit within 28 um

Release 2.2
-----------

The ECO plan of release 2.2 (*Release 2.2: SWEEP_DONE as a metal-only ECO*)
was reviewed from the requirements, the plan, the interface text, the change
list and the RTL patch alone. The review modelled every gate of the change
list with the cells' functions and compared the five next-state functions with
the RTL over all 2^18 input combinations without a mismatch, given the plan's
net mapping. Rows E1 to E9 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The count of a sweep is the XOR of ``scrub_sweeps[0]``'s D and Q. If
       synthesis had put the counter on a clock gate, D would be Q + 1 in
       every cycle, and SWEEP_DONE would be set at every hand-off.
     - serious
     - The counter is on a leaf of the ``clk`` tree with its enable in
       front of D. The stage now checks the clock of ``scrub_sweeps[0]`` and
       stops if a clock gate drives it, and the plan says so.
     - The sign-off's equivalence check of the changed top against the
       patched RTL (run 029)
   * - E2
     - Nets that lose or gain a pin are routed again on Metal2 and Metal3,
       so Metal4 and Via3 change, and the plan did not show that no fewer
       layers are possible.
     - serious
     - The plan gives the cause: the router routes every net whose pins
       change anew, and a trial that let those nets use Metal4 and Metal5
       changed Metal5 and Via4 too. Metal5 and up are held. Keeping Metal4
       would need a router that adds a branch to a kept net, and that is
       listed as open.
     - The frozen check's layer items (run 029)
   * - E3
     - The plan gave hold at the slow corner only, so "no delay cell is
       needed" was unsupported at the fast corner.
     - serious
     - The plan's hold columns are the worst corner, the fast one for every
       path of the change, before and after routing.
     - The sign-off's slack check at every corner (run 029)
   * - E4
     - Paths of release 2.1 through nets that gain a load, such as the
       counter's D net and the hand-off phase, were not timed.
     - minor
     - The stage times the paths through the driver of every touched net,
       and the plan lists the tightest three.
     - ``reports/eco_plan_timing.txt`` and ``eco_final_timing.txt``
   * - E5
     - The estimate (half perimeter at 0.2 fF/um, no resistance) is no bound:
       the sweep count's path moved 0.2 ns between estimate and route.
     - minor
     - The estimate is now at 0.173 fF/um and within 0.07 ns of the routed
       extraction on every path; decisions rest on the routed figures and the
       sign-off.
     - The plan's timing table
   * - E6
     - The Q nets of the two ``clk_cfg`` spare flops run 444 and 474 um, past
       the 254 um reach of the weakest spare.
     - minor
     - A flop's output drives more than the weakest gate. The sign-off's
       electrical check holds their slew.
     - The sign-off's electrical check (run 029)
   * - E7
     - Skew after the change was given for ``clk_cfg`` alone.
     - minor
     - The plan gives both clocks: the finish stage reports the same skew
       before and after, and the change adds no clock load.
     - The own clock insertion and slew checks on the changed top
   * - E8
     - The plan gave no chain positions for the three flops, and its fault
       entry read as a change to the chains.
     - minor
     - The plan lists each flop's chain and position and says that the
       fault entry is a test of the scan check.
     - The own scan shift check and its fault entry
   * - E9
     - The plan did not state the ``[frozen]`` keep list or what happens to
       the filler cells.
     - minor
     - The plan states both: no filler is placed, and the base layers item
       compares them.
     - The frozen check's base layers item
