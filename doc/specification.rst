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
     - 16 entries (8 to 24 allowed, set from the first synthesis). An entry is
       freed once all four lanes have committed its last element.
   * -
     - chaining scoreboard
     - per register, the producing entry and its quads issued and committed
   * -
     - frame scheduler
     - one frame command every four cycles to all four lanes, sequence
       numbers, the replay window of up to 64 frames, rewind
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
       one decoder for scrub reads
   * -
     - crossbar and bypass
     - routes each bank word to operand A, B or C, forwarding from the write
       buffer, commits and later stages
   * -
     - ALU
     - 32-bit add, logic, shift and compare with residue prediction
   * -
     - multiply-accumulate
     - 32x32 radix-4 Booth multiplier and accumulator in three stages, with
       residue prediction
   * -
     - checker and commit
     - residue compare, operand recheck, in-order commit, write buffer,
       acceptance of the next expected element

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

Lane pipeline
-------------

============== ==============================================================
Stage          Work
============== ==============================================================
IS             pin command register, drives the bank address pins directly
RD             SRAM access, read data captured in registers in the bank's pin
               channel with no logic in between
EC             SEC-DED correction of the element's three operands, crossbar,
               choice between bank, write buffer and snooped commit
EX1            bypass mux, 32-bit ALU and predicted residue of its result (one
               cycle, never split), operand residue trees, MAC stage 1
EX2, EX3       MAC stages 2 and 3, operand residue recheck in EX2, ALU results
               ride along
CK             residue of the result from its bits against the prediction,
               SEC-DED encode
CM             in-order commit into the write buffer, store data and scalar
               results leave on ``res_*``
WB             bank write in the next free write slot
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
amount. We close it in two ways. In EX1 a residue tree reads each operand
as the ALU and multiplier see it, after the bypass mux, and EX2
compares those residues with the ones carried with the operands. The min and
max comparator is also duplicated, the two must agree, and the second one
steers the predicted residue. A mismatch in either check fails the element at
CK like a result mismatch.

A result computed from a poisoned operand is poisoned. The residue carried
with a poisoned operand cannot be trusted, so both checks are skipped for a
poisoned element. It commits without replay and keeps its poison in the
register file and on ``res_poison``. Without this, one uncorrectable word
would fail three times and end in a hard fault.

Commit
------

Elements commit in order within a lane. An element commits in CM once its
check has passed, and because its chain sources are older elements of the
same lane, their checks have passed by then as well. No register write and no
store element can therefore leave the lane before the checks that it depends
on. A failed check squashes the failing element and all younger uncommitted
elements of that lane, and removes them from the bypass. The other lanes go
on committing.

A committed word goes into the write buffer and reaches its bank in the next
free write slot. Commits arrive at one word a frame for each bank, so each
slot 3 that a bank loses, to a rewind that abandons it or to a scrub
write-back, leaves one more word waiting. The buffer holds three words a bank,
which covers both losses close together. Each lane reports its commit point
on ``cm_seq`` and ``cm_bank`` each cycle, and the spine frees queue entries,
load-buffer entries and store beats from the four commit points.

Forwarding
----------

A result reaches its bank some cycles after its commit, and a consumer can
read its operand before the producer has even been checked. Three paths
cover the gap:

* A read takes a matching word that is still in the write buffer, the newest
  if there are several, in place of the bank's. The match is made beside the
  SRAM data path and the choice in EC, so read data still goes straight into
  its capture registers.
* From its RD cycle to its EC cycle, a captured operand compares its bank
  and row with each commit and takes the committed word. When several match,
  the newest wins, which is the last one because commits are in order.
* In EX1 the bypass mux takes the result of an older element of the same
  bank and row that is in EX2, EX3, CK or CM, the nearest first.

