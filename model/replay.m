-- Replay protocol between the spine and two lanes

-- The spine issues frames to both lanes in lockstep, and each lane accepts
-- only the element it expects next. A lane whose residue check fails squashes
-- the element and everything younger and reports it on chk_fail, and the spine
-- rewinds and reissues from that frame with first_bank set to the failing bank.
-- Frame 0 is an ALU quad I0, frame 1 a store S1 of I0's result and frame 2 a
-- store S2 of another register to the same addresses.

const
  LANES: 2;
  FRAMES: 3;
  BANKS: 2;
  ELEMENTS: 6;
  STORES: 12;
  FAULTS: 3;
  HARD_LIMIT: 3;
  QUEUE: 4;

  -- false gives the rewind rule of the interface unchanged
  KEEP_COVERED_FRAME: true;

type
  lane_t: 0 .. LANES - 1;
  seq_t: 0 .. FRAMES - 1;
  bank_t: 0 .. BANKS - 1;
  element_t: 0 .. ELEMENTS - 1;
  pointer_t: 0 .. ELEMENTS;
  value_t: 0 .. 15;

  frame_t: record
    seq: seq_t;
    first_bank: bank_t;
  end;

  kind_t: enum { CHK_FAIL, COMMIT };

  message_t: record
    kind: kind_t;
    element: element_t;
    res_valid: boolean;
    res_data: value_t;
  end;

  lane_state_t: record
    expect: pointer_t;
    commit: pointer_t;
    result: array [element_t] of value_t;
    faulty: array [element_t] of boolean;
    out: array [0 .. QUEUE - 1] of message_t;
    out_count: 0 .. QUEUE;
    streak_element: element_t;
    streak: 0 .. HARD_LIMIT;
  end;

var
  lane: array [lane_t] of lane_state_t;

  -- frame scheduler
  next_frame: 0 .. FRAMES;
  in_progress: frame_t;
  rewind_element: element_t;
  rewind_count: 0 .. HARD_LIMIT;
  hard_fault: boolean;
  faults: 0 .. FAULTS;
  commit_point: array [lane_t] of pointer_t;

  -- store buffer and memory
  store_data: array [lane_t] of array [element_t] of value_t;
  store_next: 0 .. STORES;
  memory: value_t;
  memory_order: 0 .. STORES;

-- program
function seq_of(e: element_t): seq_t;
begin
  return e / BANKS;
end;

function bank_of(e: element_t): bank_t;
begin
  return e % BANKS;
end;

function is_store(e: element_t): boolean;
begin
  return seq_of(e) > 0;
end;

function has_source(e: element_t): boolean;
begin
  return seq_of(e) = 1;
end;

-- A value depends on the element and on its chain source, so a result taken
-- from the wrong element or from a faulty producer differs from the golden one.
function compute(e: element_t; source: value_t): value_t;
begin
  switch seq_of(e)
  case 0: return bank_of(e) + 1;
  case 1: return (source + 2 * bank_of(e) + 3) % 8;
  else return bank_of(e) + 5;
  endswitch;
end;

function golden(e: element_t): value_t;
begin
  if has_source(e) then
    return compute(e, compute(e - BANKS, 0));
  endif;
  return compute(e, 0);
end;

function mask_bit(mask: 0 .. 15; l: lane_t; b: bank_t): boolean;
begin
  return (mask >> (l * BANKS + b)) % 2 = 1;
end;

function store_owed(): boolean;
begin
  if store_next = STORES then
    return false;
  endif;
  if !is_store(store_next / LANES) then
    return true;
  endif;
  return !isundefined(store_data[store_next % LANES][store_next / LANES]);
end;

function finished(): boolean;
begin
  return lane[0].commit = ELEMENTS & lane[1].commit = ELEMENTS
         & store_next = STORES
         & lane[0].out_count = 0 & lane[1].out_count = 0;
end;

