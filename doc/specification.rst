Knotweed-VPU specification
==========================

Knotweed-VPU is the integer vector unit of the payload processor. The control
core dispatches RISC-V vector instructions to it, and it reads and writes the
sample memory over a 128-bit AXI4 port. It is built on IHP SG13G2 for the
long-life grade at 133 MHz, and it is meant to keep computing correctly while
single-event upsets hit its flops and memories.

We protect the data in two ways. A register-file word carries a mod-3
residue and a SEC-DED code, and each ALU and multiplier result is checked in
its lane against a residue predicted from the operands. A failed check
squashes the result before it is written, and the work is replayed in all four
lanes from the failing element. Nothing reaches the register file, the memory
or the control core until its check has passed.

The unit has two levels. The top, ``vpu``, is a spine along the south edge
that holds dispatch, the issue and replay queue, the frame scheduler, the
load/store unit with its load buffer, the scrubber and the configuration
registers. The lane partition, ``vpu_lane``, holds one lane of the register
file and datapath and is placed four times (``u_lane0`` to ``u_lane3``) in a
row along the north edge. Everything visible at the ports of both levels,
including the registers, is given in *Knotweed-VPU interface*. This page
explains how the design behind those ports works and why it is sized as it is.

Instruction set and element mapping
-----------------------------------

We run SEW = 32 and LMUL = 1 only, with no masking, so a vector holds at most
128 elements and each lane holds 32 of them. The accepted instructions, the
treatment of ``vsetvl*``, ``vmv.x.s`` at ``vl`` = 0 and illegal encodings are
listed in *Knotweed-VPU interface*, section Instruction set. All operations
in the set are element-wise, so an element only ever depends on elements with
the same index, and those sit in the same lane.

Element e of a register is placed as follows:

=================== ========================= ===================================
Quantity            Formula                   Example, e = 37 of v5
=================== ========================= ===================================
lane                e mod 4                   1
lane element j      e / 4                     9
quad q              j / 4                     2
bank b              j mod 4                   1
row                 8 v + q                   42
=================== ========================= ===================================

The 32 registers of eight quads each fill the 256 rows of a bank.
Going the other way, element (q, b) of lane l is element 4 (4 q + b) + l.

An element at or beyond ``vl`` is inactive. It travels through the pipeline
like any other, writes nothing and commits at once, so a short vector frees
its queue and load-buffer entries in the same way as a long one. This is also
what leaves the tail elements undisturbed.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Contents
   * - vpu
     - dispatch
     - skid buffer at the west edge, decoder to lane operations, ``vl`` and
       ``vtype`` state, scalar result FIFO in dispatch order
   * -
     - issue and replay queue
     - 8 entries (``QUEUE_DEPTH``), issued in order one quad a frame. An entry
       is freed once all four lanes have committed its last element.
   * -
     - frame scheduler
     - one frame command every four cycles to all four lanes, sequence
       numbers, the replay window of 16 frames (``WINDOW_FRAMES``), rewind,
       hard-fault drain
   * -
     - load/store unit
     - AXI4 master, address generation, memory SEC-DED check and generation,
       load FIFO, store beat assembly
   * -
     - load buffer
     - 64 entries of 128 bits in four RM_IHPSG13_1P_64x64_c2_bm_bist, one
       macro for each lane
   * -
     - scrubber
     - sweeps all rows of all banks, initializes the register file after a
       core reset
   * -
     - registers
     - AXI4-Lite slave on ``clk_cfg``, counters, error log, injection,
       interrupt
   * - vpu_lane
     - register file
     - four RM_IHPSG13_1P_256x48_c2_bm_bist banks of 42-bit words
   * -
     - ECC
     - three SEC-DED correctors on the operand path, one encoder at the check,
       a decoder for scrub reads in each bank
   * -
     - crossbar and bypass
     - routes each bank word to operand A, B or C, merges the write buffer as
       a read lands, takes commits into the staged operands until EX1, and
       bypasses from CM
   * -
     - ALU
     - 32-bit add, logic, shift and compare with residue prediction
   * -
     - multiply-accumulate
     - 32x32 radix-4 Booth multiplier and accumulator in three stages, with
       residue prediction
   * -
     - checker and commit
     - residue compare, operand recheck, in-order commit, write buffer of
       three words a bank, acceptance of the next expected element

SRAMs, clock gates and reset synchronizers are reached only through wrappers.
The BIST ports are tied off in the SRAM wrappers, ``A_DLY`` is tied to 1 as
the SRAM datasheet asks, and the unused bits 47:42 of a bank word are written
as zero under the bit mask.

A register-file word holds data in bits 31:0, the residue of the data as an
unsigned number in 33:32, the poison bit in 34 and seven check bits in 41:35.
The code is built like the memory code of *Knotweed-VPU interface*, section
Memory access, but over all 35 payload bits. Payload bit i sits at Hamming
position p(i), the i-th integer from 3 upward that is not a power of two
(3, 5, 6, 7, 9, ..., 41). Check bit k, for k = 0 to 5, is the XOR of the
payload bits whose position has bit k set, and check bit 6 is the XOR of all
35 payload bits and check bits 0 to 5. A word is decoded with the syndrome
table given there for the memory code. An upset of the residue or the poison
bit is therefore corrected like one of the data. An all-zero word is a valid
code word with zero data, residue 0 and no poison, which the initialization
uses.

Bank frame
----------

Each bank is a single-port macro, and an element can need three reads and a
write. The frame scheduler therefore runs all banks of all lanes in a fixed
frame of four cycles, with one slot for each access. A read slot reads the
same row in all four banks, so one frame reads a whole quad for each operand
and each lane handles four elements a frame.

If the frame command is on the spine's output register in cycle F, the lane
holds it in its pin register in F+1 and the slots fall in F+1 to F+4:

==== ======= ============================= ====================================
Slot Cycle   Access, all four banks        Use
==== ======= ============================= ====================================
0    F+1     read row 8 vs2 + q            operand A (the data register for a
                                           store)
1    F+2     read row 8 vs1 + q            operand B, unless B is a scalar
2    F+3     read row 8 vd + q             operand C of a multiply-add, or a
                                           scrub row
3    F+4     write                         committed words, scrub write-back
==== ======= ============================= ====================================

Slot 2 goes to the scrubber in any frame whose operation has no operand C,
which means all operations except the four multiply-adds. A read slot that the
operation does not use can also take a write from the write buffer.

One frame every four cycles gives one element a cycle in each lane, or four
element results a cycle for the unit. A chained 128-element ``vadd`` takes
eight frames a lane, 32 cycles, plus the ten cycles from its first frame
command to its first commit.

Issue
-----

Dispatch decodes one instruction a cycle into the issue queue, which has
eight entries. The frame scheduler walks the queue in order and sends one quad
of one instruction in each frame, from quad 0 to the last quad that holds an
active element. The ``vsetvl*`` instructions, and any instruction with no
active element (``vl`` = 0, except ``vmv.x.s``), never enter the queue.

Every operation is element-wise and the queue issues in order, so a
consumer's quad q always goes out in a later frame than its producer's quad q,
and in each lane the two elements meet in the same bank and row. Dependent
elements therefore enter EX1 at least four cycles apart, and the lane's
forwarding serves every distance from four cycles up (see Forwarding). No
element ever waits for a producer, so the unit has no per-register
scoreboard. Nothing else needs blocking either. An older instruction's reads
of a register come in its own earlier frame, before any younger write to it
can commit, and writes to one word commit in order. A replay reissues every
frame from the failing one on, which brings back the consumers of a failed
element as well, and a lane that had gone ahead drops the copies of work it
has already accepted. Each queued instruction carries the ``vl`` and scalar
operand it was dispatched with, so a ``vsetvl*`` takes effect at dispatch and
waits for nothing. Memory order is kept by the load/store unit, and scalar
results return in dispatch order.

What a scoreboard would otherwise track is kept per frame in the replay
window. Each frame sent takes the next sequence number, and for each of the
last 16 frames the window holds its queue entry and quad, whether it is the
instruction's last quad, whether it is a load, a store or ``vmv.x.s``, and its
number of active elements. A frame retires when the commit points of all four
lanes have passed its bank 3, about 16 cycles after its command. Retiring an
instruction's last quad frees its queue entry, and retiring a load frame
frees its quad of the load buffer. The scheduler sends no new
frame while the oldest unretired frame is 16 behind, which a stream never
reaches, since it keeps about four frames in flight. In the rewind cycle the
spine reads the window to map a failing (seq, bank) back to its entry and quad.
Sequence numbers are eight bits wide and wrap, and with at most 16 frames in
flight the sign of a difference orders any two of them.

Eight entries keep the lanes busy. A ``vl`` = 128 instruction holds its entry
for its eight frames and about 16 cycles more, so a chained stream uses two or
three entries. A one-frame instruction holds its entry for about four frames
after it issues, which still leaves three or more entries waiting to issue.
The queue depth is 8, the smallest that the requirement allows, which keeps
the top small (see Sizes), and the workload run measures 4.0 results a cycle
with it.

Lane pipeline
-------------

============== ==============================================================
Stage          Work
============== ==============================================================
IS             pin command register, drives the bank address pins directly
RD             SRAM access, read data captured in registers in the bank's pin
               channel with no logic in between
EC             SEC-DED correction of the element's three operands, crossbar,
               an operand replaced by a commit in this cycle
EX1            bypass mux (CM only), 32-bit ALU and predicted residue of its
               result (one cycle, never split), MAC stage 1
EX2, EX3       MAC stages 2 and 3, operand residue recheck and second min and
               max comparator in EX2, ALU results ride along
CK             residue of the result from its bits against the prediction,
               SEC-DED encode
CM             in-order commit into the write buffer, store data and scalar
               results leave on ``res_*``
WB             bank write in the next cycle in which the bank's port is free
============== ==============================================================

Each accepted element enters EX1 at the same offset from its frame, whatever
the operation. Operations with one or two sources wait for the three-source
timing, so dependent elements are always a whole number of frames apart.
Inside a frame, element b enters EX1 b - first_bank cycles after the first.
With first_bank = 0 the cycles are:

======= =========== ===== ===== ===== ===== ===== =====
Element RD          EC    EX1   EX2   EX3   CK    CM
======= =========== ===== ===== ===== ===== ===== =====
bank 0  F+2 to F+4  F+5   F+6   F+7   F+8   F+9   F+10
bank 1  F+2 to F+4  F+6   F+7   F+8   F+9   F+10  F+11
bank 2  F+2 to F+4  F+7   F+8   F+9   F+10  F+11  F+12
bank 3  F+2 to F+4  F+8   F+9   F+10  F+11  F+12  F+13
======= =========== ===== ===== ===== ===== ===== =====

