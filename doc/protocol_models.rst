Protocol models
===============

Two Murphi models check the replay protocol and the lane's commit pipeline
before their RTL is written. ``model/replay.m`` treats the spine and two lanes
as parties that exchange frames, ``chk_fail`` reports and commit points.
``model/commit.m`` runs one lane cycle by cycle, with its bank frame, write
buffer, bypass and scrubber. Both are checked by ``make model``, which compiles
each with rumur, builds the generated C with ``-O2 -mcx16``, runs it on one
thread with a limit of five minutes, and fails if a model reports an error,
runs out of time or can't run. The check is not part of CI.

Both models are at the smallest size at which requests collide. Each fix that
the models needed sits behind a constant at the top of its model, and setting
that constant to ``false`` gives back the counterexample described below.

Replay model
------------

The spine issues frames 0, 1 and 2 to two lanes, each frame carrying two
elements a lane (banks 0 and 1). Frame 0 is an ALU quad I0, frame 1 a store S1
of I0's result (a chain) and frame 2 a store S2 of another register to the same
addresses, which is the case of row 6 of the design review. A value is a
function of the element and of its chain source, so a result taken from the
wrong element or from a faulty producer differs from the golden one.

A frame whose reads complete is taken by both lanes in the same step, since the
lanes run in lockstep. Each lane accepts only the element it expects next. When
a frame's reads complete, any element may be given a residue fault, up to three
in a run. Checks and commits run in order in each lane, independently of the
other lane. A failing check squashes the element and all younger work and sends
``chk_fail``. Every commit sends the lane's commit point, with the store data
for a store. The spine rewinds on ``chk_fail`` as *Knotweed-VPU interface*
states (section Acceptance, commit and replay), with the fix below, and enters
the hard-fault state when it rewinds to the same element three times in a row.
Store elements are written to memory when they are the oldest owed and their
lane has committed them.

============================================== =============================================
Check                                          How
============================================== =============================================
results equal a fault-free run                 assertion on every commit and on every store
commit only after own and source checks        in-order commit and the value check
no element committed twice or skipped          the spine asserts that each commit point is
                                               the one after the last
store order                                    memory ends with the youngest store element,
                                               and every write is younger than the last
no unexpected message                          ``chk_fail`` for a committed element, a
                                               commit point out of order, or store data
                                               from an element that is not a store, is an
                                               error
hard fault only for a real one                 the hard-fault state implies that one lane
                                               failed one element three times in a row
no deadlock                                    from every state a state is reachable in
                                               which every element has committed and every
                                               store is written, or a hard fault
============================================== =============================================

Decisions taken in the model:

* A lane takes a frame's elements when its reads complete. A rewind that comes
  before then abandons the frame in progress for both lanes.
* A lane's messages wait in a queue of four for the spine. A lane stops when
  its queue is full, which stands in for the spine taking one message a cycle.
* When two lanes fail the same element of one issue, they report it in the
  same cycle and the spine takes one rewind for both. The model does not inject
  that pair, because as two separate reports it would count the element twice.
* "Older than the next frame it would issue" compares the failing element's
  frame with the next frame number. The frame in progress counts as issued.
* Stores are strided, one element a beat, all to one address. Program order is
  element order with lane 0 before lane 1.

Commit pipeline model
---------------------

One lane with all four banks runs three quads of ``vadd`` on quad 0 of one
register R. Each quad reads R as operand A and writes R, so each is the
consumer of the one before it. At every frame boundary the spine picks the
next quad, an idle frame or a stolen scrub frame, so producers and consumers
meet at every distance. A word holds the number of the quad that wrote it and
a flag that it was computed from the right operand.

The timing follows *Knotweed-VPU interface* (section Frames and timing) and
the stage table of *Knotweed-VPU architecture* (section Lane pipeline and
check):