Together these serve any distance. Let a producer enter EX1 d cycles before
its consumer (d is at least 1). If d is 4 or less, the producer is in stage
EX1 + d during the consumer's EX1, which is EX2, EX3, CK or CM, so the bypass
has it. If d is 5 or more, the producer committed (CM is EX1 + 4) by the
consumer's EC cycle at the latest. It committed either before the consumer's
read, and then it is in the bank or the write buffer, or after it, and then
the snoop takes it. Because dependent elements are at least a frame apart, d
is at least four in practice, and the bypass uses only its CM source. After a
rewind frame with ``cmd_first_bank`` above 0, d can be 5 to 7 for the next
frame, since the reissued elements enter EX1 early in their frame, and the
snoop covers those. The EX2, EX3 and CK sources keep the rule true for any
spacing.

Example. Take ``vsetvli`` with ``vl`` = 32, then ``vadd.vv v1, v2, v3`` and
``vadd.vv v4, v1, v5``. Each instruction has two quads a lane, so the frames
are issued at cycles 0 and 4 for the first instruction and 8 and 12 for the
second. The consumer's quad 0 is two frames behind the producer's quad 0. It
reads v1 as operand A in slot 0 at cycle 9, with RD at 10. The producer's
bank b commits at 10 + b and, with writes in slot 3 only, is written at 12
(banks 0 and 1) or 16 (banks 2 and 3). The consumer's bank b is in EC at
13 + b and EX1 at 14 + b.

==== =============== ============= ============ =================================
Bank Producer CM     Consumer RD   Consumer EC  Path
==== =============== ============= ============ =================================
0    10              10            13           snoop
1    11              10            14           snoop
2    12              10            15           snoop
3    13              10            16           snoop
==== =============== ============= ============ =================================

None of these words was in the bank or the write buffer at the read, and by
the consumer's EX1 each producer has left CM. Without the snoop the consumer
would add the old v1, with a valid code and residue, and commit a wrong sum
silently. Other distances, for operand A in the same kind of stream:

============== ================ ================ ================ ================
Distance       Bank 0           Bank 1           Bank 2           Bank 3
============== ================ ================ ================ ================
1 frame        bypass from CM   bypass from CM   bypass from CM   bypass from CM
2 frames       snoop            snoop            snoop            snoop
3 frames       bank             bank             write buffer     write buffer
4 or more      bank             bank             bank             bank
============== ================ ================ ================ ================

Operands B and C are read one and two cycles later than A, so some of these
cases move from the snoop to the write buffer, and a write made early in a
free read slot moves a case from the write buffer to the bank. All are
still served by the argument above. The commit pipeline, with these paths
and the scrub write-back, is model-checked cycle by cycle, as described in
*Protocol models*.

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

A rewind frame can reach a lane while the elements of the frame before it are
still waiting for EX1, and the reissued elements would then meet them in the
same EX1 cycle. A lane therefore drops every element that has not yet entered
EX1 when a frame command arrives before the previous frame's four slots have
ended. All of them are younger than the failing element, so the reissue
brings them again. This adds a case to the acceptance rule of the interface,
which refuses only elements whose reads were abandoned.

When the same (seq, bank) fails for the third time with no other rewind in
between, the spine does not rewind. It enters the hard-fault state, logs kind
5 and raises HARD_FAULT. It stops issuing, discards the queue and holds
``disp_ready`` low. The lanes are brought back to one common point by
reissuing the frames in flight with ``cmd_vl`` = 0 and a plain ``vadd``, so
all their elements are inactive and commit at once without a check. The
memory port is drained. Each write burst whose address was accepted gets its
remaining beats with WSTRB = 0 and a correct WLAST, all write responses are
taken, the read data still owed is taken and discarded, and no new address is
sent. A burst left open would hang the fabric. CTRL.RESUME is accepted once
the port is idle.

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

Loads. Each R beat is registered at the pin, and each of its four words is
checked and corrected with its memory check bits (*Knotweed-VPU interface*,
section Memory access). The word then gets its residue and register-file code
and becomes a 42-bit ``ld_word`` for its lane. A flop FIFO of eight beats
behind the read register feeds the lanes at one beat a cycle, which is one
element a lane a cycle and so keeps up with the frame. Each beat is also
written into the load buffer, where each lane's macro is addressed by the
lane's element index. An entry holds element j of one load in all four lanes,
so the 64 entries hold two loads of 128 elements whatever their alignment.