The twelve words that a frame reads stay in the lane's operand registers until
the EC cycle of the element that owns them. When only slot 3 takes writes,
banks 0 and 1 are written at F+12 and banks 2 and 3 at F+16.

A lane accepts an element only when it is the one that the lane expects next,
as *Knotweed-VPU interface*, section Acceptance, commit and replay, gives the
rule. The other elements of a frame are dropped on arrival and do not enter
EX1, the bypass or a commit.

Residue check
-------------

The residue of a 32-bit word x is r(x) = x mod 3. Because 2^32 = 1 (mod 3), a
signed operand has the residue r(x) - x[31] of its value, and the sum of the
residues of the two halves of a 64-bit product is the residue of the whole
product. Signed operations are predicted with signed residues, which is what
makes ``vmulh``, ``vmulhsu`` and ``vsra`` predict correctly on negative
operands.

In the table, A and B are the operands, s = B[4:0] is a shift amount and
p(s) = r(2^s), which is 1 for even s and 2 for odd s. All arithmetic on
residues is mod 3.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Class
     - Operations
     - Prediction
   * - add
     - ``vadd``
     - r(A) + r(B) - c, with c the carry out of bit 31
   * - subtract
     - ``vsub``, ``vrsub``
     - r(A) - r(B) + 1 - c, with c the carry out of A + ~B + 1 (operands
       swapped for ``vrsub``)
   * - logic
     - ``vand``, ``vor``, ``vxor``
     - from T = A & B, computed by a second AND array: r(T) for and,
       r(A) + r(B) - r(T) for or, r(A) + r(B) - 2 r(T) for xor
   * - shift left
     - ``vsll``
     - r(A) p(s) - r(H), with H the s bits shifted out at the top
   * - shift right
     - ``vsrl``, ``vsra``
     - (r(A) - r(L)) p(s), with L the s bits shifted out at the bottom, signed
       residues for ``vsra``
   * - min and max
     - ``vmin``, ``vminu``, ``vmax``, ``vmaxu``
     - residue of the operand that a second comparator selects
   * - move
     - ``vmv.*``, loads, stores, ``vmv.x.s``
     - residue of the operand
   * - multiply
     - ``vmul``, ``vmulh``, ``vmulhu``, ``vmulhsu``
     - r(A) r(B) against r(high word) + r(low word) of the full 64-bit
       product, signed where the operation is
   * - multiply-add
     - ``vmacc``, ``vnmsac``, ``vmadd``, ``vnmsub``
     - r(X) r(Y) + r(Z), or r(Z) - r(X) r(Y) for the negated forms, against
       the full 64-bit result before it is cut to 32 bits, with X and Y the
       factors and Z the addend

The bypass carries predicted residues along with the data. A consumer of a
faulty result therefore predicts from the value that the producer should have
had, and the producer, which is older, fails first.

A prediction made from the operands cannot see an upset that hits an operand
register after EC, in cases where the same wrong bits feed the result and the
prediction. This happens for ``vand`` (both use the upset operand), for
min and max (the comparison flips along with the selection) and for a shift
amount. We close it in two ways. EX1 registers each operand as the ALU and
multiplier used it, after the bypass mux, and in EX2 a residue tree on each of
those registers is compared with the residue carried with the operand. For
min and max a second comparator in EX2 repeats the comparison on the same
registers and must agree with the one that made the selection in EX1. A
mismatch in either check fails the element at CK like a result mismatch.

A corrector that finds an uncorrectable word passes a poisoned zero instead
(data 0, residue 0, poison set), so the data and residue that reach EX1 always
agree and the residue checks stay on for poisoned work. A result computed
from a poisoned operand is poisoned. It is checked like any other, commits
with its poison in the register file and leaves with it on ``res_poison``. A
poisoned word read back later, or loaded from memory, carries a valid code
and a matching residue, so it never fails a check by itself.

Commit
------

Elements commit in order within a lane. An element commits in CM once its
check has passed, and because its chain sources are older elements of the
same lane, their checks have passed by then as well. No register write and no
store element can therefore leave the lane before the checks that it depends
on. A failed check squashes the failing element and all younger uncommitted
elements of that lane, and removes them from the bypass. The other lanes go
on committing.

A committed word goes into its bank's write buffer and reaches the bank in
the next cycle in which the bank's port is free, which is slot 3 or a read
slot that the frame leaves unused. The buffer keeps one entry a row, so a
commit to a row that is still waiting replaces the word in place. A row that
was read in the previous cycle is not written until its word has landed, so
the landing merge below still sees it. Each lane reports its commit point on
``cm_seq`` and ``cm_bank`` each cycle, and the spine retires frames from the
four commit points.

The buffer holds three words a bank, shared by committed words and scrub
write-backs (see Scrubber). A commit that finds no free entry takes the entry
of a waiting scrub word, which is dropped. Once two committed words wait, only
committed words are written, so scrub words can delay them by no more than
the free slot counted below. An assertion in the lane checks that a commit
always finds room.

The committed words need no more than three entries. Each belongs to an
element that the lane accepted from a frame that reached its slot 3, at most
one word a bank for each such frame, and it arrives 6 + b - ``cmd_first_bank``
cycles after that slot 3 in bank b, so 6 to 9 cycles later. A frame that a
rewind cuts short before its slot 3 brings no word, and neither does a stolen
frame, so a lost slot 3 takes its words with it. A lane that fails a check
also loses the words of its younger elements. Slot 3s are at least four cycles
apart, so at most two earlier frames still have a word on its way when a slot
3 passes, and the frame itself may bring a third. The words waiting or on
their way grow in number only at a slot 3, and a free slot that finds a
committed word waiting writes one, so they stay at three or fewer and a
commit finds at most two entries taken.

A free slot can leave the only waiting committed word in place, when it
writes a scrub word or when the word's row was read in the cycle before. The
count can then reach four. Take such a slot 3 in cycle S. The fourth word
arrives only after a free slot that comes by S + 7, and two committed words
wait there, so that slot writes one. The word of the frame two back is still
on its way in S only if its bank lies at least two above its
``cmd_first_bank``, and the word of the frame in S arrives by S + 7 only if
its bank lies at most one above its own. That frame would then be a rewind
frame with ``cmd_first_bank`` above 0 that the lane accepts, so the lane
failed, and the failure cancelled the words of the two frames before it. The
free slot by S + 7 needs rewind frames at least four cycles apart, so that a
rewind frame is never itself cut short.

Forwarding
----------

A result reaches its bank some cycles after its commit, and a consumer can
read its operand before the producer has even been checked. The lane covers
the gap at four points on the operand's way from the bank to EX1. For a read
at the bank's pins in cycle R:

* In R+2 the word lands. A waiting write-buffer entry of the same row, or a
  commit to that row in the same cycle, replaces the word from the capture
  register, which itself has no logic ahead of it.
* From then until EC the staged operand takes any commit to its bank and row.
  Commits are in order, so the last one is the newest.
* In EC a commit in the same cycle replaces the operand on its way to EX1.
* In EX1 the bypass mux takes the result in CM. The match is made a cycle
  earlier, between the element in EC and the one in CK.

Dependent elements are a whole number of frames apart, and a frame lasts at
least four cycles, since a frame that a rewind cuts short before its slot 3
has none of its elements accepted (see Replay). Let a producer enter EX1 d
cycles before its consumer, so d is at least 4. At d = 4 the producer is in
CM during the consumer's EX1 and the bypass takes it. At d = 5 it is in CM
during the consumer's EC and replaces the operand there. At d = 6 or more it
committed before the consumer's EC, either after the landing, and then the
staged operand took it, or at or before the landing, and then the merge took
it from the commit or the write buffer, or the bank already held it. The
bypass therefore needs no EX2, EX3 or CK source, which keeps a single
two-input mux in front of the ALU in EX1. After a rewind frame with
``cmd_first_bank`` above 0, d is 5 to 7 for the next frame, since the
reissued elements enter EX1 early in their frame.

Example. Take ``vsetvli`` with ``vl`` = 32, then ``vadd.vv v1, v2, v3`` and
``vadd.vv v4, v1, v5``. Each instruction has two quads a lane, so the frames
are issued at cycles 0 and 4 for the first instruction and 8 and 12 for the
second. The consumer's quad 0 is two frames behind the producer's quad 0. It
reads v1 as operand A in slot 0 at cycle 9, and the word lands at 11. The
producer's bank b commits at 10 + b, and the consumer's bank b is in EC at
13 + b and EX1 at 14 + b.

==== =============== ============== ============ ================================
Bank Producer CM     Consumer lands Consumer EC  Path
==== =============== ============== ============ ================================
0    10              11             13           write buffer, at the landing
1    11              11             14           commit, at the landing
2    12              11             15           staged operand takes the commit
3    13              11             16           staged operand takes the commit
==== =============== ============== ============ ================================

None of these words was in the bank at the read, and by the consumer's EX1
each producer has left CM. Without the merge and the snoop the consumer would
add the old v1, with a valid code and residue, and commit a wrong sum
silently. Other distances, for operand A in the same kind of stream:

============== ================ ================ ================ ================
Distance       Bank 0           Bank 1           Bank 2           Bank 3
============== ================ ================ ================ ================
1 frame        bypass from CM   bypass from CM   bypass from CM   bypass from CM
2 frames       write buffer     commit           snoop            snoop
3 frames       bank             bank             write buffer     write buffer
4 or more      bank             bank             bank             bank
============== ================ ================ ================ ================

Operands B and C are read one and two cycles later than A, so some of these
cases move from the snoop to the landing, and a write made early in a free
read slot moves a case from the write buffer to the bank. All are
still served by the argument above. The commit pipeline, with these paths
and the scrub write-back, is model-checked cycle by cycle, as described in
*Protocol models*. The model's buffer holds committed words only, so the scrub
words' share of it, the scrub mark and the drain order rest on the argument
under Commit.

Replay
------

Each lane keeps the (seq, bank) of the next element it expects and accepts
only that element. On a mismatch at CK it squashes the element and everything
younger, expects that element again and raises ``chk_fail`` with its (seq,
bank). The spine rewinds its queue to the failing frame and reissues from it
to all four lanes, with ``cmd_first_bank`` set to the failing bank in the
first reissued frame. A lane that is ahead drops the reissued elements that it
has already accepted, so a healthy lane does not compute an element twice. This
matters for an instruction such as ``vadd.vv v1, v1, v2`` at ``vl`` = 16. A
healthy lane that ran its reissued element again would read the v1 it had
already written and forward v1 + 2 v2 to the next consumer.

The rewind frame command goes out as soon as the spine has the report. It
does not wait for the end of the frame in progress, whose remaining slots are
abandoned, and it goes ahead of any frame that the scrubber wants to steal.
Skipping the banks below the failing one puts the failing element first in
EX1 whatever its bank. The latency, counted from the CK compare (cycle D):