procedure send(l: lane_t; k: kind_t; e: element_t; res: boolean; d: value_t);
begin
  assert lane[l].out_count < QUEUE "lane output queue overflow";
  lane[l].out[lane[l].out_count].kind := k;
  lane[l].out[lane[l].out_count].element := e;
  lane[l].out[lane[l].out_count].res_valid := res;
  if res then
    lane[l].out[lane[l].out_count].res_data := d;
  else
    undefine lane[l].out[lane[l].out_count].res_data;
  endif;
  lane[l].out_count := lane[l].out_count + 1;
end;

procedure pop(l: lane_t);
begin
  for i: 0 .. QUEUE - 2 do
    lane[l].out[i] := lane[l].out[i + 1];
  endfor;
  undefine lane[l].out[QUEUE - 1];
  lane[l].out_count := lane[l].out_count - 1;
end;

-- lane takes one element of a frame whose reads completed
procedure accept(l: lane_t; e: element_t; fault: boolean);
var source: value_t;
begin
  if lane[l].expect != e then
    return;
  endif;

  source := 0;
  if has_source(e) then
    source := lane[l].result[e - BANKS];
  endif;

  lane[l].result[e] := compute(e, source);
  lane[l].faulty[e] := fault;
  if fault then
    lane[l].result[e] := (lane[l].result[e] + 8) % 16;
  endif;
  lane[l].expect := e + 1;
end;

-- The oldest owed store element is written once its lane has committed it.
-- Elements that are not stores owe nothing and are passed over.
procedure drain_stores();
var e: element_t;
    l: lane_t;
begin
  while store_owed() do
    e := store_next / LANES;
    l := store_next % LANES;
    if is_store(e) then
      assert store_data[l][e] = golden(e) "stored data differs from the fault-free one";
      assert store_next >= memory_order "store element written out of program order";
      memory := store_data[l][e];
      memory_order := store_next;
      undefine store_data[l][e];
    endif;
    store_next := store_next + 1;
  endwhile;
end;

startstate
begin
  for l: lane_t do
    lane[l].expect := 0;
    lane[l].commit := 0;
    lane[l].out_count := 0;
    lane[l].streak := 0;
    undefine lane[l].result;
    undefine lane[l].faulty;
    undefine lane[l].out;
    undefine lane[l].streak_element;
    undefine store_data[l];
    commit_point[l] := 0;
  endfor;

  next_frame := 0;
  undefine in_progress;
  undefine rewind_element;
  rewind_count := 0;
  hard_fault := false;
  faults := 0;
  store_next := 0;
  memory := 0;
  memory_order := 0;
end;

-- issue
rule "issue frame"
  !hard_fault & isundefined(in_progress.seq) & next_frame < FRAMES
==>
begin
  in_progress.seq := next_frame;
  in_progress.first_bank := 0;
  next_frame := next_frame + 1;
end;

-- Slots 0 to 2 end and both lanes take the frame in the same cycle. The mask
-- picks the elements whose residue check will fail (bit 2 lane + bank). Two
-- lanes that fail one element of one issue report it in the same cycle and the
-- spine takes one rewind for both, so a mask never fails a bank in both lanes.
ruleset mask: 0 .. 15 do
  rule "frame reads complete"
    !hard_fault & !isundefined(in_progress.seq)
  ==>
  var injected: 0 .. 4;
  begin
    injected := 0;
    for l: lane_t do
      for b: bank_t do
        if mask_bit(mask, l, b) then
          if b < in_progress.first_bank
             | lane[l].expect < in_progress.seq * BANKS + in_progress.first_bank
             | lane[l].expect > in_progress.seq * BANKS + b
             | mask_bit(mask, 1 - l, b) then
            return;
          endif;
          injected := injected + 1;
        endif;
      endfor;
    endfor;
    if faults + injected > FAULTS then
      return;
    endif;
    faults := faults + injected;

    for l: lane_t do
      for b: bank_t do
        if b >= in_progress.first_bank then
          accept(l, in_progress.seq * BANKS + b, mask_bit(mask, l, b));
        endif;
      endfor;
    endfor;
    undefine in_progress;
  end;
endruleset;