The buffer is read only for a replay, which needs the ``ld_word`` of a
reissued frame again, and for a backlog that overflowed the FIFO. RREADY is
held low while a backlog drains. In a streamed load each single-port macro
then sees one write a cycle and no read, so back-to-back loads run at four
results a cycle. A read is issued
only once its buffer entries are reserved, and an entry is freed when all
four lanes have committed its element.

Stores. Store elements leave the lanes at commit on ``res_*``, each lane in
its commit order. The store buffer assembles beats, and a beat goes out
when it is the oldest owed and all its active elements have arrived, with
WSTRB set for those elements only. During a replay the healthy lanes keep
committing younger stores. The buffer holds those until the replayed element
arrives, which keeps memory in program order. It covers about eight elements
a lane of skew, and asks the frame scheduler to stall beyond that.

Ordering. A load is not sent while an older store still owes a write
response. A store after a load needs no wait. In each lane its elements commit
after all elements of the load, so the load's data has returned before the
store's first beat is complete.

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
rewind always goes ahead of a stolen frame.

A word with a single error is counted and written back corrected in a free
write slot. The write-back is dropped when any write from the write buffer
reaches the same word after the scrub read. Note that this includes a commit
made before the read but still waiting in the buffer, which the bank did not
yet hold when the scrubber read it. A scrub therefore cannot overwrite newer
data with older. A word with a double error is reported on ``ecc_ue`` (kind 1
in the log) and left as it is. The next instruction that reads it gets a
poisoned operand.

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
the west end beside the configuration block, on a branch of the spine's clock
trunk, so that the enable comes straight from the ``cfg_phase`` register and
``clk_cfg`` stays local.

Both clocks come from one source, and every ``clk_cfg`` edge is also a
``clk`` edge. Paths between the two are therefore timed as ordinary paths of
one ``clk`` period, with no synchronizer and no timing exception.

The only care needed is with events. An error can be raised on a ``clk`` edge
that is not a ``clk_cfg`` edge, and twelve correctors can report in the same
cycle. The core side adds each cycle's events into a pending count for each
counter and holds it. The configuration side takes the pending count at its
next edge and adds it, and the core side subtracts what was taken, so no event
is lost or counted twice. Write-one actions go the other way as pulses of one
``clk`` cycle.

Clock gating is used throughout. Synthesis infers the gates from register
enables, and all gates are held open in test mode. A synchronous reset is
written ahead of the enable, so an inferred gate opens while reset is held
and the gated registers see their reset.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each is sampled on ``clk`` through a two-stage synchronizer for assertion as
well as release, and the logic behind it is reset synchronously. A reset
therefore takes effect on the third ``clk`` edge that samples it low, and the
lanes, which register their reset once more, on the fourth. A flop that is
read by the other domain has a synchronous reset, so a reset of one domain
cannot change a value that the other domain is sampling in the middle of a
cycle.

================ ===============================================================
Reset            What it does inside
================ ===============================================================
``rst_n`` alone  Clears the queue, scoreboard, frame scheduler, lanes,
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
vpu_lane, each     8      about 2,500      about 310    lane ``scan_in[7:0]``
vpu, own flops     10     3,500 to 4,100   at most 450  ``scan_in[9:0]``
unit               42     about 14,000                  ``scan_in[41:0]``
================== ====== ================ ============ ========================

Chain 10 + 8 l + k of the unit is chain k of lane l. The top's chain count
follows its flop count at 450 a chain, which leaves 10% below the limit for
flops added in layout. 3,500 flops need eight chains, and a 24-entry queue
adds about 580 flops, which makes ten. One scan load of the longest chain
takes 450 cycles, 22.5 us at 20 MHz.

Floorplan
---------

