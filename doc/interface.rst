Knotweed-VPU interface
======================

This page gives everything that can be seen at the ports of the unit (``vpu``)
and of its lane partition (``vpu_lane``), and the registers behind the
configuration port. It is written so that a testbench can be built from it
alone. Where two requests can meet on one resource, the outcome is given, or
the order is stated to be free.

All signals are active high unless the name ends in ``_n``. Every input is
sampled on the rising edge of its clock and every output is driven from a
register next to its pin, so a port adds one cycle in each direction.

Unit ports
----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======= =========================================================
Port            Dir   Width   Function
=============== ===== ======= =========================================================
clk             in    1       core clock, 133 MHz (7.518 ns); 20 MHz in scan shift
rst_n           in    1       core reset, low active; also the fabric's ARESETn
cfg_rst_n       in    1       configuration reset, low active
cfg_phase       in    1       configuration clock phase, sampled on clk
irq             out   1       interrupt, level, registered on clk
scan_en         in    1       scan shift enable
test_mode       in    1       test mode: clock gates open, reset synchronizers bypassed
scan_in         in    49      scan chain inputs, one bit a chain
scan_out        out   49      scan chain outputs, one bit a chain
=============== ===== ======= =========================================================

The configuration clock ``clk_cfg`` is made inside the unit by a clock gate on
``clk``. The gate passes a ``clk`` pulse when the value of ``cfg_phase`` sampled
on the previous ``clk`` edge was 1. The integrator drives ``cfg_phase`` from a
register on ``clk`` that alternates 1 and 0, high in the cycle that starts at
each rising edge of the control core's 66.5 MHz clock, so ``clk_cfg`` has the
same phase.
In test mode the gate is held open and ``clk_cfg`` equals ``clk``.

Dispatch and scalar return
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======= =========================================================
Port            Dir   Width   Function
=============== ===== ======= =========================================================
disp_valid      in    1       instruction offered
disp_ready      out   1       instruction accepted when both are high
disp_instr      in    32      RISC-V vector instruction word
disp_rs1        in    32      value of scalar register rs1
disp_rs2        in    32      value of scalar register rs2
sres_valid      out   1       scalar result offered
sres_ready      in    1       scalar result taken when both are high
sres_data       out   32      scalar result
=============== ===== ======= =========================================================

Every ``vsetvli``, ``vsetivli``, ``vsetvl`` and ``vmv.x.s`` that is accepted
returns exactly one scalar result, in dispatch order, whatever its ``rd``. No
other instruction returns one. ``disp_valid`` and the fields must stay stable
until ``disp_ready``; the unit holds ``sres_valid`` and ``sres_data`` until
``sres_ready``.

Memory port (AXI4 master)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======= =========================================================
Port            Dir   Width   Function
=============== ===== ======= =========================================================
mem_awvalid     out   1       write address valid
mem_awready     in    1       write address ready
mem_awaddr      out   32      write address
mem_awlen       out   8       beats less one
mem_awsize      out   3       4 (16 bytes) for unit stride, 2 (4 bytes) for strided
mem_wvalid      out   1       write data valid
mem_wready      in    1       write data ready
mem_wdata       out   128     write data, element in word k at bits 32k+31:32k
mem_wstrb       out   16      byte strobes
mem_wlast       out   1       last beat of the burst
mem_wuser       out   28      check bits, word k at bits 7k+6:7k
mem_bvalid      in    1       write response valid
mem_bready      out   1       write response ready
mem_bresp       in    2       write response
mem_arvalid     out   1       read address valid
mem_arready     in    1       read address ready
mem_araddr      out   32      read address
mem_arlen       out   8       beats less one
mem_arsize      out   3       4 for unit stride, 2 for strided
mem_rvalid      in    1       read data valid
mem_rready      out   1       read data ready
mem_rdata       in    128     read data
mem_rresp       in    2       read response
mem_rlast       in    1       last beat of the burst
mem_ruser       in    28      check bits, word k at bits 7k+6:7k
=============== ===== ======= =========================================================

The port has no ID signals: reads form one ordered stream and writes another,
as if each used a single ID. Burst type is INCR, and cache, protection, lock
and QoS take the fabric's defaults. The unit waits for the handshake of every
channel. Several read bursts and several write bursts may be outstanding. The
W beats of a burst are sent only after its AW handshake.