======= ===================================================================
Cycle   Event
======= ===================================================================
D       CK finds the mismatch, the lane squashes and sets its check register
D+1     ``chk_fail`` at the lane's pin register, crossing to the spine
D+2     spine's check register, rewind decision
D+3     rewind frame command on the spine's output register (F)
D+4     lane's pin command register, slot 0 (operand A read)
D+5     RD of operand A, slot 1
D+6     RD of operand B, slot 2
D+7     RD of operand C
D+8     EC of the failing element
D+9     failing element in EX1
======= ===================================================================

The limit is 10 cycles, so one cycle is left. Without ``cmd_first_bank`` a
failure in bank 3 would reach EX1 at D+12, and a rewind that waited for the
frame boundary could add three more. The RTL holds this latency with an
assertion.

The spine acts on a report only if the element is older than the next frame
it would issue, as *Knotweed-VPU interface*, section Acceptance, commit and
replay, gives the rule, and the frame in progress does not already carry it.
For example, lanes 0 and 1 fail banks 1 and 2 of one frame in successive
cycles. The spine reissues the frame for lane 0 with ``cmd_first_bank`` = 1,
and that frame also carries bank 2. Its reads end after lane 1 has squashed,
so lane 1 takes its element from it and its report needs no rewind. A second
rewind there would abandon the read slots of the first and leave lane 0
waiting for a bank 1 that never comes. The spine therefore skips a report of
an element in the frame in progress at or above that frame's
``cmd_first_bank``. Of the reports that remain, it rewinds to the oldest.

The frame in progress is the last instruction frame sent, and it stays in
progress for as long as its element sequence can still bring the reported
element. With its command in cycle F, bank b of the frame enters EC in
F+5+b-first_bank. The failing lane expects the element again from D+1, and
its report reaches the spine's check register in D+2, so the lane takes bank
b from the frame if the report arrives by F+6+b-first_bank. For bank 3 of a
frame with first bank 0 that is F+9. A later report takes a rewind. A frame
that waits for its load/store grant stays in progress past its four cycles,
and stolen and scrub-only frames carry no element, so they leave it in
progress too. Only a rewind frame can cut a frame short, and that frame is
then the one in progress.

A rewind frame can reach a lane before the frame in progress has had its
slot 3. A lane starts the element sequence of a frame, one element a cycle
into EC, only in the cycle after its slot 3, so a frame cut short before
then has none of its elements accepted and the reissue brings them again.
The elements of the frame before it started earlier and enter EX1 before the
rewind frame's first, so two elements never meet in one EX1 cycle. All the
dropped elements are younger than the failing one. This is the case of the
acceptance rule of the interface in which a frame command arrives before
the slots of the previous frame have ended.

Hard fault
----------

The spine counts rewinds to the same lane's (seq, bank). The count restarts
when a rewind goes to another element or when the element's frame retires.
One rewind serves every lane that reports the same (seq, bank) in that cycle,
and it counts for each of them, so a stuck lane that ties with a lower lane
keeps its count. A rewind in the cycle that the counted element's frame
retires goes to a younger element and starts a count of its own. A report
that the spine skips, because the frame in progress already carries the
element or its frame has not been sent again, is no rewind and is not
counted. A stuck lane whose first failure falls behind another lane's rewind
therefore reaches the hard fault on its fourth failure.
On the third rewind in a row to one element the spine enters the hard-fault
state instead, logs kind 5 and raises HARD_FAULT. The frame that it sends in
that cycle, for the failing element, is already a drain frame: a ``vadd.vx``
of v0 with a zero scalar and ``cmd_vl`` = 0, so that every element in it is
inactive. One cycle later the queue, the load/store unit and the dispatch skid
buffer are flushed, and ``disp_ready`` stays low.

The lanes are then brought back into step. The scheduler resends every frame
that had been sent after the failing one, up to the newest sequence number it
had used, as drain frames in sequence order, one every four cycles and with
``cmd_first_bank`` = 0. Inactive elements commit at once without a check, and
each lane still accepts only the element it expects next. The failing lane
steps through the drain elements from its failing element on, while a lane
that had gone ahead drops the ones it has already passed. Elements that a lane
accepted before the drain frames reached it still commit, so the destination
registers of the discarded work can hold partial results. A mismatch reported
meanwhile gets a drain frame of its own in the same way. Once every drain
frame has been sent and the commit points of all four lanes have passed the
last one, every frame has retired and the lanes stand at the same point, the
next sequence number. The scrubber goes on reading in slot 2 of the drain
frames and in stolen frames.

Meanwhile the memory port is drained. Each write burst whose address was
accepted gets its remaining beats with WSTRB = 0 and a correct WLAST, all
write responses are taken, the read data still owed is taken and discarded,
and no new address is sent. A burst left open would hang the fabric.

CTRL.RESUME reaches the core as a one-cycle pulse, and it leaves the state
only when every drain frame has been sent, every frame has retired and the
load/store unit is idle, which is when STATUS.BUSY reads 0. A RESUME written
earlier has no effect. Issue then goes on from the next sequence number with
an empty queue, and the register file, ``vl`` and ``vtype`` keep their
values.

Load/store unit
---------------

Reads form one ordered stream and writes another, as if each used a single
AXI ID. A unit-stride access at base B covers ceil((B mod 16 + 4 vl) / 16)
beats and goes out as INCR bursts of 16-byte beats that never cross 4 KB.
Element e lies in word (e + B[3:2]) mod 4 of beat (e + B[3:2]) / 4, so the
unit rotates each beat by B[3:2] between the bus and the lanes. For example, a
``vle32.v`` at 0x1004 with ``vl`` = 128 takes 33 beats, and element j of
lane 3 arrives in beat j + 1 while the other lanes' element j arrives in beat
j. A ``vse32.v`` at ``vl`` = 5 has a last beat with one element and WSTRB =
0x000F. A strided access is one single-beat transfer of size 2 for each
element.

Requests. Dispatch hands each load and store with an active element to the
load/store unit in program order, and the unit makes its addresses from the
oldest request on. A unit-stride request goes out as bursts, a strided one as
one transfer for each element. An address register must empty before the
next address is made, so a new address goes out at most every second cycle.
Each direction keeps at most four bursts outstanding, which for a strided
access means four transfers. A strided access therefore moves at most one
element every two cycles, an eighth of the frame rate, and fewer when the
memory takes more than eight cycles to answer.

Loads. Each R beat is registered at the pin, and each word of an active
element is checked and corrected with its memory check bits (*Knotweed-VPU interface*,
section Memory access). The word then gets its residue and register-file code
and becomes a 42-bit ``ld_word`` for its lane. Every beat is written into the
load buffer, where each lane's macro is addressed by the lane's element index.
A row holds element j of one load in all four lanes, so the 64 rows hold two
loads of 128 elements whatever their alignment. The buffer is reserved in
whole quads of four rows. A load takes ceil(vl / 16) quads of the 16 when it
is handed over, its first read address waits until all of them are free, and
each quad is freed when its frame retires.

A beat whose row lies within eight rows of the read head is also written into
an eight-row flop FIFO. Before each new load frame the scheduler asks whether
the quad's active elements have all arrived, and it issues the frame only
once they have, so a frame never waits for memory in the lanes. The frame is
then served from the FIFO when all its rows were caught there, and from the
macros otherwise. A macro read holds the beat pipe for that cycle. A skid
register behind the pin takes the beat already on its way, and RREADY drops
until the skid is empty. A reissued frame always reads the macros. In a
streamed unit-stride load the beats stay ahead of the frames, every frame is
served from the FIFO, and each single-port macro sees one write a cycle and
no read, so back-to-back loads run at four results a cycle in steady state.
The FIFO has no row to spare at a load boundary, so the rate holds only as
long as no frame of the stream is sent late (see Scrubber). With a memory
that answers at once, sixteen back-to-back loads of 128 elements take 513
cycles from the first commit to the last at every phase of the scrub pace,
SCRUB_PACE 4 included. That is 2,048 results in 512 cycles and one cycle in
which the first load's last quad is granted late.

Stores. Store elements leave the lanes at commit on ``res_*``, each lane in
its commit order, and wait in a queue of eight elements for each lane. Before
each new store frame the scheduler asks for room, and the frame is issued
only once every lane's queue can take its active elements of the quad, which
are then reserved. A reissued frame was granted when it was first sent and is
not asked again. The W beats of a burst are built only after its AW
handshake. A beat goes out when it is the oldest owed and all its active
elements have arrived, with WSTRB set for those elements only, and it takes
the head of each lane's queue that owns one of its words. During a replay the
healthy lanes keep committing younger stores, which wait in their queues
until the replayed element arrives, so memory sees the stores in program
order.

A store stream runs at the rate of these queues rather than the frame rate.
Each queue holds two quads, and they must leave in W beats before the next
frames are granted. With a memory that answers at once, sixteen
back-to-back stores of 128 elements take 1,205 cycles from the first commit
to the last, 1.70 results a cycle, at SCRUB_PACE 10 and slower. At a faster
pace the stream gives up frames to the scrubber (see Scrubber), and the same
batches take 1,211 cycles at SCRUB_PACE 9, 1,228 at 8, 1,220 at 7, 1,218 at
6, 1,263 at 5 and 1,267 at 4 (1.62 results a cycle), in the bench of run
037.

Ordering. A load's first address is not sent while any older store still
owes a write response. A store after a load needs no wait. In each lane its
elements commit after all elements of the load, so the load's data has
returned before the store's first beat is complete.

Errors. An uncorrectable memory word or an R beat with an error response
poisons its elements. A poisoned element is stored with check bits 0 and 1 of
its correct code inverted, which reads back as uncorrectable. The counters,
log kinds and interrupt bits are given in *Knotweed-VPU interface*, sections
Memory access and Registers.

Scrubber
--------

The scrubber walks a row pointer from 0 to 255. A scrub read reads that row
in all four banks of all four lanes, so 256 reads make one sweep. It earns a
credit every SCRUB_PACE cycles (64 by default, at least 4) and spends one for
each row read.

Under a stream of two-source instructions the scrubber reads its row in slot
2 of the next frame, so the pace alone sets the sweep. A sweep then takes
256 x 64 = 16,384 cycles, within the required 20,000 with 18% to spare. A
multiply-add stream leaves no slot 2 free. When the scrubber is three rows
behind, it steals a whole frame with no instruction and reads three rows in
slots 0 to 2. At the default pace that is one frame in 48 (three rows every
192 cycles), so a multiply-add stream runs at about 98% of its full rate. A
rewind always goes ahead of a stolen frame. Rows count as read only once the
frame's slot 2 has passed, because a rewind in the two cycles before abandons
them and the next frame then reads them again.