::

   +------------------------------------------------------------------------+
   | lane 0          | lane 1          | lane 2          | lane 3           |
   | banks           | banks           | banks           | banks            |
   | datapath        | datapath        | datapath        | datapath         |  1,260 um
   | ports, south    | ports, south    | ports, south    | ports, south     |
   |                                                                        |
   | csr       issue, scoreboard, frame scheduler, scrubber            scan |
   | dispatch     [LB0 LB1]            LSU            [LB2 LB3]              |  310 um
   +---------------------------- mem port, clk -----------------------------+
                           about 3,360 x 1,650 um

The outline follows the data flow. Everything that a lane exchanges with the
spine leaves through the lane's south edge, straight down into the spine
logic below it. The memory port and the clock enter at the middle of the
south edge, between the two load-buffer stacks. Dispatch, the configuration
port and the interrupt are on the west edge, next to the configuration block
and the dispatch skid buffer, and the scan ports are on the east edge.

The sizes are derived from the lane:

==================================== =================================== ============
Item                                 Derivation                          Size
==================================== =================================== ============
bank macro                           kit LEF, 596.48 x 118.78 um         70,850 um2
bank with 10 um halo                 616.48 x 138.78 um                  85,555 um2
lane core area                       340,000 / 0.52 + 4 x 85,555         996,066 um2
lane width                           bank with halo, 170 um side channel 790 um
lane height                          996,066 / 790                       1,260 um
die width                            40 + 4 x 790 + 3 x 40 + 40          3,360 um
die height                           40 + 1,260 + 40 + 310               1,650 um
aspect                               3,360 / 1,650                       2.04 to 1
==================================== =================================== ============

Inside a lane the four banks are stacked in the north part, all R0, so their
pins face south. Each has a pin channel of about 35 um under its pin edge for
the read capture and write registers, which keeps the SRAM read path free of
wire. The stack takes 4 x (118.78 + 35) = 615 um. A side channel of about
170 um carries the bank buses down to the datapath, which fills the lower
645 um next to the ports. The lane's 256 ports sit on its south edge, with
``clk`` in the middle.

The spine runs along the south edge. The four load-buffer macros (784.48 x
64.36 um each) form two stacks of two, one on each side of the 300 um memory
port window. Both macros of a stack are mirrored (MX) so that their pins face
north, the lower one's into a 60 um channel between the two and the upper
one's into the spine logic. A stack is 2 x 64.36 + 60 + 20 = 209 um tall in
the 310 um spine, and the two stacks with the window span 2 x 804.48 + 300 =
1,909 um. Issue, scoreboard, frame scheduler and scrubber sit in the middle,
under the lanes' ports. Banks and load-buffer macros are not rotated by 90
degrees.

========== ===================================================== ========
Edge       Ports                                                 Pins
========== ===================================================== ========
south      ``mem_*``, ``clk``, ``rst_n`` in a 300 um window       430
west       ``disp_*``, ``sres_*``, ``csr_*``, ``cfg_rst_n``,      241
           ``cfg_phase``, ``irq``
east       ``scan_*``, ``test_mode``                             86
========== ===================================================== ========

The 430 south pins fit on about 1,250 vertical tracks of Metal2 and Metal4
(0.48 um pitch) in the window. Signals route on Metal1 to Metal5 at both
levels, and the channels between lanes are plain 40 um channels.

Clock tree
----------

The tree starts at the ``clk`` pin and runs as a trunk along the spine, with
taps to each lane's ``clk`` pin, to the load-buffer macros and to the spine's
own sinks. Inside a lane a trunk runs north from the pin, with branches to
the bank pin channels and to the datapath. Each trunk net, from the root to
the last buffer level before the flops, is routed on Metal4 and Metal5 at
0.40 um, twice the minimum width. The top balances its sinks to the
lanes' insertion.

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
help the read path. These figures are estimates until the first clock tree.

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

All figures but the SRAM's are estimates until the first synthesis.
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

============= ========= ======== ============ ========================================
Level         Cells     Flops    Cell area    Macros
============= ========= ======== ============ ========================================
vpu_lane      17,000    2,500    340,000 um2  4 banks of 70,850 um2
vpu (own)     14,000    3,500    300,000 um2  4 load-buffer macros of 50,490 um2
unit          82,000    13,500                20 macros
============= ========= ======== ============ ========================================