Configuration port (AXI4-Lite slave, on clk_cfg)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======= =========================================================
Port            Dir   Width   Function
=============== ===== ======= =========================================================
csr_awvalid     in    1       write address valid
csr_awready     out   1       write address ready
csr_awaddr      in    12      byte address
csr_wvalid      in    1       write data valid
csr_wready      out   1       write data ready
csr_wdata       in    32      write data
csr_wstrb       in    4       byte strobes
csr_bvalid      out   1       write response valid
csr_bready      in    1       write response ready
csr_bresp       out   2       always OKAY
csr_arvalid     in    1       read address valid
csr_arready     out   1       read address ready
csr_araddr      in    12      byte address
csr_rvalid      out   1       read data valid
csr_rready      in    1       read data ready
csr_rdata       out   32      read data
csr_rresp       out   2       always OKAY
=============== ===== ======= =========================================================

The slave handles one write and one read at a time. A write's address and data
may come in either order or together, and its response follows once both have
been taken. Address bits 1:0 are ignored. An address with no register reads as
zero and ignores writes. Byte strobes select the bytes that a write changes,
and a write-one action takes effect only where its byte is enabled. When a read
and a write are taken in the same ``clk_cfg`` cycle, the read returns the value
from before the write.

Instruction set
---------------

Elements are 32 bits (SEW = 32) with LMUL = 1, so VLMAX is 128. There is no
masking, ``vm`` must be 1, and ``vstart`` is always zero. The accepted
instructions are the standard RVV 1.0 encodings of:

* ``vsetvli``, ``vsetivli``, ``vsetvl``
* ``vle32.v``, ``vse32.v``, ``vlse32.v``, ``vsse32.v`` (nf = 0, mew = 0)
* ``vadd``, ``vsub``, ``vand``, ``vor``, ``vxor``, ``vsll``, ``vsrl``, ``vsra``,
  ``vmin``, ``vminu``, ``vmax``, ``vmaxu`` in .vv, .vx and .vi forms where RVV
  defines them, and ``vrsub`` in .vx and .vi
* ``vmul``, ``vmulh``, ``vmulhu``, ``vmulhsu`` in .vv and .vx
* ``vmacc``, ``vnmsac``, ``vmadd``, ``vnmsub`` in .vv and .vx
* ``vmv.v.v``, ``vmv.v.x``, ``vmv.v.i``, ``vmv.x.s``, ``vmv.s.x``

The .vi forms use the 5-bit immediate sign-extended, and shifts use bits 4:0 of
the shift operand. Results follow the RVV 1.0 definitions. Elements at or
beyond ``vl`` are left undisturbed.

``vsetvl*`` set ``vl`` and ``vtype`` as RVV requires, with AVL from ``rs1``
(``disp_rs1``), or VLMAX when ``rs1`` is x0 and ``rd`` is not, or the old
``vl`` when both are x0. ``vsetivli`` takes AVL from its immediate. A ``vtype``
other than SEW = 32 and LMUL = 1 with bits 31:8 zero (``vta`` and ``vma`` are
free) sets ``vill``
and ``vl`` = 0. The scalar result is the new ``vl``. After reset ``vill`` is set
and ``vl`` is 0.

Any other encoding, a vector instruction other than ``vsetvl*`` while ``vill``
is set, or ``vm`` = 0, is illegal: it is dropped, counted, logged and raises
the ILLEGAL interrupt bit. An illegal instruction returns no scalar result.

``vmv.x.s`` returns element 0 of ``vs2`` whatever ``vl`` is, also at ``vl`` = 0.
``vmv.s.x`` writes element 0 only, and only when ``vl`` is not 0.

Memory access
~~~~~~~~~~~~~

Addresses are byte addresses. Bits 1:0 of the base and of the stride are
ignored, so every element is word aligned.

A unit-stride access at base B covers ``ceil((B mod 16 + 4 vl) / 16)`` beats of
16 bytes and is sent as one INCR burst of size 4, split only where it would
cross a 4 KB boundary. A burst's address is the 16-byte aligned address of its
first beat.
Element e lies in word ``(e + B[3:2]) mod 4`` of its beat. A write sets WSTRB for
the bytes of active elements only.

A strided access (``vlse32.v``, ``vsse32.v``, any stride including zero and
negative ones) is one single-beat transfer of size 2 for each element, at
address ``B + e * stride``. The transfers go in element order. Its data lies
in word ``addr[3:2]`` of the beat and its WSTRB covers that word.