=========================== =================================================
Cycle                       Event for element b of a quad in the frame at F
=========================== =================================================
F+1                         slot 0, operand A address
F+2                         slot 1, operand A compared with the write buffer,
                            the quad's reads complete
F+3                         slot 2, scrub read when the slot is free
F+4                         slot 3, bank write
F+6+b-first_bank            EX1, with the bypass from EX2, EX3, CK and CM
EX1+3                       CK, residue compare
EX1+4                       CM, commit into the write buffer
=========================== =================================================

A word enters the write buffer at the end of its CM cycle, so a read in that
cycle doesn't see it. An operand captured at the read compares its row with
the word in CM in every cycle until it enters EX1 (see the second
counterexample). Each bank writes the oldest word of its write buffer in
slot 3. A stolen frame's slot 3 writes back the scrubber's corrected word
instead, if one is held. A failure at CK in cycle D brings the rewind's frame
into the lane's command register at D+4. Failures are either a residue fault
in this lane's EX1 or the failure of this lane's CK element in another lane,
two in a run.

============================================== =============================================
Check                                          How
============================================== =============================================
no stale read                                  every element accepted into EX1 has the
                                               newest older quad's word as operand A
no stale or faulty result committed            assertion at CM
in-order commit                                the element at CM is the one after the last
                                               commit
no lost write and no stale scrub write-back    whenever a bank's write buffer is empty, the
                                               bank holds the newest committed word
write buffer depth                             a commit into a full buffer is an error
EX1 order                                      two quads waiting for one EX1 cycle is an
                                               error
every quad commits                             from every state a state is reachable in
                                               which all twelve elements have committed
============================================== =============================================

Decisions taken in the model:

* An element is accepted as it enters EX1. Elements that are not expected are
  dropped there, which covers reissued copies of work the lane has already
  accepted.
* Another lane's failure is a rewind to the element in this lane's CK, since
  lockstep lanes hold the same element in CK.
* No failure is reported while a rewind is pending or its frame is in its
  slots. An element reaching CK then is carried again by the rewind's frame,
  or belongs to a later frame, and the replay rule (with its fix) takes no
  rewind for either.
* The scrubber holds one corrected word at a time and writes it back in slot 3
  of a later stolen frame.

Results
-------

Both models pass ``make model`` on one thread:

======== ============ =============== ======== =================
Model    States       Rules fired     Time     Result
======== ============ =============== ======== =================
replay   435,979      3,772,108       23 s     no error found
commit   104,419      175,842         4 s      no error found
======== ============ =============== ======== =================

With each fix turned off the models fail as follows:

================================ ======== ========== ==========================================
Constant set to false            Model    States     Error
================================ ======== ========== ==========================================
``KEEP_COVERED_FRAME``           replay   300,807    deadlock
``SNOOP_UNTIL_EX1``              commit   5,810      EX1 operand is not the newest older
                                                     producer
``DROP_ON_BANK_WRITE``           commit   8,749      a drained bank holds an older word than
                                                     the newest commit
``FLUSH_ON_EARLY_FRAME``         commit   9,199      two quads waiting for one EX1 cycle
``BUFFER`` set to 2              commit   21,694     write buffer overflow
================================ ======== ========== ==========================================

Counterexamples and fixes
-------------------------

A second rewind abandons the first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 0 fails element (0, bank 0) and lane 1 fails element (0, bank 1) of the
same frame, one cycle later because bank 1 reaches CK a cycle after bank 0.
Lane 0 squashes both its elements and expects (0, 0). Lane 1 has committed
(0, 0) and expects (0, 1). The spine takes lane 0's report and reissues frame 0
with ``cmd_first_bank`` = 0. One cycle later it takes lane 1's report. Frame 0
is older than the next frame it would issue (frame 1), so under the rule as
written it rewinds again and reissues frame 0 with ``cmd_first_bank`` = 1,
which abandons the first reissue before its reads complete. Lane 1 accepts
(0, 1). Lane 0 still expects (0, 0), drops (0, 1) and every later frame, and
the spine, having issued frame 2, has nothing more to send. The unit hangs with
lane 0 never committing again.

