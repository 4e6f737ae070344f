-- Commit pipeline of one lane, cycle by cycle

-- Every instruction is a vadd on quad 0 of one register R that reads R as
-- operand A and writes R, so each quad consumes the one before it. The spine
-- picks each frame as the next quad, an idle frame or a stolen scrub frame,
-- which gives every producer and consumer distance. A word carries the
-- version of the quad that wrote it and whether it was computed from the
-- right operand, so a stale read or a lost write shows.

const
  QUADS: 3;
  BANKS: 4;
  ELEMENTS: 12;
  FAULTS: 2;
  BUFFER: 3;
  PRE: 6;

  -- false: a read takes only the bank and the write buffer, then the bypass
  SNOOP_UNTIL_EX1: true;
  -- false: a scrub write-back is dropped only for a commit after the scrub read
  DROP_ON_BANK_WRITE: true;
  -- false: quads waiting for EX1 are kept when a rewind cuts a frame short
  FLUSH_ON_EARLY_FRAME: true;

type
  bank_t: 0 .. BANKS - 1;
  quad_t: 1 .. QUADS;
  version_t: 0 .. QUADS;
  pointer_t: 0 .. ELEMENTS;
  slot_t: 0 .. 3;

  word_t: record
    version: version_t;
    good: boolean;
  end;

  element_t: record
    quad: quad_t;
    bank: bank_t;
    operand: word_t;
    faulty: boolean;
  end;

  frame_kind_t: enum { INSTRUCTION, IDLE, STEAL };

  frame_t: record
    kind: frame_kind_t;
    quad: quad_t;
    first_bank: bank_t;
    slot: slot_t;
  end;

  scrub_t: record
    word: word_t;
    ready: boolean;
    dropped: boolean;
  end;

var
  -- spine side
  next_quad: 1 .. QUADS + 1;
  rewind_wait: 0 .. 3;
  rewind_target: pointer_t;
  covering: boolean;
  faults: 0 .. FAULTS;

  -- lane command register and read registers
  frame: frame_t;
  read_data: array [bank_t] of word_t;

  -- operands waiting for EX1, index k enters EX1 k + 1 cycles later
  pre: array [0 .. PRE - 1] of element_t;

  -- execution and check
  ex1: element_t;
  ex2: element_t;
  ex3: element_t;
  ck: element_t;
  cm: element_t;
  expect: pointer_t;
  committed: pointer_t;

  -- write buffer and banks
  buffer: array [bank_t] of array [0 .. BUFFER - 1] of word_t;
  buffer_count: array [bank_t] of 0 .. BUFFER;
  bank: array [bank_t] of word_t;
  scrub: array [bank_t] of scrub_t;
  newest: array [bank_t] of word_t;

function index(e: element_t): pointer_t;
begin
  return (e.quad - 1) * BANKS + e.bank;
end;

function present(e: element_t): boolean;
begin
  return !isundefined(e.quad);
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return a.version = b.version & a.good = b.good;
end;

-- result of an element from the operand it used
function result(e: element_t): word_t;
var w: word_t;
begin
  w.version := e.quad;
  w.good := e.operand.good & e.operand.version = e.quad - 1 & !e.faulty;
  return w;
end;

function no_scrub_pending(): boolean;
begin
  return forall b: bank_t do isundefined(scrub[b].ready) endforall;
end;

function all_committed(): boolean;
begin
  return committed = ELEMENTS;
end;

startstate
begin
  next_quad := 1;
  rewind_wait := 0;
  undefine rewind_target;
  covering := false;
  faults := 0;

  frame.kind := IDLE;
  undefine frame.quad;
  undefine frame.first_bank;
  frame.slot := 0;
  undefine read_data;
  undefine pre;
  undefine ex1;
  undefine ex2;
  undefine ex3;
  undefine ck;
  undefine cm;
  expect := 0;
  committed := 0;

  for b: bank_t do
    undefine buffer[b];
    buffer_count[b] := 0;
    bank[b].version := 0;
    bank[b].good := true;
    undefine scrub[b];
    newest[b] := bank[b];
  endfor;
end;