Each 32-bit word in memory has 7 check bits in the user signals. With data
bit i placed at Hamming position p(i), the i-th integer from 3 upward that is
not a power of two (3, 5, 6, 7, 9, ..., 38), check bit k (k = 0 to 5) is the
XOR of the data bits whose position has bit k set, and check bit 6 is the XOR
of all 32 data bits and check bits 0 to 5. On a read the syndrome s is the
XOR of the received and recomputed check bits 0 to 5, and q is the XOR of all
39 received bits:

===================== ========================================================
Syndrome              Outcome
===================== ========================================================
s = 0, q = 0          no error
q = 1, s = 0 or 2^k   a check bit flipped; data is used as read, counted as corrected
q = 1, s = p(i)       data bit i flipped and is corrected, counted as corrected
q = 1, any other s    uncorrectable
q = 0, s not 0        uncorrectable
===================== ========================================================

An uncorrectable word, or a beat with RRESP other than OKAY, poisons its
elements: they are written to the register file with the poison bit set,
counted in CNT_MEM_UE, logged and the MEM_ERR interrupt bit is raised. A beat
with RRESP other than OKAY counts once, and its words are corrected where
their code allows but not counted. Only the words that hold active elements
are checked and counted. A store of a poisoned element writes its
data with check bits 0 and 1 of the correct code inverted, which reads back as
uncorrectable. A write response other than OKAY is counted in CNT_MEM_UE,
logged and raises MEM_ERR.

Ordering on the memory port:

* Loads, stores and other instructions leave the unit in program order as far
  as memory can see.
* A load is not sent while an older store still owes a write response.
* A store's beats leave in program order. A beat is sent when it is the oldest
  owed and all its active elements have been committed.

Registers
---------

All registers are 32 bits. Reset values apply on a configuration reset. A core
reset leaves every register as it is, except those marked core. The table gives
release 2.5. Releases 2.4, 2.3, 2.2, 2.1, 2.0 and 1.1 differ as listed after it.

======= ============= ====== =========== =================================================
Offset  Name          Access Reset       Fields
======= ============= ====== =========== =================================================
0x000   ID            RO     0x4B570006  identification
0x004   CTRL          RW     0x00000001  0 SCRUB_EN; 1 RESUME (write 1); 2 PERF_CLEAR (write 1)
0x008   STATUS        RO     core        0 HARD_FAULT; 1 BUSY; 2 INIT; 15:8 VL; 16 VILL
0x00C   IRQ_STATUS    W1C    0           0 RF_UE; 1 MEM_ERR; 2 ILLEGAL; 3 HARD_FAULT; 4 CE_LIMIT; 5 SWEEP_DONE
0x010   IRQ_ENABLE    RW     0x0000001F  5:0 enable for each IRQ_STATUS bit
0x014   SCRUB_PACE    RW     0x00000040  15:0 cycles for each scrubbed row, at least 4
0x018   SCRUB_SWEEPS  RO     core        completed sweeps
0x01C   SCRUB_LAST    RO     core        cycles of the last completed sweep
0x020   CNT_RF_CE     RW     0           corrected register-file words
0x024   CNT_RF_UE     RW     0           uncorrectable register-file words
0x028   CNT_REPLAY    RW     0           residue mismatches
0x02C   CNT_MEM_CE    RW     0           corrected memory words
0x030   CNT_MEM_UE    RW     0           uncorrectable memory words and error responses
0x034   CNT_ILLEGAL   RW     0           illegal instructions
0x038   ERR_LOG0      RW     0           31 VALID; 27:24 KIND; 21:20 LANE; 17:16 BANK; 15:8 ROW or SEQ
0x03C   ERR_LOG1      RO     0           instruction word or address of the logged error
0x040   INJECT        RW     0           see below
0x044   PERF_COMMITS  RO     core        element results committed since PERF_CLEAR
0x048   PERF_FIRST    RO     core        CYCLE value at the first such commit
0x04C   PERF_LAST     RO     core        CYCLE value at the last such commit
0x050   CYCLE         RO     core        free-running count of clk cycles
0x054   CE_LIMIT      RW     0           31:0 LIMIT: corrected-word count that sets IRQ_STATUS.CE_LIMIT
======= ============= ====== =========== =================================================