Fix: the spine takes no rewind for a failure that the frame in progress
already carries, that is, a failure in the same frame at or above that frame's
``cmd_first_bank``. This narrows the rule "On ``chk_fail`` the spine rewinds to
the oldest failing element reported, if it is older than the next frame it
would issue" of *Knotweed-VPU interface* (section Acceptance, commit and
replay). The frame in progress reaches the second lane after that lane's
squash, because its reads end after the report arrives, so the second lane
accepts its element from it.

Testbench case: a ``vadd`` stream at ``vl`` = 128 with INJECT.RES_GO armed
for lane 0 before the stream and for lane 1 by a second write, swept over the
``clk_cfg`` edges of the first eight cycles after lane 0's failing element
reaches EX1, so that in one of the runs lane 1 fails the element one bank after
lane 0's in the same quad. Every run must finish with results and memory equal
to the reference model and CNT_REPLAY equal to 2.

Operands captured before the producer commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The producer quad is in the frame at F and its consumer in the frame at F+8,
two frames later. The producer's element in bank b reaches CM at F+10+b and the
write buffer at F+11+b. The consumer reads the bank at F+9 and compares the
write buffer at F+10, before the producer's word is there, and it enters EX1 at
F+14+b, four cycles after the producer left CM and the bypass. Both paths miss
and the consumer adds the old word. With four banks every bank of the quad is
hit. The same gap opens one frame after a rewind whose ``cmd_first_bank`` is
not 0, because the reissued quad's elements enter EX1 earlier in their frame
than the next quad's do.

Fix: an operand captured at the read keeps comparing its row with the word
committing in CM in every cycle until the operand enters EX1, and takes that
word on a match. The EX1 bypass then only has to cover CM to EX2 in the EX1
cycle. This is internal to the lane and changes no rule of the interface.

Testbench case: ``vadd v3, v1, v2``, an independent one-quad ``vadd``, then
``vadd v5, v3, v4``, all at ``vl`` = 16, so the consumer's frame is two frames
after its producer's. A second run puts the same pair one frame apart right
after a mismatch injected on bank 1, 2 and 3 of the producer's quad.

Scrub write-back over a buffered commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad's word in bank 0 commits in CM and enters the write buffer. In the next
cycle, slot 2 of the current frame is free and the scrubber reads the same row
from the bank, which still holds the old word, finds a correctable error and
holds the corrected old word. The write buffer writes the new word in slot 3.
Four cycles later a stolen frame's slot 3 writes the scrubber's word back and
the new word is lost. The commit came before the scrub read, so a rule that
drops the write-back only for commits after the read keeps it.

Fix: the scrubber's write-back is dropped when any bank write from the write
buffer reaches the same word after the scrub read. This is how the model reads
"when a commit writes the same word after the scrubber read it" in the
interface specification (section Errors): a commit writes a word when the
write buffer writes it to the bank, not when it enters the write buffer.

Testbench case: a register word with one bit flipped by INJECT.ECC_GO, then a
``vadd`` that rewrites that register, swept over cycle offsets around the
scrubber's read of its row with SCRUB_PACE = 4 and a ``vmacc`` stream so the
write-back waits for a stolen frame. The register must read back as the
``vadd`` result and CNT_RF_CE must count the correction.

Two quads for one EX1 cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Another lane fails element (quad 1, bank 2). The rewind's frame, with
``cmd_first_bank`` = 2, reaches this lane's command register two cycles after
quad 3's frame did, in place of its slot 2. Quad 3's reads are already
complete, so its elements wait for EX1 at F+6 to F+9 of their own frame. The
reissued element enters EX1 at F+6 of the rewind's frame, which is F+8 of
quad 3's frame, the cycle of quad 3's bank 2.
*Knotweed-VPU interface* (section Frames and timing) lets a rewind's frame
come in any cycle and fixes every element's EX1 cycle from its frame, so with
four banks the two collide.