When no instruction frame is ready, the scrubber reads its row in a frame of
its own. Such a frame is not sent while a load or store frame waits for its
grant, and that frame reads the row in its slot 2 instead. A stolen frame is
held off for the first 15 cycles of the wait in which a frame is due, that
is, cycles at least four after the last frame was sent and outside the
initialization, unless the scrubber is six rows behind. The grant can come in
any cycle of the wait, and a load frame sent late lets the stream's beats run
further ahead of the read head than the FIFO holds, so the stream's next
frames read the macros. From a memory that answers at once, a load frame
waits at most 10 cycles for its grant, and a stream of such loads reads a
row in every frame, one frame in four cycles, so it puts the scrubber no
further behind; in the bench it gives up no frame at any phase of
SCRUB_PACE 4.

The count of due cycles restarts only when no load or store frame is asked
for or when an instruction frame (an issued frame, a rewind or a drain frame)
is sent, and a stolen frame leaves it as it is. Once a wait has passed its
first 15 due cycles, a stolen frame goes in every due cycle in which the
scrubber is three rows behind, however long the wait lasts.

Frames that are each granted within their first 15 due cycles give the
scrubber one row apiece. A store stream, whose frames wait for room in the
store queues (about one frame in 9.5 cycles from a memory that answers at
once), is such a stream, and so is a load stream from a memory that gives
RVALID in only some cycles. At a pace faster than one row a frame the
scrubber falls behind, and once it is six rows behind, the next due cycle of
a wait sends a stolen frame, which reads three rows. Every due cycle in
which the scrubber is six rows behind spends a row at least, in a stolen
frame or in an issued frame's slot 2, unless a rewind takes it. The credit
holds seven rows, so outside replays no pace interval is lost, and the
scrubber keeps its pace at every SCRUB_PACE, 4 included, through long waits
and streams alike. A sweep timed inside such a stream ends early or late
only by the change in the rows that the scrubber is behind, at most seven,
the credit's limit, and the stolen frames keep that change near three:
1,020 to 1,032 cycles under the bench's store stream at SCRUB_PACE 4 and
1,018 to 1,028 under its loads with RVALID in 40% of cycles, where the pace
gives 1,024 (run 037).

The workload run of the testbench measures 16,650 cycles for the first sweep
under a ``vadd.vv`` stream. That sweep is timed from the release of the core
reset, so the figure includes the initialization and the first pace interval
on top of the 16,384 cycles of the sweep itself.

A word with a single error is counted, and its corrected word goes into the
bank's write buffer as the read lands. It is taken only if no commit to that
row is waiting in the buffer or arriving in that cycle, and only if the
buffer keeps a free entry for the next commit. Otherwise the write-back is
dropped, and a later sweep finds the word again if it is still wrong. A
write-back that was taken is dropped as well when a commit to another row
finds no free entry and takes its place (see Commit). The bank then keeps its
correctable word, which every read still corrects. Once the write-back waits
in the buffer, a later commit to its row replaces it in place. Note that a
commit made before the scrub read but still waiting in the buffer also stops
the write-back, because the bank did not yet hold it when the scrubber read
the row. A scrub therefore cannot overwrite newer data with older. A word
with a double error is reported on ``ecc_ue`` (kind 1 in the log) and left as
it is. The next instruction that reads it gets a poisoned operand.

After a core reset the scrubber first initializes the register file. It sends
nothing to the lanes for four cycles, while the lanes leave reset, and then
writes the zero word to rows 0 to 255 of all banks, one row a cycle with
``init_wr``, in 256 cycles. STATUS.INIT is set and ``disp_ready`` is low
meanwhile. Sweeping starts after the initialization, while CTRL.SCRUB_EN is
set.

Registers
---------

The register map, the access rules of the configuration port and the
outcome of each collision between a write and an event are given in
*Knotweed-VPU interface*, section Registers. The configuration block is the
only logic on ``clk_cfg``. The registers marked core there live on ``clk`` and
are read by the configuration side.

The slave registers every ready and valid of the port, and the configuration
reset clears those registers, so no handshake passes through logic on its way
to a pin. A write to an error counter zeroes the bytes that its strobes
enable and leaves the others, and the events handed over on the same edge are
added after the clear. The error counters and PERF_COMMITS saturate, while
CYCLE wraps at 2^32 like any free-running cycle count. The first sweep in
SCRUB_LAST is timed from the last cycle of the core reset.

The correctable-error limit (CE_LIMIT) is part of the configuration block,
on ``clk_cfg`` like the counters that it watches. The 32-bit limit
register, bit 4 of IRQ_STATUS and bit 4 of IRQ_ENABLE are configuration
registers, cleared (IRQ_ENABLE bit 4 set) by the configuration reset only. On
a take edge the block decides, for CNT_RF_CE and CNT_MEM_CE, whether the
counter's kept value plus its pending count reaches the limit. The pending
count is launched on ``clk`` one ``clk`` period before that edge, which leaves
no time for the counter's own adder and a compare behind it, so the decision
is the sign of kept + pending - LIMIT: one row of full adders takes the three
words to two, and a tree of generate and propagate pairs gives the carry into
the sign bit. A sum past 32 bits saturates the counter, and the sign shows it
reaching any limit. ``irq`` is the register on ``clk`` at the block's west end
that holds whether any bit of IRQ_STATUS and IRQ_ENABLE is set in both, so it
rises one ``clk`` cycle after the take edge that sets the bit.

Clocks
------

============ ================================ =========== ========== =================
Clock        Source                           Func        Shift      Drives
============ ================================ =========== ========== =================
clk          port, middle of the south edge   7.518 ns    50 ns      all other logic,
                                                                     lanes, SRAMs
clk_cfg      clock gate on clk                15.036 ns   50 ns      configuration
                                                                     block
============ ================================ =========== ========== =================

The gate passes every second ``clk`` pulse. Its enable is ``cfg_phase``,
registered on ``clk`` next to its pin. The integrator drives ``cfg_phase`` so
that ``clk_cfg`` has the phase of the control core's 66.5 MHz clock. In test
mode the gate is held open and ``clk_cfg`` equals ``clk``. The gate sits at
the west end beside the configuration block, so that the enable comes
straight from the ``cfg_phase`` register and ``clk_cfg`` stays local. Its
clock pin hangs from the spine's trunk a few levels above the leaves, since
the ``clk_cfg`` tree behind it takes about 0.8 ns and its flops must come no
later than the rest of the spine's.

Both clocks come from one source, and every ``clk_cfg`` edge is also a
``clk`` edge. Paths between the two are therefore timed as ordinary paths of
one ``clk`` period, with no synchronizer and no timing exception.

The only care needed is with events. An error can be raised on a ``clk`` edge
that is not a ``clk_cfg`` edge, and several words can be found in one cycle.
A lane has three operand correctors and a scrub decoder in each of its four
banks, so it can find seven words in a cycle. It reports how many were
corrected and how many were uncorrectable (0 to 7 each) on ``ecc_ce`` and
``ecc_ue``, and the spine adds the four lanes' counts, up to 28 a cycle, in
5 bits. The core side therefore adds each cycle's events into a 32-bit pending
count for each counter, saturating, and holds it. Both sides need to agree on
which ``clk`` edges are also ``clk_cfg`` edges. A toggle on ``clk_cfg`` flips
at every one of its edges and a copy on ``clk`` follows it, so the two agree
only in the ``clk`` cycle before a ``clk_cfg`` edge. Once the toggle has been
seen to move, their agreement marks exactly the shared edges (the take
edges), as long as both domains are out of reset. On a take edge the
configuration side adds the pending counts, and the core side restarts each
count from the events of that cycle, so no event is lost or counted twice.
The first event that wants the error log is held on the core side in the
same way. During a configuration reset there are no take edges, so the
counts wait and are handed over after its release.

Write-one actions go the other way. The write flips a toggle on ``clk_cfg``,
and its copy on ``clk`` turns each flip into a pulse of one ``clk`` cycle.
Both flops are reset by the core reset only, so a configuration reset can
neither raise a pulse nor cut one short.

Clock gating is used throughout. Synthesis infers the gates from register
enables, with up to eight flops a gate, and all gates are held open in test
mode. A synchronous reset is written ahead of the enable, so an inferred gate
opens while reset is held and the gated registers see their reset. Before the
clock tree is built, the layout splits each enable's flops by place into
clusters that one gate can drive and gives each cluster a copy of the gate
(section Clock tree).

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each is sampled on ``clk`` through a two-stage synchronizer for assertion as
well as release, and the logic behind it is reset synchronously. A core
reset therefore takes effect on the third ``clk`` edge that samples it low,
and in the lanes, which register their reset once more, on the fourth. The
configuration registers see their reset only on a ``clk_cfg`` edge, so a
configuration reset takes effect on the first ``clk_cfg`` edge at or after the
third ``clk`` edge that samples ``cfg_rst_n`` low. The handshakes of the
configuration port come straight from registers that this edge clears, so
they go low there and stay low until the first ``clk_cfg`` edge after release,
and never change between two ``clk_cfg`` edges. A flop that is
read by the other domain has a synchronous reset, so a reset of one domain
cannot change a value that the other domain is sampling in the middle of a
cycle.

================ ===============================================================
Reset            What it does inside
================ ===============================================================
``rst_n`` alone  Clears the queue, frame scheduler, replay window, lanes,
                 load/store unit and scrubber, the core-side pending events and
                 the registers marked core. The memory port returns to idle
                 together with the fabric, which takes ``rst_n`` as ARESETn.
                 After release the register file is initialized in 256 cycles.
                 The configuration registers, counters and log keep their
                 values.
``cfg_rst_n``    Returns the configuration registers, counters, log and
alone            IRQ_STATUS to their reset values. The core runs on and reads
                 the reset values of SCRUB_PACE, CTRL and INJECT from the next
                 cycle. Its pending events wait and are handed over after
                 release.
both             Everything returns to reset.
================ ===============================================================

The outcomes at the ports, and the rule that no port accepts a transfer while
the logic behind it is in reset, are in *Knotweed-VPU interface*, section
Resets.

The minimum length is 16 ``clk`` cycles with ``clk`` running, for either reset
and for both. Counted from the first edge that samples the reset low, the
logic needs:

========================================================== ======= =========
Step                                                       Core    Config
========================================================== ======= =========
two-stage synchronizer, then the edge that resets the       3       3
spine
lane reset register                                         1
the next ``clk_cfg`` edge, at most one edge later                   1
total                                                       4       4
========================================================== ======= =========