-- One clock edge. The rule's parameters are the choices the environment makes
-- in the cycle: the next frame when a frame ends, a residue fault in EX1 of
-- this lane, a failure of the CK element in another lane, and the bank whose
-- scrubbed word has a correctable error. One corrected word is held at a time.
-- No failure is reported while a rewind is pending or its frame is still in
-- its slots. An element that reaches CK then is one that the rewind's frame
-- carries again or one of a later frame, and the spine takes no rewind for
-- either (see the replay model).
ruleset next_kind: frame_kind_t; fault_ex1: boolean; fault_other: boolean;
        scrub_error: 0 .. BANKS do
rule "clock edge"
  -- choices only where they matter
  (next_kind = IDLE | (frame.slot = 3 & rewind_wait != 1))
  & (next_kind != INSTRUCTION | next_quad <= QUADS)
  & (!fault_ex1 | (present(ex1) & faults < FAULTS & rewind_wait = 0 & !covering))
  & (!fault_other | (present(ck) & !ck.faulty & faults < FAULTS & rewind_wait = 0
                     & !covering & !fault_ex1))
  & (scrub_error = 0 | (no_scrub_pending() & frame.slot = 2 & frame.kind != STEAL)
                     | (no_scrub_pending() & frame.slot = 0 & frame.kind = STEAL))
==>
var
  next_pre: array [0 .. PRE - 1] of element_t;
  next_ex1: element_t;
  next_ex2: element_t;
  next_ex3: element_t;
  next_ck: element_t;
  next_cm: element_t;
  next_frame: frame_t;
  next_read: array [bank_t] of word_t;
  squash: boolean;
  start_rewind: boolean;
  operand: word_t;
  w: word_t;
  k: 0 .. PRE;
