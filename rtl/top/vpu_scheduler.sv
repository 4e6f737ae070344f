// Frame scheduler. It walks the issue queue one quad at a time and sends the
// lanes a frame command every four cycles, with slot 2 or a stolen frame for
// the scrubber. Each instruction frame takes the next sequence number, which
// the replay window maps back to its queue entry and quad, so that a residue
// mismatch can rewind the issue point to the failing frame in the next cycle.
// After a hard fault the frames in flight are sent again with vl = 0, so that
// every lane drains to the same point.
module vpu_scheduler
  import vpu_pkg::*;
#(
  parameter int QUEUE_DEPTH   = 16,
  parameter int TAG_BITS      = $clog2(QUEUE_DEPTH),
  parameter int WINDOW_FRAMES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,
  input  logic                init_busy,
  input  logic                resume,
  input  logic                lsu_busy,

  // lane reports, registered at the spine
  input  logic [3:0]          chk_fail,
  input  logic [3:0][7:0]     chk_seq,
  input  logic [3:0][1:0]     chk_bank,
  input  logic [3:0][7:0]     cm_seq,
  input  logic [3:0][1:0]     cm_bank,
  input  logic                res0_valid,
  input  logic [7:0]          res0_seq,
  output logic                res0_scalar,

  // issue queue
  input  logic [TAG_BITS-1:0] queue_head,
  input  logic [TAG_BITS-1:0] queue_tail,
  input  logic [TAG_BITS:0]   queue_count,
  output logic                queue_pop,
  output logic                queue_flush,
  output logic [TAG_BITS-1:0] queue_read_index,
  input  lane_op_e            queue_op,
  input  logic                queue_bscalar,
  input  logic [4:0]          queue_vd,
  input  logic [4:0]          queue_vs1,
  input  logic [4:0]          queue_vs2,
  input  logic [31:0]         queue_scalar,
  input  logic [1:0]          queue_scalar_res,
  input  logic [7:0]          queue_vl,
  output logic [TAG_BITS-1:0] queue_peek_index,
  input  lane_op_e            queue_peek_op,
  input  logic [7:0]          queue_peek_vl,
  input  logic [2:0]          queue_peek_last_quad,

  // scrubber
  input  logic                scrub_want,
  input  logic                scrub_behind,
  input  logic                scrub_far_behind,
  input  logic [7:0]          scrub_row,
  output logic                scrub_done_one,
  output logic                scrub_done_three,

  // load/store unit
  output logic                ask_valid,
  output logic [TAG_BITS-1:0] ask_tag,
  output logic [2:0]          ask_quad,
  input  logic                ask_grant,
  output logic                fr_valid,
  output logic                fr_store,
  output logic                fr_reissue,
  output logic [TAG_BITS-1:0] fr_tag,
  output logic [2:0]          fr_quad,
  output logic [1:0]          fr_first_bank,
  output logic [7:0]          fr_seq,
  output logic                rt_valid,
  output logic [TAG_BITS-1:0] rt_tag,
  output logic [2:0]          rt_quad,
  output logic                lsu_flush,

  // frame command to the lanes
  output logic                cmd_frame,
  output logic                cmd_valid,
  output lane_op_e            cmd_op,
  output logic                cmd_bscalar,
  output logic [4:0]          cmd_vd,
  output logic [4:0]          cmd_vs1,
  output logic [4:0]          cmd_vs2,
  output logic [2:0]          cmd_quad,
  output logic [1:0]          cmd_first_bank,
  output logic [7:0]          cmd_seq,
  output logic [7:0]          cmd_vl,
  output logic [31:0]         cmd_scalar,
  output logic [1:0]          cmd_scalar_res,
  output logic                cmd_scrub,
  output logic                cmd_steal,
  output logic [7:0]          cmd_scrub_row,

  // state and events
  output logic                hard_fault,
  output logic                in_flight,
  output logic [2:0]          commits,
  output logic                fault_event,
  output logic [1:0]          fault_lane,
  output logic [1:0]          fault_bank,
  output logic [7:0]          fault_seq
);

  localparam int SLOT_BITS = $clog2(WINDOW_FRAMES);

  function automatic logic [TAG_BITS-1:0] next_index(input logic [TAG_BITS-1:0] index);
    return index == TAG_BITS'(QUEUE_DEPTH - 1) ? '0 : index + TAG_BITS'(1);
  endfunction

  function automatic logic [TAG_BITS:0] index_offset(input logic [TAG_BITS-1:0] index,
                                                     input logic [TAG_BITS-1:0] base);
    return index >= base ? (TAG_BITS + 1)'(index - base)
                         : (TAG_BITS + 1)'(index) + (TAG_BITS + 1)'(QUEUE_DEPTH) - (TAG_BITS + 1)'(base);
  endfunction

  // frames from old_seq up to top_seq are in flight
  logic [7:0] next_seq;
  logic [7:0] top_seq;
  logic [7:0] old_seq;
  logic       retire;

  // replay window, one slot per frame in flight, written when a frame is first sent
  logic [TAG_BITS-1:0] window_entry [WINDOW_FRAMES];
  logic [2:0]          window_quad  [WINDOW_FRAMES];
  logic                window_last  [WINDOW_FRAMES];
  logic                window_load  [WINDOW_FRAMES];
  logic                window_store [WINDOW_FRAMES];
  logic                window_scalar[WINDOW_FRAMES];
  logic [4:0]          window_active[WINDOW_FRAMES];

  // issue pointer with its entry, quad and distance from the head
  logic [TAG_BITS-1:0] issue_entry;
  logic [2:0]          issue_quad;
  logic [TAG_BITS:0]   issue_offset;

  logic [1:0] gap;
  logic       flush_now;

  // The frame in progress is the last instruction frame. A report of its seq
  // takes no rewind while its element sequence can still bring the element,
  // and last_banks marks those banks. Bank b enters EC 5 + b - first_bank
  // cycles after the command, one cycle after the failing lane expects it
  // again, so from the seventh cycle on the lowest bank drops out each cycle.
  logic [7:0] last_seq;
  logic [3:0] last_banks;
  logic [2:0] last_age;

  // failures of this cycle, each lane looked up in parallel
  logic [3:0]               lane_before_next;
  logic [3:0]               lane_covered;
  logic [3:0]               lane_eligible;
  logic [3:0]               lane_pick;
  logic [3:0]               lane_rewound;
  logic [3:0][TAG_BITS-1:0] lane_entry;
  logic [3:0][2:0]          lane_quad;
  logic [3:0]               lane_last;
  logic [3:0]               lane_memory;
  logic [3:0]               lane_store;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [7:0]           distance;
      logic [SLOT_BITS-1:0] slot;
      distance               = next_seq - chk_seq[lane];
      slot                   = chk_seq[lane][SLOT_BITS-1:0];
      lane_before_next[lane] = distance != 8'd0 && !distance[7];
      lane_covered[lane]     = last_banks[chk_bank[lane]] && last_seq == chk_seq[lane];
      lane_eligible[lane]    = chk_fail[lane] && lane_before_next[lane] && !lane_covered[lane];
      lane_entry[lane]       = window_entry[slot];
      lane_quad[lane]        = window_quad[slot];
      lane_last[lane]        = window_last[slot];
      lane_memory[lane]      = window_load[slot] || window_store[slot];
      lane_store[lane]       = window_store[slot];
    end
  end

  // Oldest of the remaining reports, lowest lane on a tie. Reports lie within
  // one window, so the sign of a seq difference orders them. Every lane that
  // ties with the pick is rewound by the same frame.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_pick[lane]    = lane_eligible[lane];
      lane_rewound[lane] = lane_eligible[lane];
      for (int other = 0; other < NUM_LANES; other++) begin
        logic [7:0] difference;
        logic       other_older;
        logic       other_tied;
        difference  = chk_seq[other] - chk_seq[lane];
        other_older = difference[7] || (difference == 8'd0 && chk_bank[other] < chk_bank[lane]);
        other_tied  = difference == 8'd0 && chk_bank[other] == chk_bank[lane];
        if (other != lane && lane_eligible[other] && (other_older || (other_tied && other < lane))) begin
          lane_pick[lane] = 1'b0;
        end
        if (other != lane && lane_eligible[other] && other_older) begin
          lane_rewound[lane] = 1'b0;
        end
      end
    end
  end

  logic [1:0]          fail_lane;
  logic [7:0]          fail_seq;
  logic [7:0]          fail_seq_next;
  logic [1:0]          fail_bank;
  logic [TAG_BITS-1:0] rewind_entry;
  logic [2:0]          rewind_quad;
  logic                rewind_last;
  logic                rewind_memory;
  logic                rewind_store;
  logic                rewind;

  always_comb begin
    fail_lane     = 2'd0;
    fail_seq      = 8'd0;
    fail_seq_next = 8'd0;
    fail_bank     = 2'd0;
    rewind_entry  = '0;
    rewind_quad   = 3'd0;
    rewind_last   = 1'b0;
    rewind_memory = 1'b0;
    rewind_store  = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_pick[lane]) begin
        fail_lane     = fail_lane | 2'(lane);
        fail_seq      = fail_seq | chk_seq[lane];
        fail_seq_next = fail_seq_next | (chk_seq[lane] + 8'd1);
        fail_bank     = fail_bank | chk_bank[lane];
        rewind_entry  = rewind_entry | lane_entry[lane];
        rewind_quad   = rewind_quad | lane_quad[lane];
        rewind_last   = rewind_last | lane_last[lane];
        rewind_memory = rewind_memory | lane_memory[lane];
        rewind_store  = rewind_store | lane_store[lane];
      end
    end
  end

  assign rewind = lane_eligible != 4'd0;

  // Hard fault on the third rewind to one element in a row. The count follows
  // every lane that the rewind serves, so that a stuck lane which ties with a
  // lower lane keeps its count.
  logic [1:0] repeat_count;
  logic [3:0] repeat_lanes;
  logic [7:0] repeat_seq;
  logic [1:0] repeat_bank;
  logic [3:0] lane_repeat;
  logic       same_element;
  logic       fault_now;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_repeat[lane] = lane_rewound[lane] && repeat_lanes[lane]
                       && repeat_seq == chk_seq[lane] && repeat_bank == chk_bank[lane];
    end
  end

  assign same_element = repeat_count != 2'd0 && lane_repeat != 4'd0;
  assign fault_now    = rewind && !hard_fault && same_element && repeat_count == 2'd2;

  // A rewind in the cycle that the counted element's frame retires goes to a
  // younger element, so it takes precedence and starts a count of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_count <= 2'd0;
    end else if (fault_now) begin
      repeat_count <= 2'd0;
    end else if (rewind) begin
      repeat_count <= same_element ? repeat_count + 2'd1 : 2'd1;
      repeat_lanes <= same_element ? lane_repeat : lane_rewound;
      repeat_seq   <= fail_seq;
      repeat_bank  <= fail_bank;
    end else if (retire && old_seq == repeat_seq) begin
      repeat_count <= 2'd0;
    end
  end

  // the stuck lane, which need not be the one picked
  always_comb begin
    fault_lane = fail_lane;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_repeat[lane]) begin
        fault_lane = 2'(lane);
      end
    end
  end

  assign fault_event = fault_now;
  assign fault_bank  = fail_bank;
  assign fault_seq   = fail_seq;

  // retirement of the oldest frame
  logic [SLOT_BITS-1:0] old_slot;

  assign old_slot = old_seq[SLOT_BITS-1:0];

  always_comb begin
    retire = old_seq != top_seq;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [7:0] age;
      age = cm_seq[lane] - old_seq;
      if (!((age == 8'd0 && cm_bank[lane] == 2'd3) || (age != 8'd0 && !age[7]))) begin
        retire = 1'b0;
      end
    end
  end

  assign queue_pop = retire && window_last[old_slot] && !hard_fault;
  assign in_flight = old_seq != top_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= retire && !hard_fault && (window_load[old_slot] || window_store[old_slot]);
    end
  end

  always_ff @(posedge clk) begin
    rt_tag  <= window_entry[old_slot];
    rt_quad <= window_quad[old_slot];
  end

  // next instruction frame at the issue pointer
  logic       stopped;
  logic       reissue;
  logic       has_work;
  logic       issue_memory;
  logic       issue_reads_c;
  logic       issue_last;
  logic [7:0] next_age;
  logic       window_room;
  logic       grant_match;
  logic       issue_ready;

  logic                ask_previous_valid;
  logic [TAG_BITS-1:0] ask_previous_tag;
  logic [2:0]          ask_previous_quad;

  assign queue_peek_index = issue_entry;
  assign stopped       = hard_fault || fault_now;
  assign reissue       = next_seq != top_seq;
  assign has_work      = issue_offset < queue_count;
  assign issue_memory  = queue_peek_op == OP_LOAD || queue_peek_op == OP_STORE;
  assign issue_reads_c = op_reads_c(queue_peek_op);
  assign issue_last    = issue_quad == queue_peek_last_quad;
  assign next_age      = next_seq - old_seq;
  assign window_room   = reissue || next_age < 8'(WINDOW_FRAMES);
  assign grant_match   = ask_grant && ask_previous_valid
                      && ask_previous_tag == issue_entry && ask_previous_quad == issue_quad;
  assign issue_ready   = has_work && window_room && !stopped
                      && (!issue_memory || reissue || grant_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_valid          <= 1'b0;
      ask_previous_valid <= 1'b0;
    end else begin
      ask_valid          <= has_work && issue_memory && !reissue && !stopped;
      ask_previous_valid <= ask_valid;
    end
  end

  always_ff @(posedge clk) begin
    ask_tag           <= issue_entry;
    ask_quad          <= issue_quad;
    ask_previous_tag  <= ask_tag;
    ask_previous_quad <= ask_quad;
  end

  // frame choice, overridden by a rewind
  logic frame_due;
  logic send_drain;
  logic send_steal;
  logic send_issue;
  logic send_scrub;
  logic send_frame;
  logic instr_frame;
  logic drain_frame;
  logic queue_frame;

  logic [3:0] ask_wait;

  assign frame_due   = gap == 2'd3 && !init_busy;
  assign send_drain  = frame_due && hard_fault && reissue;
  // A memory frame that waits for its grant holds off steals for the first 15
  // cycles of its wait in which a frame is due, unless the scrubber is six rows
  // behind. A memory that answers at once grants within 11, and a steal that ends
  // after the grant lets a load stream's beats run past the load FIFO; such a
  // stream reads a row in each frame and never falls six rows behind. Frames that
  // are each granted within 15 due cycles give the scrubber one row apiece, so
  // without the six-row term they would hold it below a pace faster than one row
  // a frame.
  assign send_steal  = frame_due && !send_drain && scrub_behind && (!issue_ready || issue_reads_c)
                    && (!ask_valid || ask_wait == 4'd15 || scrub_far_behind);
  assign send_issue  = frame_due && !send_drain && !send_steal && issue_ready;
  // No scrub-only frame while a memory frame is asked for. Its grant can come in the
  // next cycle, and a frame lost there lets a load stream's beats run past the load
  // FIFO. The memory frame reads the scrub row in its own slot 2 instead.
  assign send_scrub  = frame_due && !send_drain && !send_steal && !send_issue && scrub_want
                    && !ask_valid;

  assign send_frame  = rewind || send_drain || send_steal || send_issue || send_scrub;
  assign instr_frame = rewind || send_drain || send_issue;
  assign drain_frame = stopped && (rewind || send_drain);
  assign queue_frame = (rewind || send_issue) && !drain_frame;

  assign queue_read_index = rewind ? rewind_entry : issue_entry;

  // Cycles in which a frame was due while the asked memory frame waited for its
  // grant. Stolen frames leave the count alone, so one wait holds steals off for
  // its first 15 due cycles at most.
  always_ff @(posedge clk) begin
    if (!rst_n || !ask_valid || instr_frame) begin
      ask_wait <= 4'd0;
    end else if (frame_due && ask_wait != 4'd15) begin
      ask_wait <= ask_wait + 4'd1;
    end
  end

  // frame fields
  logic [2:0] frame_quad;
  logic [1:0] frame_first_bank;
  logic [7:0] frame_seq;
  logic       frame_scrub;
  logic       advance;

  assign frame_quad       = rewind ? rewind_quad : issue_quad;
  assign frame_first_bank = rewind ? fail_bank : 2'd0;
  assign frame_seq        = rewind ? fail_seq : next_seq;
  assign frame_scrub      = instr_frame ? scrub_want && (drain_frame || !op_reads_c(queue_op)) : send_scrub;
  assign advance          = rewind ? rewind_last : issue_last;

  // load/store notice
  assign fr_valid      = queue_frame && (rewind ? rewind_memory : issue_memory);
  assign fr_store      = rewind ? rewind_store : queue_peek_op == OP_STORE;
  assign fr_reissue    = rewind || reissue;
  assign fr_tag        = queue_read_index;
  assign fr_quad       = frame_quad;
  assign fr_first_bank = frame_first_bank;
  assign fr_seq        = frame_seq;

  // frame command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_frame <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_scrub <= 1'b0;
      cmd_steal <= 1'b0;
    end else begin
      cmd_frame <= send_frame;
      if (send_frame) begin
        cmd_valid <= instr_frame;
        cmd_scrub <= frame_scrub;
        cmd_steal <= send_steal && !rewind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_frame) begin
      cmd_scrub_row <= scrub_row;
    end
    if (instr_frame) begin
      cmd_quad       <= drain_frame ? 3'd0 : frame_quad;
      cmd_first_bank <= frame_first_bank;
      cmd_seq        <= frame_seq;
      if (drain_frame) begin
        cmd_op         <= OP_ADD;
        cmd_bscalar    <= 1'b1;
        cmd_vd         <= 5'd0;
        cmd_vs1        <= 5'd0;
        cmd_vs2        <= 5'd0;
        cmd_vl         <= 8'd0;
        cmd_scalar     <= 32'd0;
        cmd_scalar_res <= 2'd0;
      end else begin
        cmd_op         <= queue_op;
        cmd_bscalar    <= queue_bscalar;
        cmd_vd         <= queue_vd;
        cmd_vs1        <= queue_vs1;
        cmd_vs2        <= queue_vs2;
        cmd_vl         <= queue_vl;
        cmd_scalar     <= queue_scalar;
        cmd_scalar_res <= queue_scalar_res;
      end
    end
  end

  // Fill the slot of a new frame from the issue pointer. When a rewind takes
  // this cycle instead, the same frame gets the same seq later, so the early
  // write does no harm.
  logic [SLOT_BITS-1:0] new_slot;
  logic [7:0]           issue_remaining;
  logic [4:0]           issue_active;

  assign new_slot        = next_seq[SLOT_BITS-1:0];
  assign issue_remaining = queue_peek_vl - {issue_quad, 4'd0};

  always_comb begin
    if (queue_peek_op == OP_MVXS || queue_peek_op == OP_MVSX) begin
      issue_active = 5'd1;
    end else if (issue_remaining > 8'd16) begin
      issue_active = 5'd16;
    end else begin
      issue_active = issue_remaining[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (send_issue && !reissue) begin
      window_entry[new_slot]  <= issue_entry;
      window_quad[new_slot]   <= issue_quad;
      window_last[new_slot]   <= issue_last;
      window_load[new_slot]   <= queue_peek_op == OP_LOAD;
      window_store[new_slot]  <= queue_peek_op == OP_STORE;
      window_scalar[new_slot] <= queue_peek_op == OP_MVXS;
      window_active[new_slot] <= issue_active;
    end
  end

  // sequence numbers, issue pointer and frame spacing
  logic [TAG_BITS-1:0] pointer_entry;
  logic [TAG_BITS:0]   pointer_offset;

  assign pointer_entry  = rewind ? rewind_entry : issue_entry;
  assign pointer_offset = rewind ? index_offset(rewind_entry, queue_head) : issue_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq     <= 8'd0;
      top_seq      <= 8'd0;
      old_seq      <= 8'd0;
      issue_entry  <= '0;
      issue_quad   <= 3'd0;
      issue_offset <= '0;
      gap          <= 2'd3;
    end else begin
      if (send_frame) begin
        gap <= 2'd0;
      end else if (gap != 2'd3) begin
        gap <= gap + 2'd1;
      end

      if (rewind) begin
        next_seq <= fail_seq_next;
      end else if (send_drain || send_issue) begin
        next_seq <= next_seq + 8'd1;
      end
      if (send_issue && !rewind && !reissue) begin
        top_seq <= next_seq + 8'd1;
      end

      if (retire) begin
        old_seq <= old_seq + 8'd1;
      end

      if (flush_now) begin
        issue_entry  <= queue_tail;
        issue_quad   <= 3'd0;
        issue_offset <= '0;
      end else if (queue_frame) begin
        issue_entry  <= advance ? next_index(pointer_entry) : pointer_entry;
        issue_quad   <= advance ? 3'd0 : frame_quad + 3'd1;
        issue_offset <= pointer_offset + (TAG_BITS + 1)'(advance) - (TAG_BITS + 1)'(queue_pop);
      end else if (queue_pop) begin
        issue_offset <= issue_offset - (TAG_BITS + 1)'(1);
      end
    end
  end

  // frame in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_banks <= 4'd0;
      last_age   <= 3'd0;
    end else if (instr_frame) begin
      last_banks <= 4'b1111 << frame_first_bank;
      last_age   <= 3'd0;
    end else if (last_age != 3'd6) begin
      last_age <= last_age + 3'd1;
    end else begin
      last_banks <= {last_banks[2:0], 1'b0} & last_banks;
    end
  end

  always_ff @(posedge clk) begin
    if (instr_frame) begin
      last_seq <= frame_seq;
    end
  end

  // Scrub rows count as read only once a frame's slot 2 is past: a rewind in
  // the next two cycles abandons them, and the next frame then reads them again.
  // The pointer moves a cycle after that, which only lets a rewind in gap 2
  // read the last row once more.
  logic pending_one;
  logic pending_three;
  logic confirm;

  assign confirm = gap == 2'd1 && !rewind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_done_one   <= 1'b0;
      scrub_done_three <= 1'b0;
    end else begin
      scrub_done_one   <= confirm && pending_one;
      scrub_done_three <= confirm && pending_three;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_one   <= 1'b0;
      pending_three <= 1'b0;
    end else if (send_frame) begin
      pending_one   <= frame_scrub;
      pending_three <= send_steal && !rewind;
    end else if (confirm) begin
      pending_one   <= 1'b0;
      pending_three <= 1'b0;
    end
  end

  // The queue, the load/store unit and dispatch are flushed a cycle after the
  // fault, which also discards whatever dispatch pushed in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_now <= 1'b0;
    end else begin
      flush_now <= fault_now;
    end
  end

  assign queue_flush = flush_now;
  assign lsu_flush   = flush_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hard_fault <= 1'b0;
    end else if (fault_now) begin
      hard_fault <= 1'b1;
    end else if (hard_fault && resume && !reissue && !in_flight && !lsu_busy) begin
      hard_fault <= 1'b0;
    end
  end

  // active elements committed this cycle
  logic [3:0][7:0] cm_previous_seq;
  logic [3:0][1:0] cm_previous_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_previous_seq  <= {4{8'd255}};
      cm_previous_bank <= {4{2'd3}};
    end else begin
      cm_previous_seq  <= cm_seq;
      cm_previous_bank <= cm_bank;
    end
  end

  always_comb begin
    commits = 3'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic moved;
      logic active;
      moved   = cm_seq[lane] != cm_previous_seq[lane] || cm_bank[lane] != cm_previous_bank[lane];
      active  = 5'({cm_bank[lane], 2'(lane)}) < window_active[cm_seq[lane][SLOT_BITS-1:0]];
      commits = commits + 3'(moved && active);
    end
  end

  assign res0_scalar = res0_valid && window_scalar[res0_seq[SLOT_BITS-1:0]];

  // The rewound frame must be on the command register in the cycle after the
  // check register holds the failure, so that the failing element reaches EX1
  // within the replay limit. The check also waits for the reset pin, because
  // at power-up the synchronized reset is not known for two cycles.
  logic       rewind_q;
  logic [7:0] rewind_seq_q;

  always_ff @(posedge clk) begin
    rewind_q     <= rewind && rst_n;
    rewind_seq_q <= fail_seq;
  end

  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && rewind_q) begin
      rewind_in_time: assert (cmd_frame && cmd_valid && cmd_seq == rewind_seq_q);
    end
  end

endmodule