Valid bits, pointers and state machines are cleared in that edge, so the
pipelines and the handshakes behind them need no further cycles. Work in
flight is dropped, not drained. The data registers of the pipelines carry no
reset and are ignored while their valid bits are low. We ask for 16 cycles,
four times the need, to leave room for register stages that the reset tree may
need in layout across a 3.4 mm die. Next to the 256 cycles of initialization
that follow a core release, the extra length costs nothing. The initialization
comes after release and adds nothing to the minimum. A reset that arrives
during it restarts it from row 0.

Modes and scan
--------------

The modes are func and shift. In shift, ``test_mode`` and ``scan_en`` are 1,
all clock gates are open, the reset synchronizers are bypassed and ``clk``
runs at 20 MHz. Scan is muxed-D with chains of at most 500 flops, stitched by
placement. No chain ends on the first stage of a synchronizer.

================== ====== ================ ============ ========================
Level              Chains Flops            Flops a      Port bits
                                           chain
================== ====== ================ ============ ========================
vpu_lane, each     8      2,769            347 at most  lane ``scan_in[7:0]``
vpu, own flops     17     7,766            457 at most  ``scan_in[16:0]``
unit               49     18,842                        ``scan_in[48:0]``
================== ====== ================ ============ ========================

These are the counts of run 037, with the spare flops, which are stitched
like the others (23 in a lane, 53 in the top). The order of every chain is in
``reports/scan_chains.txt`` of each level's build.

Chain 17 + 8 l + k of the unit is chain k of lane l. The top's own chains
are the 17 scan inputs that the lanes leave free, and its flops are shared
out evenly among them: sixteen chains of 457 flops and one of 454. A lane
has seven chains of 347 and one of 340. One scan load of the longest chain
takes 457 cycles, 22.9 us at 20 MHz.

Floorplan
---------

::

   +------------------------------------------------------------------------+
   | lane 0          | lane 1          | lane 2          | lane 3           |
   | banks           | banks           | banks           | banks            |
   | datapath        | datapath        | datapath        | datapath         |  1,289 um
   | ports, south    | ports, south    | ports, south    | ports, south     |
   |                                                                        |
   | csr       issue queue, frame scheduler, scrubber                  scan |
   | dispatch     [LB0 LB1]            LSU            [LB2 LB3]              |  537 um
   +---------------------------- mem port, clk -----------------------------+
                           core 3,619 x 1,848 um

The outline follows the data flow. Everything that a lane exchanges with the
spine leaves through the lane's south edge, straight down into the spine
logic below it. The memory port and the clock enter at the middle of the
south edge, between the two load-buffer stacks. Dispatch, the configuration
port, both resets and the interrupt are on the west edge, next to the
configuration block and the dispatch skid buffer, and the scan ports are on
the east edge.

Utilization is the cell area of a final layout, without fill, decap and tap
cells, over the area of its placement rows. The rows are the core less the
macros, their 10 um halos and the rows that the halos cut short, and at the
top also less the lanes' band, whose channels carry no rows. The target is
52%, and the own utilization report takes 50% to 52%. The floorplan scripts
size each outline from its synthesized netlist, with every flop counted at
the area of its scan twin, times the growth to the final layout that a run
on the same outline measured (12.0% in the lane and 18.6% at the top, run
016: port buffers, the clock tree, repair, ties and antenna diodes), and aim
at 51.5%. The lane's height stays at 339 rows and its width follows its
cells, so that the unit stays near 2 to 1. Widths are rounded up to the
0.48 um site and heights to the 3.78 um row:

==================================== ============================================ ============
Item                                 Derivation                                   Size
==================================== ============================================ ============
bank macro                           kit LEF, 596.48 x 118.78 um                  70,850 um2
bank with 10 um halo and cut rows    616.48 x (138.78 + 3.78) um                  87,886 um2
lane cells                           scan netlist, 344,956 um2 x 1.120            386,350 um2
lane core height                     339 rows                                     1,281.42 um
lane core width                      (386,350 / 0.515 + 4 x 87,886) / 1,281.42    860.16 um
lane block                           core and a margin of 4.8 x 3.78 um           869.76 x 1,288.98 um
load-buffer macro with halo          784.48 x 64.36 um, with halo and cut rows    70,907 um2
                                     804.48 x 88.14 um
top cells                            scan netlist, 714,349 um2 x 1.186            847,218 um2
top core width                       4 x 869.76 + 3 x 39.84 + 2 x 10.08           3,618.72 um
spine height                         (847,218 / 0.515 + 4 x 70,907) / 3,618.72,   536.76 um
                                     up to 142 rows
top core height                      536.76 + 20 + 1,288.98, to the row           1,848.42 um
die                                  core and a margin of 4.8 x 3.78 um           3,628.32 x 1,855.98 um
aspect                               3,628.32 / 1,855.98                          1.95 to 1
==================================== ============================================ ============

The die areas, 1,121,103 um2 for a lane and 6,734,089 um2 for the unit,
stay under the specification's limits of 1,140,000 and 6,800,000 um2. The
four lanes fix the width, and the spine takes the height that its cells need.
The lanes' channels are 39.84 um (83 sites).

Inside a lane the four banks are stacked in the north part, all R0, so their
pins face south. Each has a pin channel of about 35 um under its pin edge for
the read capture and write registers, which keeps the SRAM read path free of
wire. The stack takes 10 + 4 x (118.78 + 35) = 625 um. A side channel of
about 244 um carries the bank buses down to the datapath, which fills the
lower 656 um next to the ports. The lane's 256 ports sit on its south edge, with
``clk`` in the middle.

The spine runs along the south edge. The four load-buffer macros (784.48 x
64.36 um each) form two stacks of two, one on each side of the memory port
window, which is 307.7 um wide. Both macros of a stack are mirrored (MX) so
that their pins face north, the lower one's into a 60 um channel between the
two and the upper one's into the spine logic. The 42 registers that capture
each macro's read data are held in a strip of four rows along its pin edge,
so that the macro's read path stays short. A stack is 2 x 64.36 + 60 + 20 =
209 um tall in the 537 um spine. The issue queue, frame scheduler and
scrubber sit in the middle, under the lanes' ports. Banks and load-buffer
macros are not rotated by 90 degrees.

========== ================================================== ======== =====
Edge       Ports                                              Layer    Pins
========== ================================================== ======== =====
south      ``mem_*`` and ``clk`` in a 308 um window, write    Metal2,  431
           channels west of ``clk`` and read channels east    Metal4
west       ``rst_n``, ``cfg_rst_n``, ``cfg_phase``, ``irq``,  Metal3   242
           ``csr_*``, ``sres_*`` and ``disp_*``, from the
           south corner up
east       ``scan_en``, ``test_mode``, ``scan_in`` and        Metal3   100
           ``scan_out``, from the south corner up
========== ================================================== ======== =====

The 430 memory-port pins and ``clk`` fit on about 1,250 vertical tracks of
Metal2 and Metal4 (0.48 um pitch) in the window. Signals route on Metal1 to
Metal5 at both levels, and the channels between lanes are plain channels of
39.84 um.

Clock tree
----------

The tree starts at the ``clk`` pin and runs as a trunk along the spine, with
taps to each lane's ``clk`` pin, to the load-buffer macros and to the spine's
own sinks. Inside a lane a trunk runs north from the pin, with branches to
the bank pin channels and to the datapath. Each trunk net, from the root to
the last buffer level before the flops, is routed on Metal4 and Metal5 at
0.40 um, twice the minimum width. The top balances its sinks to the
lanes' insertion.

The requirement is 100% of the trunk on that rule outside pin access. Pin
access is the part of a trunk net, on any layer and at any width, within
3 um of one of the net's own cell or block pins, or within 5 um of the
``clk`` port. A cell pin is a Metal1 shape between its neighbours' pins, so
the router leaves the 0.40 um wire through a Via3, Via2 and Via1 stack at
the default width, and where the neighbours leave no room it lands that stack
up to six Metal3 tracks (2.5 um) off the pin. A lane's ``clk`` pin, seen from
the top, is a 0.2 um Metal4 shape, narrower than the rule. The port stands at
the die edge under the 3.78 um margin row, and the router draws the wire from
it to the root buffer at the default width, so the root buffer is placed in
the first row over the pin. A wire that runs between two points farther than
that from every pin of its net is never pin access, whatever its layer.
Narrow metal that lies inside the net's own double-width wire or via pads,
or that fills the gap between two of them, adds no wire and is not counted.

The router draws a trunk's one-track Metal5 jog at the default width where
supply metal stands within the rule's spacing: the 0.62 um pads of the rails'
via stacks, which cut every Metal5 track through a rail each 25.2 um, and the
ends of the straps over the memories. After the last repair, each narrow
piece outside pin access gets a patch at the trunk width where it keeps the
layer's spacing, and a net that still has one is routed again with routing
blockages along those rows of supply metal, up to five times. The trunk report
(``flow/checks/clock_trunk.tcl``) lists each trunk net with its length on
the rule, in pin access, inside wide metal and off the rule, and the place of
every off-rule segment, and it fails on any off-rule length outside pin
access.

Estimate of the insertion delay to the far lane's flops at the slow corner:

=================================================== ========== ===========
Segment                                             Unaged     Aged x1.1235
=================================================== ========== ===========
``clk`` pin to the far lane's ``clk`` pin, about    1.6 ns     1.80 ns
1.6 mm of trunk
lane pin to its flops and banks                     2.2 ns     2.47 ns
total                                               3.8 ns     4.27 ns
=================================================== ========== ===========

The cap is 5.1 ns, which leaves 0.83 ns for the top's balancing delay and the
``clk_cfg`` gate. Skew is held to 0.7 ns over all registers of the unit,
measured flat, and the clock transition to 0.5 ns, which the tree must meet at
the slow corner. The bank clocks may be placed early within the skew limit to
help the read path. These figures are estimates, and the measured insertion
and skew are given under Targets.