Release 2.4 (ID 0x4B570005) has the same registers, but its scrubber falls
behind a SCRUB_PACE below 10 under a store stream from a memory that answers
at once, and below 19 under streams whose frames each wait a few cycles for
their grant. At SCRUB_PACE 4 a sweep then takes 2,168 to 2,461 cycles where
the pace gives 1,024, and its store streams run at the same rate at every
pace.

Release 2.3 (ID 0x4B570004) has the same registers, but its scrubber falls
behind a SCRUB_PACE below 19 while a load or store frame waits more than 15
cycles for its memory grant. At SCRUB_PACE 4, with the memory holding back a
load's read data or a store's write channel, SCRUB_SWEEPS counts 7 or 8 sweeps
in 12,288 cycles where the pace gives 12.

Release 2.2 (ID 0x4B570003) has the same registers, but a lane there reports
at most three corrected words and one uncorrectable word a cycle, so
CNT_RF_CE and CNT_RF_UE can count fewer words than were found.
Releases 2.1 and 2.0 (ID 0x4B570002), like release 1.2, have no SWEEP_DONE:
bit 5 of IRQ_STATUS and of IRQ_ENABLE reads as zero and ignores writes.
Release 1.1 (ID 0x4B570001) has no CE_LIMIT either: offset 0x054 reads as zero
and ignores writes there. Its IRQ_STATUS and IRQ_ENABLE have bits 3:0 only,
bit 4 reading as zero and ignoring writes, and IRQ_ENABLE resets to
0x0000000F. Everything else above is the same in all releases.

Bits that no field names read as zero, and so do the fields of ERR_LOG0 and
ERR_LOG1 that a kind does not use.

Counters saturate at 0xFFFFFFFF (CYCLE wraps), and a write to a counter sets
the bytes that its strobes enable to zero.
The registers marked core are reset by a core reset and not by a configuration
reset.

* IRQ_STATUS bits are set by their events and cleared by writing 1. ``irq`` is
  high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both.
* IRQ_STATUS.CE_LIMIT is set in every ``clk_cfg`` cycle in which CNT_RF_CE or
  CNT_MEM_CE counts a corrected word and that counter's value after the count
  (0xFFFFFFFF once saturated) is at or above CE_LIMIT.LIMIT, provided LIMIT is
  not zero. A LIMIT of zero never sets the bit. A write to a counter sets
  nothing, and a write to CE_LIMIT sets nothing by itself: the bit is judged
  only on an edge that counts. When a counter write and a count meet in one
  cycle, the value after the count is the counter with its enabled bytes
  cleared, plus the count. When a CE_LIMIT write and a count meet in one
  cycle, the count is judged against the LIMIT from before the write. When
  both counters count in one cycle, either one reaching the limit sets the
  bit. Writing CE_LIMIT uses the byte strobes like the other registers.
  CE_LIMIT and the bit return to 0 on a configuration reset; a core reset
  leaves them.
* While a counter stays at or above LIMIT, each word that it counts sets the
  bit again, so software that clears the bit also raises LIMIT or clears the
  counter. ``irq`` follows the bit one ``clk`` cycle after the ``clk_cfg`` edge
  that sets it.
* IRQ_STATUS.SWEEP_DONE is set each time SCRUB_SWEEPS counts a completed
  sweep, so not once SCRUB_SWEEPS has saturated at 0xFFFFFFFF. The count is a
  core event, handed to the configuration domain like the others. A sweep
  whose last row is scrubbed in ``clk`` cycle n is counted in SCRUB_SWEEPS on
  the ``clk`` edge that ends cycle n, and SWEEP_DONE is set on the first
  ``clk_cfg`` edge after that edge, one or two ``clk`` cycles later. ``irq``
  follows the bit one ``clk`` cycle after the ``clk_cfg`` edge that sets it,
  when IRQ_ENABLE bit 5 is set. IRQ_ENABLE bit 5 resets to 0, so IRQ_ENABLE
  still resets to 0x0000001F and sweeps raise no interrupt until software
  enables them. SWEEP_DONE and its enable return to 0 on a configuration
  reset; a core reset leaves them, and a sweep counted but not yet handed
  over when a core reset takes effect is lost.
* STATUS.BUSY is 1 while any instruction is queued or in flight, or any memory
  transfer is outstanding. STATUS.INIT is 1 while the register file is being
  initialized after a core reset.
* CTRL.RESUME leaves the hard-fault state (see Errors). It has no effect at
  other times.