begin
  undefine next_pre;
  undefine next_ex1;
  undefine next_ex2;
  undefine next_ex3;
  undefine next_ck;
  undefine next_cm;
  undefine next_read;
  squash := false;
  start_rewind := false;

  -- CK: a failure squashes the element and everything younger
  if present(ck) then
    if ck.faulty then
      squash := true;
      expect := index(ck);
      rewind_target := index(ck);
      start_rewind := true;
    else
      next_cm := ck;
      if fault_other then
        faults := faults + 1;
        rewind_target := index(ck);
        start_rewind := true;
      endif;
    endif;
  endif;

  if !squash then
    next_ck := ex3;
    next_ex3 := ex2;
  endif;

  -- EX1: bypass from EX2, EX3, CK and CM, newest first
  if present(ex1) & !squash then
    operand := ex1.operand;
    if present(cm) & cm.bank = ex1.bank then
      operand := result(cm);
    endif;
    if present(ck) & ck.bank = ex1.bank then
      operand := result(ck);
    endif;
    if present(ex3) & ex3.bank = ex1.bank then
      operand := result(ex3);
    endif;
    if present(ex2) & ex2.bank = ex1.bank then
      operand := result(ex2);
    endif;
    assert operand.version = ex1.quad - 1 "EX1 operand is not the newest older producer";
    next_ex2 := ex1;
    next_ex2.operand := operand;
    if fault_ex1 then
      next_ex2.faulty := true;
      faults := faults + 1;
    endif;
  endif;

  -- Waiting operands compare with the commit in CM until they reach EX1.
  if SNOOP_UNTIL_EX1 & present(cm) then
    for i: 0 .. PRE - 1 do
      if present(pre[i]) & pre[i].bank = cm.bank then
        pre[i].operand := result(cm);
      endif;
    endfor;
  endif;

  -- acceptance on entry to EX1
  if present(pre[0]) then
    if index(pre[0]) = expect then
      next_ex1 := pre[0];
      next_ex1.faulty := false;
      expect := expect + 1;
    endif;
  endif;
  for i: 1 .. PRE - 1 do
    next_pre[i - 1] := pre[i];
  endfor;

  -- slot 3: bank write from the write buffer, or the scrub write-back in a
  -- stolen frame
  if frame.slot = 3 then
    for b: bank_t do
      if frame.kind = STEAL & !isundefined(scrub[b].ready) & scrub[b].ready then
        if !scrub[b].dropped then
          bank[b] := scrub[b].word;
        endif;
        undefine scrub[b];
      elsif buffer_count[b] > 0 then
        bank[b] := buffer[b][0];
        for i: 0 .. BUFFER - 2 do
          buffer[b][i] := buffer[b][i + 1];
        endfor;
        undefine buffer[b][BUFFER - 1];
        buffer_count[b] := buffer_count[b] - 1;
        if DROP_ON_BANK_WRITE & !isundefined(scrub[b].ready) then
          scrub[b].dropped := true;
        endif;
      endif;
    endfor;
  endif;

  -- slot 0: operand A read of row 8 R + q
  if frame.kind = INSTRUCTION & frame.slot = 0 then
    for b: bank_t do
      next_read[b] := bank[b];
    endfor;
  endif;

  -- Slot 1: operand B is read, so the quad's reads are complete. Operand A is
  -- taken from the newest matching write buffer word, or else the bank.
  if frame.kind = INSTRUCTION & frame.slot = 1 then
    for b: bank_t do
      if b >= frame.first_bank then
        operand := read_data[b];
        if buffer_count[b] > 0 then
          operand := buffer[b][buffer_count[b] - 1];
        endif;
        if SNOOP_UNTIL_EX1 & present(cm) & cm.bank = b then
          operand := result(cm);
        endif;
        k := 2 + b - frame.first_bank;
        assert !present(next_pre[k]) "two quads waiting for one EX1 cycle";
        next_pre[k].quad := frame.quad;
        next_pre[k].bank := b;
        next_pre[k].operand := operand;
        next_pre[k].faulty := false;
      endif;
    endfor;
  endif;

  -- scrub read, slot 2 of a frame that leaves it free or slot 0 of a stolen one
  if scrub_error != 0 then
    scrub[scrub_error - 1].word := bank[scrub_error - 1];
    scrub[scrub_error - 1].ready := false;
    scrub[scrub_error - 1].dropped := false;
  endif;

  -- CM: commit into the write buffer, in order, never from a stale operand.
  -- The word is in the buffer from the next cycle, after this cycle's reads.
  if present(cm) then
    assert index(cm) = committed "commit out of order, skipped or repeated";
    w := result(cm);
    assert w.good "committed result computed from a stale or faulty operand";
    assert buffer_count[cm.bank] < BUFFER "write buffer overflow";
    buffer[cm.bank][buffer_count[cm.bank]] := w;
    buffer_count[cm.bank] := buffer_count[cm.bank] + 1;
    newest[cm.bank] := w;
    committed := committed + 1;
    if !DROP_ON_BANK_WRITE & !isundefined(scrub[cm.bank].ready) then
      scrub[cm.bank].dropped := true;
    endif;
  endif;

  -- command register: rewind, next frame or next slot
  next_frame := frame;
  if rewind_wait = 1 then
    -- A rewind that cuts a frame short would put its quad in the same EX1
    -- cycles as the quads still waiting, so those are discarded. They are
    -- younger than the failure and come again in the reissue.
    if FLUSH_ON_EARLY_FRAME & frame.slot != 3 then
      undefine next_pre;
    endif;
    next_frame.kind := INSTRUCTION;
    next_frame.quad := rewind_target / BANKS + 1;
    next_frame.first_bank := rewind_target % BANKS;
    next_frame.slot := 0;
    next_quad := rewind_target / BANKS + 2;
    covering := true;
  elsif frame.slot = 3 then
    covering := false;
    next_frame.kind := next_kind;
    next_frame.slot := 0;
    if next_kind = INSTRUCTION then
      next_frame.quad := next_quad;
      next_frame.first_bank := 0;
      next_quad := next_quad + 1;
    else
      undefine next_frame.quad;
      undefine next_frame.first_bank;
    endif;
    for b: bank_t do
      if !isundefined(scrub[b].ready) then
        scrub[b].ready := true;
      endif;
    endfor;
  else
    next_frame.slot := frame.slot + 1;
  endif;
  if start_rewind then
    rewind_wait := 3;
  elsif rewind_wait > 1 then
    rewind_wait := rewind_wait - 1;
  elsif rewind_wait = 1 then
    rewind_wait := 0;
    undefine rewind_target;
  endif;

  frame := next_frame;
  read_data := next_read;
  pre := next_pre;
  ex1 := next_ex1;
  ex2 := next_ex2;
  ex3 := next_ex3;
  ck := next_ck;
  cm := next_cm;
end;
endruleset;

-- properties
invariant "a drained bank holds the newest commit"
  forall b: bank_t do
    buffer_count[b] = 0 -> same_word(bank[b], newest[b])
  endforall;

liveness "every quad commits"
  all_committed();