-- check and commit, oldest element of each lane first
ruleset l: lane_t do
  rule "check passes and element commits"
    !hard_fault & lane[l].commit < lane[l].expect & lane[l].out_count < QUEUE
    & !lane[l].faulty[lane[l].commit]
  ==>
  var e: element_t;
  begin
    e := lane[l].commit;
    assert lane[l].result[e] = golden(e) "committed result differs from the fault-free one";
    if lane[l].streak > 0 & lane[l].streak_element = e then
      lane[l].streak := 0;
      undefine lane[l].streak_element;
    endif;
    undefine lane[l].faulty[e];
    lane[l].commit := e + 1;
    if is_store(e) then
      send(l, COMMIT, e, true, lane[l].result[e]);
    else
      send(l, COMMIT, e, false, 0);
    endif;
    if seq_of(e) > 0 then
      undefine lane[l].result[e];
    endif;
  end;

  rule "check fails and younger work is squashed"
    !hard_fault & lane[l].commit < lane[l].expect & lane[l].out_count < QUEUE
    & lane[l].faulty[lane[l].commit]
  ==>
  var e: element_t;
  begin
    e := lane[l].commit;
    for y: element_t do
      if y >= e & y < lane[l].expect then
        undefine lane[l].result[y];
        undefine lane[l].faulty[y];
      endif;
    endfor;
    lane[l].expect := e;

    if lane[l].streak > 0 & lane[l].streak_element = e then
      if lane[l].streak < HARD_LIMIT then
        lane[l].streak := lane[l].streak + 1;
      endif;
    else
      lane[l].streak := 1;
      lane[l].streak_element := e;
    endif;

    send(l, CHK_FAIL, e, false, 0);
  end;
endruleset;

-- spine takes one message from a lane
ruleset l: lane_t do
  rule "spine takes chk_fail"
    lane[l].out_count > 0 & lane[l].out[0].kind = CHK_FAIL
  ==>
  var e: element_t;
      covered: boolean;
  begin
    e := lane[l].out[0].element;
    pop(l);

    if hard_fault then
      return;
    endif;
    if e < commit_point[l] then
      error "chk_fail for an element that the lane has committed";
    endif;

    -- The frame in progress already carries the failing element to a lane
    -- that has squashed, and a second rewind would abandon its slots.
    covered := KEEP_COVERED_FRAME & !isundefined(in_progress.seq)
               & in_progress.seq = seq_of(e) & in_progress.first_bank <= bank_of(e);

    if seq_of(e) < next_frame & !covered then
      if !isundefined(rewind_element) & rewind_element = e then
        rewind_count := rewind_count + 1;
      else
        rewind_count := 1;
        rewind_element := e;
      endif;

      if rewind_count = HARD_LIMIT then
        hard_fault := true;
        undefine in_progress;
      else
        in_progress.seq := seq_of(e);
        in_progress.first_bank := bank_of(e);
        next_frame := seq_of(e) + 1;
      endif;
    endif;
  end;

  rule "spine takes commit point"
    lane[l].out_count > 0 & lane[l].out[0].kind = COMMIT
  ==>
  var e: element_t;
  begin
    e := lane[l].out[0].element;
    if hard_fault then
      pop(l);
      return;
    endif;

    if e != commit_point[l] then
      error "commit point skipped or repeated an element";
    endif;
    commit_point[l] := e + 1;

    if lane[l].out[0].res_valid then
      if !is_store(e) then
        error "res_valid from an element that is not a store";
      endif;
      store_data[l][e] := lane[l].out[0].res_data;
    endif;
    pop(l);
    drain_stores();
  end;
endruleset;

rule "finished"
  hard_fault | finished()
==>
begin
end;

-- properties
invariant "hard fault only after three failures of one element in one lane"
  hard_fault -> exists l: lane_t do lane[l].streak >= HARD_LIMIT endexists;

invariant "memory ends with the youngest store"
  store_next = STORES -> memory = golden(ELEMENTS - 1) & memory_order = STORES - 1;

liveness "every element commits unless a hard fault"
  hard_fault | finished();