The gates are the tree's leaves. Before the tree is built, the flops of each
enable are split by place into clusters of at most eight within 120 um, and
each cluster gets its own copy of the gate at its centre, with the same
clock, enable and test enable. A gate drives its cluster itself while the
estimated load stays within 28 fF (2.9 fF a clock pin and 0.17 fF/um of
wire over 1.3 times the cluster's half perimeter), which keeps the edge near
120 ps at the typical corner, against the sign-off's 150 ps. A larger cluster
gets an ``sg13g2_buf_2`` behind its gate, which switches only while the gate
is open. The tree is then built on the root nets only (``clk``, and at the
top ``clk_cfg`` first), with ``sg13g2_buf_4`` on the leaf clusters and the
larger buffers on the trunk, so the builder adds no buffer behind a gate.
A gated flop comes one gate delay after its leaf buffer, and the builder does
not balance that, which the skew figures include. At the top the builder also
leaves the ``clk_cfg`` gate too little lead for the 0.8 ns tree behind it, so
the gate's clock pin is moved up the ``clk`` tree after it is built, a level
at a time, until the configuration flops come no later than the core's
latest register.

Power grid
----------

A lane carries its grid on Metal5, horizontal and also crossing the banks'
Metal4 supply pins, and on TopMetal1, vertical, which carries the lane's
supply pins. The spine has the same two layers. The top adds horizontal
TopMetal2 straps over the whole block, joined to the TopMetal1 of the lanes
and of the spine, and the unit's supply pins are on TopMetal2. TopMetal2
straps wider than 5 um keep 5 um apart wherever they run side by side for
more than 50 um, in rings as well.

The unit's static drop is limited to 3% per rail. The drops of the two levels
add, so the limit is split into 1.5% inside a lane, from its TopMetal1 pins,
and 1.5% in the top, from the unit's TopMetal2 pins to the lanes' pins and
the spine's cells.

As built, the lane's TopMetal1 straps are at a 25.2 um pitch and its Metal5
straps are 1.4 um wide. The top's TopMetal2 straps are 10 um wide at a 40 um
pitch, 10 um apart. The drops estimated at placement, with the timer's default
activity and no clock tree, are 0.30% (VDD) and 0.41% (VSS) in the lane and
0.46% and 0.86% in the top. These are estimates, not the sign-off figures.

Power
-----

The unit must spend at most 35.0 mW a lane and 168.0 mW in all, with the
lanes' own figures, on the workload at the typical corner. The sign-off's
power check runs ``+test=workload`` (a chained ``vadd.vv`` stream at ``vl`` =
128 with the scrubber on) on the routed netlists with extracted parasitics. Each instance's power is split by cell kind, and logic is given
to the registers that its output reaches. Note that the power of a flop's
clock pin is counted with the flops, and that of a clock net with the buffer
or gate that drives it. The measured figures are given under Targets.

Measures
~~~~~~~~

Each measure below keeps still a register or logic whose value the workload
does not use, or gives the clock network no more gates and leaf buffers than
its flops need. The measures were chosen from the power check's breakdown of
release 1.2 (run 022, 39.37 mW a lane and 188.87 mW for the unit), and each
saving is estimated against it for the unit from the workload's activity,
counted once against the figure that it removes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - Measure
     - Design
     - Saving
     - Cost and test
   * - P-MAC: multiplier operand isolation
     - The MAC's factors and addend are held at zero unless EX1 holds a
       multiply. The isolation has a register of its own (``x1_multiply``),
       loaded beside the operation, and EX2 compares its copy with the
       operation's multiply bit. A difference fails the element at CK like
       an operand recheck, so it is replayed. The residues into the
       prediction, the ALU and the operand recheck are not touched.
     - 3.0 mW a lane, 12.0 mW
     - 96 AND gates, two flops and a compare. One gate delay on the EX1
       multiplier path, which had 0.40 ns of setup slack. The compare is
       needed because a product of zero has residue 0, so an isolation
       closed by an upset passes the residue check whenever a factor is
       divisible by 3.
   * - P-RES: result registers load with an output
     - A lane's ``res_data`` loads only with ``res_valid``'s own condition
       (an output element in CM), and the spine's ``res_data_q`` of each
       lane only with that lane's ``res_valid``.
     - 0.2 mW a lane, 1.2 mW in the spine, 2.0 mW
     - 16 more gates in the spine. The spine reads ``res_data_q`` only
       beside ``res_valid_q`` (store beats and the scalar return).
   * - P-OPC: operand C loads only when used
     - ``x1_c`` loads only for an element that reads C, and ``x2_c`` only
       behind such an element.
     - 0.5 mW a lane, 2.0 mW
     - Enable logic only. C is read only where ``x1_use_c`` and
       ``x2_check_c`` say so, and the poison and recheck terms are gated by
       the same bits.
   * - P-GRAIN: gates of up to eight flops
     - Synthesis puts up to eight flops behind a gate, the kit's fanout limit,
       in place of four or five.
     - about 200 of 510 gates a lane (0.9 mW) and 450 of 1,247 in the spine
       (1.1 mW), 4.7 mW
     - A gate's output then carries eight clock pins. The slew at them is
       read by the clock slew script at every corner (limit 0.5 ns).
   * - P-LEAF: gates as the tree's leaves
     - Before the tree is built, each enable's flops are split by place into
       clusters of at most eight within a span of 120 um, and each cluster
       gets a copy of the gate at its centre. A gate drives its cluster
       itself up to an estimated 28 fF, about 120 ps at the typical corner.
       A larger cluster gets an ``sg13g2_buf_2`` behind its gate, which
       switches only while the gate is open. The tree is then built on the
       root nets only (``clk`` and, at the top, the ``clk_cfg`` gate's
       output), so the builder puts no buffer behind a gate.
     - 1.2 mW a lane, 0.35 mW in the spine, 5.2 mW, less the copied gates
     - Gated flops lose a buffer delay and are not balanced against the
       others by the builder, which the skew, hold and read path figures
       show. The copies cost about 4 uW each, since a gate's clock pin
       switches in every cycle.
   * - P-SIZE: smaller leaf buffers
     - Leaf clusters are driven by ``sg13g2_buf_4``, and the builder sizes
       them for its slew aim of 0.22 ns at register pins. The trunk keeps the
       larger buffers and its double-width rule.
     - 0.45 mW a lane, 1.1 mW in the spine, 2.9 mW, where clusters need not
       be split
     - Slower edges, smaller clusters where the buffer is weaker, and a
       longer insertion, within 0.5 ns of slew and 5.1 ns of insertion.
   * - P-RECOVER: sizing after repair
     - Once setup is repaired, cells on paths with spare slack are made
       smaller down to a setup margin of 0.4 ns, which leaves room for the
       routed wires. Hold repair follows, since a smaller cell lightens its
       driver and can speed a hold path beside it.
     - about 4% of the logic that still switches after P-MAC, 1.3 mW
     - Setup slack is spent down to the margin.

The savings are those of the workload. P-MAC saves nothing in a multiply
stream, P-OPC nothing in a multiply-add stream and P-RES nothing in a store
stream, while the clock measures hold in any stream. The spine's
``res_data_q`` keeps a multiplexer and a free-running clock, because its
enable comes from the lanes' ports, which synthesis does not time. Its saving
is in the store buffers behind it, whose words change only with an output.

The banks need no measure. Under the workload a bank is enabled in 68% of the
cycles, for two reads a frame for operands A and B (45%) and one write (23%).
Slot 2 is read only for operand C or for a scrub row, and the scrubber reads
one row in 64 cycles, so no bank read goes unused. The spine's other
free-running registers have no measure either. The largest groups are the
event counters' pending sums in ``u_csr`` (192 flops, 1.09 mW in the
breakdown), which move with the commits, and the load/store unit's read and
write data registers (424 flops, 2.39 mW).

None of the measures changes what is seen at the ports, the registers or
their cycle timing. In the scan modes every gate is held open by its test
enable, and the isolation gates are ordinary logic on the chains' capture
paths.

Spare cells
-----------

Both levels carry spare cells, so that a later change can be made in the
metal and via layers alone, and the revision byte of ID comes from tie cells
that such a change can swap.

Mix
~~~

The changes that we expect in this design are small: a new status or enable
bit with its write, clear and read terms, one more term in an interrupt or
hold condition, a signal inverted, gated or delayed, or a register bit moved.
A new status bit, for instance, needs a flop, an AND-OR for its set and
clear, an AND for each read term, an OR into the read path and one into the
interrupt. Each group therefore holds one of each of the following, 14 cells
and 185.07 um2:

============ ==================== =========================================
Kind         Cell                 Serves as
============ ==================== =========================================
``nand2``    ``sg13g2_nand2_1``   AND with an inverter, NAND, OR of inverted
                                  inputs
``nor2``     ``sg13g2_nor2_1``    OR with an inverter, NOR, AND of inverted
                                  inputs
``inv``      ``sg13g2_inv_1``     inversion
``a21oi``    ``sg13g2_a21oi_1``   AND-OR, such as a set and hold term
``o21ai``    ``sg13g2_o21ai_1``   OR-AND, such as a clear with a reset
``xor2``     ``sg13g2_xor2_1``    parity, compare, conditional inversion
``mux2``     ``sg13g2_mux2_1``    register enable, select
``buf2``     ``sg13g2_buf_2``     delay for hold, short repeater
``buf4``     ``sg13g2_buf_4``     repeater for a long ECO wire
``flop``     ``sg13g2_sdfrbpq_1`` register on ``clk``, scan flop like every
                                  flop of the design
``diode``    ``sg13g2_antennanp`` antenna diode for a rerouted net
``tielo0``,  ``sg13g2_tielo``     tie-low for the spares' inputs, eight on
``tielo1``                        each, and for the inputs that a used spare
                                  leaves over
``tiehi``    ``sg13g2_tiehi``     tie-high for the flops' reset pins and
                                  the three or four inputs past sixteen
============ ==================== =========================================

The design's registers all reset synchronously, so every flop's reset pin is
tied high and a reset is logic in front of D. A spare flop is the same: its
reset pin stays on the tie-high cell, and a flop that comes into use takes its
reset through one of the gates. At the top, the four groups among the
configuration registers carry a second flop (``flop_cfg``) on ``clk_cfg``.

Spread
~~~~~~

A spare is only useful if its wires to the change stay short enough for the
weakest spare to drive them. The weakest output is the ``o21ai_1`` pull-up.
Driven by another spare (0.7 ns input slew), its transition at the slow corner
(1.08 V, 125 C) reaches 0.9 ns at 54.5 fF, which leaves a quarter of the
sign-off's 1.2 ns slew limit for a route that detours. An ECO net usually
feeds one or two spare inputs, 10.6 fF at most (two ``xor2`` inputs), and
Metal2 and Metal3 carry 0.173 fF/um, so the spare can drive 254 um of wire.
Every point of a level's rows must therefore lie within 250 um (Manhattan) of
a group, so that the nearest group is one such wire away from any logic. At
that load a spare takes 1.1 ns with the aging derate, so a chain of three
spares at full reach fits in half of the 7.518 ns core cycle. A longer wire
goes through the group's ``buf4``, which drives 3 mm at the same slew.

Groups are first planned at the middle of squares of at most 230 um on a side
over the core. A group goes to the row spot nearest its point, and a square
whose rows all lie outside it gets none. Where a row point is then more than
230 um from every planned group, a group is added at the spot nearest it. The
20 um between those 230 um and the 250 um reach is left for legalization,
which spreads a group over three or four rows, so the final layout is held to
250 um. No group goes into a macro's halo (no rows there) or into a channel,
a gap of less than 80 um between two macros, taken 15 um past their ends. The
channels are the pin channels between a lane's banks and the gap between the
two load-buffer macros of a stack. Their rows carry the macros' pin logic and
routes, so a change there is reached from the group at the channel's mouth
through its ``buf4``. Channel rows are held to 1,000 um from a group, which
the ``buf4`` drives at 0.3 ns of slew. The bank channels of a lane come to
560 um at most, and the top's to 332 um.