Fix: when a frame command arrives before the previous frame's four slots have
ended, the lane drops every element that has not yet entered EX1. All of them
are younger than the failing element, so the reissue brings them again. This
adds a case to the acceptance rule of *Knotweed-VPU interface* (section
Acceptance, commit and replay), where only elements whose reads were abandoned
were refused.

Testbench case: on the lane, a frame command one, two and three cycles after
the previous one while quads wait for EX1, with the lane's results and
``cm_seq``/``cm_bank`` checked against the reference model. On the unit, a
mismatch injected in one lane at each bank position while the other three run
healthy, which design review row 7 already asks for.

Write buffer depth
~~~~~~~~~~~~~~~~~~

A stolen frame gives its slot 3 in one bank to the scrubber's write-back, and a
rewind that cuts a frame short abandons that frame's slot 3. Commits go on at
one word a frame a bank, so each lost slot 3 leaves one more word waiting. A
two-word buffer overflows when both happen close together. Three words are
enough in the model.

Testbench case: the scrub case above followed by a mismatch injected within
two frames of the stolen frame, with the results checked.

Where the RTL differs from the commit model
-------------------------------------------

The RTL keeps the rules that the model checks, but in a narrower or earlier
form in four places:

* The EX1 bypass has only the CM source. In the model the EX2, EX3 and CK
  sources never hit either, since dependent elements are at least four cycles
  apart. A commit in the consumer's EC cycle replaces the operand there,
  which serves the distance of five that the model covers with its snoop.
* A bank writes from its write buffer in any cycle in which its port is free,
  not only in slot 3. A row read in the previous cycle is not written until
  its word has landed, and the read takes a waiting entry of its row as it
  lands, so an early write never hides a word from a read.
* The scrubber's corrected word goes into the write buffer as the read
  lands, not into a register of its own. It is taken only if no commit to its
  row is waiting or arriving and an entry stays free for the next commit, and
  a later commit to the row replaces it in place. As with
  ``DROP_ON_BANK_WRITE``, a commit always stands over a scrub write-back.
* A lane starts a frame's elements one a cycle into EC only after the
  frame's slot 3. A frame cut short before then has none of its elements
  accepted, and the frame before it has already started, so only the cut
  frame's elements are dropped, where ``FLUSH_ON_EARLY_FRAME`` drops every
  element still waiting for EX1. Both keep two quads out of one EX1 cycle.

The replay model uses plain frame numbers. In the RTL they are eight-bit
sequence numbers that wrap, and the replay window of 16 frames keeps every
comparison between frames in flight unambiguous.

What the models leave out
-------------------------

The replay model leaves out:

* timing. Lanes and spine take steps in any order, so the 10-cycle replay
  latency is not checked, and a report can reach the spine later than it would
  in the lockstep unit (bounded by the queue of four);
* the wait between a frame's reads and EX1, and so the lane's drop of waiting
  elements on an early frame (the commit model checks that part);
* the same element failing in two lanes in one issue;
* loads, the load buffer, ``vmv.x.s`` results and write responses;
* more than three frames, two banks and two lanes. With a fourth frame (one
  more store) the model also passes, in 133 s and 2,196,128 states, but
  ``make model`` keeps three frames to stay well inside the time limit.

The commit model leaves out:

* the MAC stages (ALU results ride through EX2 and EX3 just the same), operands
  B and C, the ECC correction of operands and poison;
* more than one register. The write buffer compare and the snoop are by bank
  and row, and one row per bank is used;
* inactive elements and ``vl``;
* the hard-fault state, and failures while a rewind is pending;
* two corrected scrub words held at once, and scrub reads of a stolen frame's
  slots 1 and 2.