* SCRUB_PACE values below 4 act as 4. A sweep reads rows 0 to 255 of every
  bank of every lane. SCRUB_SWEEPS counts completed sweeps and SCRUB_LAST holds
  the cycles from the start of the last completed sweep to its end. Outside
  replays the pace is kept at every value, under any instruction or memory
  stream and through any wait for the memory, so sweeps take 256 times the
  pace. One sweep can end a few rows early or late, as the scrubber may be up
  to seven rows behind and a stolen frame reads three rows at once. Below
  SCRUB_PACE 10 a store stream gives up frames to the scrubber and runs up to
  about 5% slower (*Knotweed-VPU specification*, Load/store unit).
* ERR_LOG0 and ERR_LOG1 hold the first error logged since ERR_LOG0.VALID was
  last cleared. Writing ERR_LOG0 with byte 3 enabled clears VALID and changes
  nothing else. Later errors are then logged. The kinds are 1 register-file
  uncorrectable (LANE, BANK, ROW), 2 memory uncorrectable (ERR_LOG1 = address
  of the element), 3 memory read error response (address of the beat, which
  for a strided transfer is the element's address), 4 illegal instruction
  (instruction word), 5 hard fault (LANE, BANK, SEQ), 6 memory write error
  response (address of the burst). When several errors arise in one cycle, the lowest kind is logged,
  and among errors of one kind, which one is logged is free.
* PERF_CLEAR sets PERF_COMMITS to 0 and rearms PERF_FIRST, which then takes the
  CYCLE value of the next commit. A commit is counted for each active element
  whose result is committed in a lane, including loads, stores and moves.

INJECT fields:

======= ========= ===========================================================================
Bits    Name      Function
======= ========= ===========================================================================
5:0     BIT_A     first bit of the register-file word to invert, or operand bit for OPD_GO
13:8    BIT_B     second bit, used when TWO is set
14      TWO       invert both BIT_A and BIT_B
17:16   LANE      lane that the injection acts on
20      ECC_GO    write 1: invert the chosen bits of the next word that LANE commits to a bank
21      RES_GO    write 1: invert bit 0 of the result of the next active element in LANE's EX1
22      OPD_GO    write 1: invert bit BIT_A[4:0] of operand A of the next active element in LANE's EX1, after its residue was taken
24      STUCK     while 1, every active element in LANE's EX1 has bit 0 of its result inverted
======= ========= ===========================================================================

The write-one bits read as zero. With TWO set and BIT_B equal to BIT_A the bit
is inverted once. In ECC_GO, BIT_A and BIT_B values from 42 to 63 invert
nothing. A go bit written again for the same LANE before it has acted arms one
action, with the fields of the last write. OPD_GO on an element that reads no operand A (loads,
``vmv.v.*``, ``vmv.s.x``) is used up with no effect. A register-file word is
laid out as data in bits 31:0, residue in 33:32, poison in 34 and check bits in
41:35 (see the specification).

Errors
------

A residue mismatch replays the failing element and everything after it. It is
counted in CNT_REPLAY and is otherwise invisible at the ports: results and
memory contents equal those of a fault-free run, only later. When a mismatch
would make the third rewind in a row to the same element, the unit enters the
hard-fault state instead: it logs kind 5, sets IRQ_STATUS.HARD_FAULT and
STATUS.HARD_FAULT, and

* stops issuing and discards every queued and in-flight instruction; scalar
  results not yet returned are never returned;
* sends no new address on the memory port, finishes every write burst whose
  address has been accepted with beats of WSTRB = 0 and a correct WLAST, takes
  every write response, and takes and discards the read data still owed;
* holds ``disp_ready`` low.

Read data discarded in the drain is neither checked nor counted. Write
responses are counted as at any time.

Writing CTRL.RESUME once STATUS.BUSY reads 0 leaves the state (a RESUME
written while BUSY is 1 has no effect): the queue is
empty, the register file, ``vl`` and ``vtype`` keep their values, and dispatch
resumes. A core reset also leaves it.

A corrected register-file word is counted in CNT_RF_CE. An uncorrectable one is
counted in CNT_RF_UE, logged (kind 1), raises RF_UE, and is used as a poisoned
operand. A result computed from a poisoned operand is poisoned. The scrubber
corrects single-bit errors in place; when the same word is written to its bank
by a commit after the scrubber read it, the scrubber's write-back is dropped and
the commit's word stands.

A poisoned element keeps the data as loaded or as computed. ``vmv.x.s`` of a
poisoned element returns that data and raises nothing. A word that the read
of ``vmv.x.s`` finds uncorrectable returns zero and counts like any operand
read.

Events of the core domain are counted there and handed to the configuration
domain at its next edge, so no event is lost, several in one cycle all count,
and events raised during a configuration reset are delivered after it. When a
counter write and an event meet in one ``clk_cfg`` cycle, the counter is
cleared and the event counted after the clear. When a W1C write and a new
event meet on one IRQ_STATUS bit, the bit stays set.

Resets
------

Both resets are sampled on ``clk`` through a two-stage synchronizer, for
assertion as well as release, so the logic behind them is reset synchronously.
Each must be held low for at least 16 ``clk`` cycles with ``clk`` running.

=========================== ====================================================================
Reset                       Effect
=========================== ====================================================================
``rst_n`` alone             Queue, scoreboard, lanes, memory port and the registers marked core
                            return to reset; configuration registers, counters and the error
                            log keep their values, and events not yet handed over are lost.
                            After release the register file is set to zero (valid code, no
                            poison) in 256 cycles with ``disp_ready`` low and STATUS.INIT set.
``cfg_rst_n`` alone         Configuration registers, counters, log and IRQ_STATUS return to
                            reset; the core runs on, and its events wait until the reset ends.
both                        Everything returns to reset.
=========================== ====================================================================

A core reset takes effect on the third ``clk`` edge that samples ``rst_n`` low,
and a configuration reset on the first ``clk_cfg`` edge at or after the third
``clk`` edge that samples ``cfg_rst_n`` low. Handshakes that complete on that
edge or on the two ``clk`` edges before it are discarded with the work behind
them. From then until release, no port of the domain in reset accepts a
transfer: ``disp_ready``, ``sres_valid``, every memory valid and ready and
``irq`` are low in a core reset, and every configuration ready and valid is low
in a configuration reset. The memory port, like the fabric, starts from idle
after ``rst_n``.

Throughput and scrubbing
------------------------

A stream of chained ``vadd.vv`` at ``vl`` = 128 commits 4 element results a
cycle from its first commit to its last. At the default pace a sweep of the
register file takes 16,384 cycles under that load, within the required 20,000.

Lane partition ports
--------------------

``vpu_lane`` is placed four times (``u_lane0`` to ``u_lane3``) and holds one
lane: the elements e with ``e mod 4`` equal to ``lane_id``. It is driven by the
spine in lockstep with the other lanes. All its ports are on its south edge.
Every input is captured in a register at the lane's pin, and every output
leaves from one. The cycle in which the spine drives a command on its own
output register is called F; the lane's pin register holds it in cycle F+1.

Inputs from the spine
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ============================================================================
Port            Width Function
=============== ===== ============================================================================
clk             1     core clock
rst_n           1     lane reset from the spine's synchronizer, low active; the lane registers it once
                      and resets synchronously, so the spine sends nothing for 4 cycles after release
lane_id         2     lane number, tied at the top
scan_en         1     scan shift enable
test_mode       1     test mode
scan_in         8     scan chain inputs
cmd_frame       1     a frame starts: the fields below are valid in this cycle (F)
cmd_valid       1     the frame carries a quad of an instruction
cmd_op          5     lane operation (``lane_op_e``)
cmd_bscalar     1     operand B is cmd_scalar rather than register vs1
cmd_vd          5     destination register, also operand C and store data register
cmd_vs1         5     register of operand B
cmd_vs2         5     register of operand A
cmd_quad        3     quad q (lane element index j = 4q + bank)
cmd_first_bank  2     first bank of the quad to execute; lower banks are skipped
cmd_seq         8     sequence number of the frame
cmd_vl          8     vector length, 0 to 128
cmd_scalar      32    scalar or sign-extended immediate operand
cmd_scalar_res  2     residue of cmd_scalar, unsigned
cmd_scrub       1     slot 2 reads row cmd_scrub_row for the scrubber
cmd_steal       1     a frame with no instruction: slots 0, 1 and 2 read rows cmd_scrub_row, +1, +2
cmd_scrub_row   8     scrub row
init_wr         1     write the zero word to row init_row of every bank in this cycle
init_row        8     row to initialize
ld_word         42    register-file word of a loaded element (see timing)
inj_ecc         1     pulse: invert the chosen bits of the next committed bank write
inj_res         1     pulse: invert result bit 0 of the next active element in EX1
inj_opd         1     pulse: invert operand A bit inj_bit_a[4:0] of the next active element in EX1
inj_stuck       1     level: invert result bit 0 of every active element in EX1
inj_bit_a       6     first bit to invert
inj_bit_b       6     second bit to invert
inj_two         1     invert both bits
=============== ===== ============================================================================

Outputs to the spine
~~~~~~~~~~~~~~~~~~~~

=============== ===== ============================================================================
Port            Width Function
=============== ===== ============================================================================
scan_out        8     scan chain outputs
chk_fail        1     one-cycle pulse: a residue mismatch was found
chk_seq         8     sequence number of the failing element's frame
chk_bank        2     bank of the failing element
cm_seq          8     commit point: frame of the last element that left the lane
cm_bank         2     commit point: bank of that element
res_valid       1     store element or scalar result leaving at commit
res_seq         8     its frame
res_bank        2     its bank
res_data        32    its data
res_poison      1     its poison bit
ecc_ce          3     corrected words found in one cycle (operand correctors and scrub, 0 to 7), one or two cycles later
ecc_ue          3     uncorrectable words found in one cycle (0 to 7), one or two cycles later
ecc_ue_bank     2     bank of the word to log: operands A, B and C first, then the lowest bank of a scrub read
ecc_ue_row      8     row of that word
=============== ===== ============================================================================

Frames and timing
~~~~~~~~~~~~~~~~~

The spine sends a frame command at most every four cycles, except when it
rewinds after a mismatch (see below). The four slots of
a frame are the cycles F+1 to F+4, in which the lane drives its bank address
pins: slot 0 reads operand A (row ``8 vs2 + q``) in all four banks, slot 1
operand B (row ``8 vs1 + q``), slot 2 operand C (row ``8 vd + q``) or a scrub
row, and slot 3 writes. A slot whose read the operation does not need is left to
the scrubber (slot 2) or to writes. A rewind's frame command may come in any cycle:
the slots of the frame in progress that have not happened are abandoned. An
element whose operand reads were abandoned is not accepted (see below), and a
write owed in an abandoned slot 3 is made in a later one.

Element (q, b) of the lane is element ``e = 4 (4 q + b) + lane_id`` of the
vector. It is active when ``e < vl``, except that for ``vmv.x.s`` only element
0 is active (whatever ``vl``) and for ``vmv.s.x`` only element 0, when ``vl`` is
not 0. An inactive element is carried through the pipeline, writes nothing and
commits in order at once.

Every accepted element enters EX1 at the same offset from its frame, so
dependent elements are a whole number of frames apart. Inside a frame element
b enters EX1 ``b - first_bank`` cycles after the first. For a ``vle32.v`` or
``vlse32.v`` frame, the spine drives ``ld_word`` for bank b in cycle F+1+b, for
every bank from first_bank to 3.

Acceptance, commit and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps the (seq, bank) of the next element it expects. It accepts an
element only when that element is the one expected, its operand reads
completed, and it is active or inactive in order; it then expects the next one.
Elements of a frame that are not expected are dropped on arrival: they are
either already accepted (a reissue of older work) or younger than a failure
(work sent before the spine rewound). Sequence numbers are compared modulo 256
within a window of 64 frames.

At CK the lane compares each active element's result residue with its
prediction. On a mismatch it squashes that element and every younger
uncommitted element, sets ``chk_fail`` with the element's (seq, bank) at its
pin register in the next cycle, and expects that element next. Elements commit
in order, and a squashed element is removed from every bypass. ``cm_seq`` and
``cm_bank`` give the last element that committed, active or not; after reset
they read (255, 3).

On ``chk_fail`` the spine rewinds to the oldest failing element reported, if it
is older than the next frame it would issue and not carried by the frame in
progress (the same frame, at or above its ``cmd_first_bank``), and reissues
from that frame to all four lanes, with ``cmd_first_bank`` set to the failing
bank in the first reissued frame. Lanes that are ahead drop the reissued
elements they already accepted.

A frame command that arrives before the slots of the previous frame have ended
drops every element of that frame that has not yet entered EX1, so two quads
never compete for one EX1 cycle. The lane then expects the first of the
dropped elements again.

Stores and ``vmv.x.s`` leave at commit on ``res_valid``, one element a cycle,
in commit order for the lane.