Groups are denser where changes are likeliest. The configuration registers
get four more groups, one in each quarter of the box of ``u_csr``'s flops,
and the scheduler, the issue queue and dispatch one each at the mean place of
their flops. In a lane, the frame sequencer (``frame_*``) and the check stage
(``x3_*``) get one each.

============ ======== ============== ============== ===============
Level        Groups   Spares         Share of the   Farthest row
                                     level's cells  point
============ ======== ============== ============== ===============
vpu_lane     23       322            1.33%          226.6 um
vpu          49       690            1.54%          232.9 um
============ ======== ============== ============== ===============

The figures are those of run 028. The spares are counted as cells, and the
floorplans size both outlines with them (see Sizes).

Clocks and scan
~~~~~~~~~~~~~~~

Each spare flop's clock pin is on its clock's root net from the start, so the
tree builder balances it with the other sinks, and a change that uses it
touches no clock net. Every spare flop is a scan flop, stitched by place into
the chains like the others, so the unit stays full scan after any change that
uses spares, with the chain lengths of Modes and scan. A spare flop's data
pin is on its group's tie-high net, which takes the tied pins past sixteen,
so it shifts and captures like a register that holds 1.

Names and queries
~~~~~~~~~~~~~~~~~

A group is ``spare_g<NN>``, numbered from the grid's south-west corner, and
its cells are ``spare_g<NN>_<kind>`` with the kinds above. The tie nets are
``spare_g<NN>_low0``, ``spare_g<NN>_low1`` and ``spare_g<NN>_high``. A script
finds every spare by the pattern ``spare_g*``, a kind by ``spare_g*_mux2``,
and a group's place as the mean of its cells. Each build lists the groups in
``reports/spares.txt``.

In the base layout every input of a logic spare and every spare flop's data
pin is on one of its group's three tie nets, eight pins at most on a tie
cell, and the logic spares' outputs are open. The logic spares, the tie cells
and the tie nets are held (dont_touch) from the moment they are placed, so
repair, buffer removal, the tie rebuild and the stitch's sweep of unloaded
cells leave them. The flops are not held, because the tree builder refuses a
held sink, and they have a load in their chain anyway.

Revision
~~~~~~~~

ID bits 7:0 come from ``u_csr.u_revision``, which holds a ``sg13g2_tiehi``
(``g_bit[i].u_high``) and a ``sg13g2_tielo`` (``g_bit[i].u_low``) for each bit
i, both placed and held. The bit's net is on one of them, and the other's
output is open. A metal-only change moves the net to the other cell, so any
revision from 0x00 to 0xFF can be set without new base layers. The RTL sets
0x06, so ID reads 0x4B570006. Synthesis keeps the cells and reads their
outputs as unknown, so the read multiplexer has a real gate for every
revision bit.

Timing budget
-------------

Setup is checked at the slow corner (1.08 V, 125 C). The late derate is 1.05
for variation times 1.07 for aging, 1.1235 on cells and clock nets, and 1.05
on data nets. Early derates are 0.95 and unaged. Hold is checked unaged at the
fast and slow corners with 50 ps of uncertainty. With 0.23 ns of setup
uncertainty a path has 7.518 - 0.23 = 7.29 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Path
     - Aged
     - Note
   * - SRAM read, ``A_CLK`` to ``A_DOUT`` 5.39 ns at 0.35 ns clock slew and
       10 fF (kit Liberty, slow corner), aged 6.06 ns, plus wire and capture
       setup
     - 6.3 ns
     - binding, registers at the pins
   * - EX1, register, bypass mux, 32-bit adder or shifter, result mux
     - about 5.0 ns
     - never split
   * - EC, syndrome, correction and crossbar
     - about 4.5 ns
     -
   * - MAC stage 1, Booth select and compression to two rows
     - about 6.3 ns
     -
   * - lane to spine or spine to lane, about 2.1 mm of buffered wire
     - about 2 ns
     - registers at both ends

The EX1, EC, MAC and crossing figures are estimates. After detailed
placement, at the slow corner with the long-life derates and an ideal clock,
the lane has a worst setup slack of +0.138 ns, on bank 1's SRAM read into its
capture register, which is the path that the table gives as binding. The top
has +0.083 ns. The load-buffer macro takes 5.85 ns from clock to data under
the derate, and its capture registers are held beside its pins for that
reason. Hold and the clock tree are not in these figures, and the sign-off's
are given under Targets.

Each input and output port of both levels is registered next to its pin, so
a port budget leaves the inside of the unit a whole register-to-pin path. The
budgets count from the mean clock arrival at the registers:

=============================== ========== ========== =====================
Port                            Clock      Budget     Left inside
=============================== ========== ========== =====================
``mem_*``                       clk        3.8 ns     3.49 ns
``disp_*``, ``sres_*``          clk        3.4 ns     3.89 ns
``csr_*``                       clk_cfg    6.0 ns     8.81 ns
``cfg_phase``                   clk        6.0 ns     1.29 ns
``irq``                         clk        2.8 ns     4.49 ns
=============================== ========== ========== =====================

Sizes
-----

The sign-off limits carry 28,000 cells for the top and 34,000 for the lane,
twice the first estimates of 14,000 and 17,000 cells. Those figures are a
ceiling on the synthesized netlist and not a planned size. The sign-off's
size check allows one and a half times them, buffers and ties aside, and the
netlists of run 015 hold 28,003 and 18,574 such cells.

The netlists of run 026 hold 19,200 cells with 2,729 flops in the lane and
29,589 cells with 7,687 flops in the top. The layout of run 028 adds the
spare cells of section Spare cells, 322 in a lane and 690 in the top, and both
floorplans size for them (see Floorplan). All counts are standard cells. The
macros come on top of them, four banks in each lane and four load-buffer
macros of 50,490 um2 in the spine, 20 in the unit. The final layout also adds
port buffers, the clock tree, repair buffers, tie cells and antenna diodes,
and its counts leave out fill, decap and tap cells. Utilization is the cell
area over the placement rows, 386,690 / 746,607 um2 in the lane and
863,569 / 1,674,054 um2 in the spine in run 028.

The tables below count the synthesized netlists of run 015 (commit 83aed8a)
by unit. Flops carry the instance prefix of their unit (``u_lsu.``,
``u_issue_queue.`` and so on), and a clock gate goes with the flops that it
clocks. The other gates are unnamed after synthesis, so each is counted with
the unit whose registers it feeds, and a gate that feeds two units goes to the
one with more of its loads. The totals agree with the synthesis reports, which
give 28,996 cells for the top with its four macros and four lane instances, and
19,350 for the lane with its four banks.

========================================= ====== ===== ========================
Top unit                                  Cells  Flops Main storage
========================================= ====== ===== ========================
dispatch                                     551   204 skid buffer, 2 x 96 bits
scalar result FIFO                           670   172 4 x 32 bits
issue queue                                1,034   538 8 entries x 66 bits
frame scheduler                            2,709   455 replay window, 16 frames
                                                       x 15 bits
load/store requests, tags and addresses    2,362   688 4 requests, 8 tags, AR
                                                       and AW registers
load beat pipe                             4,649 1,000 beat registers, 4 read
                                                       bursts
load FIFO, with the four macros            2,065 1,376 8 rows x 4 x 42 bits
load output register and source select     2,551   185 4 x 42 bits
store queues                               1,639 1,096 4 lanes x 8 x 33 bits
write channel                              3,567   611 W register, spare beat,
                                                       4 write bursts
configuration registers and error log      1,597   280
error counters with their pending counts   3,128   384 12 x 32 bits
performance counters                       1,114   225 7 x 32 bits
event collection                             634    72
scrubber                                     314    47
lane port registers                          399   305 lane outputs, injection
reset synchronizers and ``cfg_phase``          5     5
total                                     28,988 7,643
========================================= ====== ===== ========================

The load/store unit and the configuration block hold 22,654 of the top's
cells (78%) and 5,844 of its flops. Nearly all of those flops are data
storage, and each depth follows from a rule of this page:

* Dispatch holds two instructions. ``disp_ready`` comes from a register and
  falls a cycle late, so the second entry takes the instruction sent in that
  cycle, and dispatch still accepts one a cycle.
* The scalar result FIFO has four slots. A ``vmv.x.s`` result comes back
  about 15 cycles after dispatch, and the scheduler sends at most one frame
  every four cycles, so four slots keep a stream of ``vmv.x.s`` at the frame
  rate.
* The issue queue has 8 entries, each with the instruction's ``vl`` and
  scalar operand (see Issue).
* The replay window holds 16 frames. A stream has about four frames between
  command and retirement, and retirement waits for the slowest lane's commit
  point, so the window allows four times that before it holds the scheduler
  back.
* The load/store unit queues four requests. A request stays queued until its
  last address has gone out, and the load buffer holds two loads of 128
  elements, so four requests cover two full-length loads and two more
  instructions behind them before dispatch waits. The facts of each memory
  instruction are kept by tag, one set for each of the eight queue entries.
* Each direction tracks four bursts. An address goes out at most every second
  cycle, so four outstanding bursts cover a memory that answers within eight
  cycles.
* A read beat passes the pin register, the correction stage and the coding
  stage on its way to the load buffer, with a skid register behind the pin
  for the cycle in which a macro read holds the pipe. These 128-bit and
  168-bit registers take about 700 flops.
* The load FIFO has eight rows of four 42-bit words, 1,344 flops. A frame is
  issued only when its whole quad has arrived, and in a stream the next quad's
  four beats arrive while the frame reads the current one, so the FIFO holds
  two quads. The output register takes each lane's word from one of the eight
  FIFO rows or from the lane's macro, and that selection is most of its 2,366
  gates.
* Each lane's store queue holds eight elements of 33 bits, two quads. A store
  frame is granted only when every lane can take its quad, so the next quad
  can be granted while the previous one still waits for its AW handshake and
  its W beats.
* The W channel has an output register and a spare beat behind it, so that
  WREADY only steers multiplexers.
* Each of the six error counters has a 32-bit pending count on the core side
  (see Clocks). Events wait there through a whole configuration reset, and
  the count saturates like the counter. The seven 32-bit performance
  registers are CYCLE, PERF_COMMITS, PERF_FIRST, PERF_LAST, SCRUB_SWEEPS,
  SCRUB_LAST and the length of the sweep in progress.
* The spine registers every lane output once at its pins (``res_*``,
  ``chk_*``, ``cm_*`` and ``ecc_*``), and it registers the injection controls
  on their way to the lanes.