Utilization is the cell area over the core less the macros and their 10 um
halos. For the lane that is 340,000 / (995,400 - 342,220) = 52%, with
995,400 um2 = 790 x 1,260 um. The spine's strip of 3,360 x 310 um less its
four macros with halos leaves 770,000 um2 for 300,000 um2 of cells, about
39%, which gives the wide spine room for its buffers. All these figures are
estimates. They are set again from the first synthesis. If a level's cell
count is off its estimate, the queue depth moves within 8 to 24, and the
planned size is then corrected rather than padded or cut.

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
                     4 KB crossings, memory ECC, streamed loads
+test=chain          producer-consumer distances from one to six frames
+test=corners        all operations on corner operands, with no replay allowed
+test=faults         residue faults at each bank of each lane, two lanes failing
                     adjacent banks, store order under replay, reissue to
                     healthy lanes
+test=ecc            register-file ECC, poison, scrub correction, event counts
+test=hardfault      three failures, the memory port drain, CTRL.RESUME
+test=resets         each reset alone and both, at the minimum length, in
                     mid-traffic and in each cycle of a hand-off
+test=order          beat rotation, short vectors, load and store order
+test=operand        operand upsets after EC
==================== ===========================================================

The replay latency is also held by an assertion in the RTL.

The replay protocol and the lane's commit pipeline were model-checked in
Murphi before their RTL was written, as described in *Protocol models*. The
models found these faults in the rules as first written, and each fix is part
of this page:

* A second rewind for an element that the frame in progress already carries
  strands the lane that failed first (see Replay).
* An operand read two frames after its producer misses both the write buffer
  and the bypass unless it snoops commits until EX1 (see Forwarding).
* A scrub write-back must also be dropped for a commit that was waiting in the
  write buffer at the scrub read (see Scrubber).
* A rewind frame that arrives early makes two elements meet in one EX1 cycle
  unless the lane drops the elements still waiting (see Replay).
* A write buffer of two words a bank overflows when a stolen frame and a
  rewind each take a slot 3 close together (see Commit).

The replay model does not check timing, so the 10-cycle latency rests on the
table under Replay, the assertion and the faults run. Each counterexample is a
testbench case.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Value
     - Checked by
   * - core clock
     - 133 MHz (7.518 ns), ``clk_cfg`` at half, shift at 20 MHz
     - sign-off timing
   * - setup
     - slow corner, 1.08 V, 125 C, 7% aging derate on late cell and clock
       delays, 0.23 ns uncertainty
     - sign-off timing
   * - hold
     - unaged at the fast and slow corners, 50 ps uncertainty
     - sign-off timing
   * - port budgets
     - as in the table under Timing budget
     - sign-off timing
   * - maximum transition
     - 1.2 ns on signal nets, 0.5 ns on clock nets
     - sign-off, clock slew script
   * - clock insertion
     - at most 5.1 ns from the ``clk`` pin
     - flat insertion script
   * - clock skew
     - at most 0.7 ns
     - flat insertion script
   * - clock trunks
     - Metal4 and Metal5 at twice the minimum width, 100% outside pin access
     - trunk report
   * - partition utilization
     - 52%
     - floorplan check
   * - channels between partitions
     - at most 40 um
     - floorplan check
   * - static IR drop
     - 3% per rail, 1.5% in each level
     - sign-off
   * - TopMetal2 spacing
     - 5 um beside straps wider than 5 um over 50 um
     - spacing script
   * - throughput
     - 4 element results a cycle on chained ``vadd.vv`` at ``vl`` = 128
     - +test=workload
   * - scrub sweep
     - at most 20,000 cycles under that load
     - +test=workload
   * - replay latency
     - at most 10 cycles from the mismatch to the first replayed element in
       EX1
     - RTL assertion, +test=faults
   * - scan
     - chains of at most 500 flops, 42 chains
     - scan shift simulation