========================================= ====== ===== ========================
Lane unit                                 Cells  Flops Main storage
========================================= ====== ===== ========================
command pin registers and frame control      523   254 command, frame state
load word pin register                        42    42 42 bits
bank address and write data, with banks      948     0
read capture (RD)                            204   168 4 x 42 bits
operand staging and write buffer merge     2,919   546 13 x 42 bits
write buffers (WB)                         2,673   612 4 banks x 3 x 51 bits
ECC correction and crossbar (EC)           1,965   226 3 x 35 bits
ALU, bypass and residue prediction (EX1)   2,143   170 result, residues
multiply-accumulate (EX1 to EX3)           5,240   363 4 x 64 bits, 96 bits
residue check (EX3, CK)                    1,312   118 result, residue
commit and results (CM)                      427   130 commit word, ``res_*``
scrub reports, ECC events and injection      950    98
total                                     19,346 2,727
========================================= ====== ===== ========================

A lane's flops are its pipeline, one register for each stage of the table
under Lane pipeline, and the storage around its banks:

* Each bank's read data is captured in its pin channel with no logic in
  between.
* The twelve words that a frame reads (three operands in four banks) wait in
  staging registers until the EC cycle of their element, which falls in F+5 to
  F+8. Bank 3 keeps one more word, the operand A of the frame's last element,
  because the next frame's A read lands before that element reaches EC.
* The write buffer holds three words a bank, each with its row, a valid bit
  and a mark for a scrub word (see Commit).
* EC writes three corrected operands of 35 bits (data, residue and poison)
  into the EX1 registers.
* The multiplier compresses its 19 rows to four of 64 bits in EX1 and adds
  them in EX2 and EX3. At 5,240 cells it is the lane's largest unit.

Verification
------------

The reference model and the self-checking testbench are written from this
page and *Knotweed-VPU interface*. The testbench runs are:

==================== ===========================================================
Run                  Covers
==================== ===========================================================
+test=workload       at least 16 chained ``vadd.vv`` at ``vl`` = 128 with the
                     scrubber at its default pace, printing
                     ``FIGURE results_per_cycle`` and
                     ``FIGURE scrub_sweep_cycles``
+test=random         random legal streams against the model, seeds 1 and 2
+test=memory         unit-stride and strided accesses at all base offsets,
                     4 KB crossings, memory ECC, loads held by the buffer's
                     reservation, streamed loads printing
                     ``FIGURE load_results_per_cycle``, and two streamed
                     loads at each of the 64 phases of the scrub pace; then
                     (``+then=streams``) batches of 16 streamed loads at
                     SCRUB_PACE 4 and of stores at SCRUB_PACE 64, 10 down to
                     5, and 4, after 0 to 8 idle cycles, printing
                     ``FIGURE stream_load_cycles`` and
                     ``FIGURE stream_store_cycles``
+test=chain          producer-consumer distances from one to six frames; then
                     (``+then=streamed_sweeps``) SCRUB_LAST of three sweeps
                     timed wholly inside a ``vse32.v`` stream from a memory
                     that answers at once and inside a ``vle32.v`` stream
                     with RVALID in 40% of cycles, at SCRUB_PACE 4, printing
                     ``FIGURE streamed_store_sweep_cycles`` and
                     ``FIGURE streamed_load_sweep_cycles``
+test=corners        all operations on corner operands, with no replay allowed;
                     then (``+then=stalled_sweeps``) SCRUB_SWEEPS over 12,288
                     cycles at SCRUB_PACE 4 while the memory holds RVALID low
                     under a ``vle32.v`` and WREADY low under four
                     ``vse32.v``, printing ``FIGURE stalled_load_sweeps`` and
                     ``FIGURE stalled_store_sweeps``
+test=faults         residue faults at each bank of each lane, two lanes failing
                     adjacent banks, store order under replay, reissue to
                     healthy lanes
+test=ecc            register-file ECC, poison, scrub correction, event counts;
                     then (``+then=scrub_rewind``) scrub write-backs at
                     SCRUB_PACE 4 under a stream with a rewind after each
                     counted replay
+test=hardfault      three failures, the drain frames, the memory port drain,
                     CTRL.RESUME, and store streams cut by a stuck lane
+test=resets         each reset alone and both, at the minimum length, in
                     mid-traffic and in each cycle of a hand-off
+test=order          beat rotation, short vectors, load and store order; then
                     (``+then=ecc_counts``) several register-file words found
                     in one cycle, by the scrubber and as operands, and the
                     logged row of operands B and C
+test=operand        operand upsets after EC; then (``+then=replay_rounds``)
                     rounds of residue faults in three or four lanes a few
                     cycles apart under a stream with loads and stores
+test=ce_limit       IRQ_STATUS.CE_LIMIT against the counters; then
                     (``+then=sweep_done``) IRQ_STATUS.SWEEP_DONE at each
                     sweep, its write-one clear and both resets
==================== ===========================================================

Three formal proofs stand beside the bench, for what no bench run can reach.
``make limit-proof`` proves the set condition of IRQ_STATUS.CE_LIMIT against
the interface's rule over every register value, and ``make isolation-proof``
proves that an upset of the multiplier's isolation register, in EX1 or its
EX2 copy, fails that element at CK so that it is replayed. ``make
sweep-proof`` proves IRQ_STATUS.SWEEP_DONE, its enable and ``irq`` against
the interface's rules from every register state, SCRUB_SWEEPS at saturation
and a sweep lost in a core reset among them. Each has bad cases that must fail
(for the last, a sweep taken up at saturation and a clear that wins over a
set), and all of them run in CI.

Assertions in the RTL hold the replay latency (the rewind frame on the
spine's command register in the cycle after the report, and the failing
element in EX1 within five cycles of the frame that brings it reaching the
lane) and the depth of the write buffer.

All twelve runs pass on the RTL. The workload run measures 4.0 results a
cycle and a first sweep of 16,650 cycles, counted from the release of the
core reset, and the streamed loads of the memory run reach 4.0 results a
cycle in steady state. At SCRUB_PACE 4 a batch of 16 streamed loads takes
513 cycles for its 2,048 results at every phase. A batch of 16 stores takes
1,205 cycles at SCRUB_PACE 64 and 10, and at most 1,211, 1,228, 1,220,
1,218, 1,263 and 1,267 cycles at SCRUB_PACE 9 down to 4, where the bench
allows 64 cycles more than at the default pace. While the memory holds
RVALID or WREADY low, SCRUB_SWEEPS rises by 12 in 12,288 cycles at
SCRUB_PACE 4, the twelve sweeps that the pace gives. Sweeps timed inside the
store stream take 1,020 to 1,032 cycles, and inside the load stream with
RVALID in 40% of cycles 1,018 to 1,028, where the pace gives 1,024 and the
bench allows 1,012 to 1,036.

The replay protocol and the lane's commit pipeline were model-checked in
Murphi, as described in *Protocol models*. Each of the following rules closes
a fault that the models found, and each is part of this page:

* The spine takes no second rewind for an element that the frame in progress
  already carries. Such a rewind would strand the lane that failed first (see
  Replay).
* An operand snoops commits until EX1, because a read two frames after its
  producer misses both the write buffer and the bypass (see Forwarding).
* A scrub write-back is also dropped for a commit that was waiting in the
  write buffer at the scrub read (see Scrubber).
* The lane refuses the elements of a frame that a rewind frame cuts short.
  Otherwise an early rewind frame makes two elements meet in one EX1 cycle
  (see Replay).
* The write buffer holds three words a bank. Two words overflow when a stolen
  frame and a rewind each take a slot 3 close together (see Commit).

The replay model does not check timing, so the 10-cycle latency rests on the
table under Replay, the assertion and the faults run. Each counterexample is a
testbench case.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 32 20 26

   * - Target
     - Value
     - Checked by
     - Measured so far
   * - core clock
     - 133 MHz (7.518 ns), ``clk_cfg`` at half, shift at 20 MHz
     - sign-off timing
     - 7.518 ns in every run
   * - setup
     - slow corner, 1.08 V, 125 C, 7% aging derate on late cell and clock
       delays, 0.23 ns uncertainty
     - sign-off timing
     - +0.258 ns lane, +0.021 ns top, +0.148 ns flat (run 037)
   * - hold
     - unaged at the fast and slow corners, 50 ps uncertainty
     - sign-off timing
     - +0.008 ns lane, +0.107 ns top, +0.008 ns flat (run 037)
   * - port budgets
     - as in the table under Timing budget
     - sign-off timing
     - met in every mode and corner (run 037)
   * - maximum transition
     - 1.2 ns on signal nets, 0.5 ns on clock nets
     - sign-off, clock slew script
     - met; clock tree pins at most 0.314 ns lane and 0.401 ns unit (run 037)
   * - clock insertion
     - at most 5.1 ns from the ``clk`` pin
     - flat insertion script
     - 2.474 ns over every register of the unit (run 037)
   * - clock skew
     - at most 0.7 ns
     - flat insertion script
     - 0.512 ns (run 037)
   * - clock trunks
     - Metal4 and Metal5 at twice the minimum width, 100% outside pin access
     - trunk report
     - 100% lane and top (run 037)
   * - partition utilization
     - 52%
     - utilization report
     - 51.7% lane and 51.5% spine over the placement rows (run 037)
   * - channels between partitions
     - at most 40 um
     - floorplan check
     - 39.84 um (run 001)
   * - static IR drop
     - 3% per rail, 1.5% in each level
     - sign-off
     - 0.053% lane, 0.032% top (run 037)
   * - TopMetal2 spacing
     - 5 um beside straps wider than 5 um over 50 um
     - spacing script
     - no pair under the spacing, closest 10 um (run 037)
   * - throughput
     - 4 element results a cycle on chained ``vadd.vv`` at ``vl`` = 128
     - +test=workload
     - 4.0
   * - scrub sweep
     - at most 20,000 cycles under that load
     - +test=workload
     - 16,650 cycles
   * - replay latency
     - at most 10 cycles from the mismatch to the first replayed element in
       EX1
     - RTL assertion, +test=faults
     - 9 cycles, assertions hold in every run
   * - scan
     - chains of at most 500 flops, 49 chains
     - scan shift simulation
     - 49 chains, the longest 457 flops (run 037)
   * - workload power
     - at most 35.0 mW a lane and 168.0 mW for the unit, typical corner
     - sign-off power check and goals
     - 32.72 mW a lane, 157.27 mW for the unit (run 037)
   * - spare cells
     - 1% to 2% of each level's cells, every row point within 250 um of a
       group (channel rows 1,000 um)
     - spare check
     - 1.34% lane, 1.53% top; 231.5 um and 240.1 um, channels 573.9 um and
       333.7 um (run 037)
