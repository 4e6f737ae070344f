// Load/store unit: AXI4 master, memory SEC-DED, load buffer and store beat assembly.
//
// Requests. Every accepted vle32/vlse32/vse32/vsse32 with vl > 0 is handed over
// on req_* in program order, in the cycle it is dispatched (req_ready is a
// register). req_tag is the issue-queue entry of the instruction, and frames
// and retirements name the instruction by it. A tag is not reused before the
// instruction's last frame has retired, but the unit may still owe memory
// traffic for it then. Instructions with vl = 0 never arrive.
//
// Ask and grant. Before a new load or store frame the scheduler holds ask_*
// from a register. ask_grant is a register too and answers the ask of the
// previous cycle. For a load it means that every active element of the quad is
// readable for the frame (FIFO or buffer), for a store that the store buffer
// can take all the quad's elements. A grant must hold until that frame has
// been issued. Reissued frames are never asked, so the resources of every
// issued frame are kept until it retires.
//
// Frames. fr_* is the frame command that the scheduler loads into its output
// register at the end of this cycle (F - 1), for memory frames only. It may
// come straight from the spine's check register through the replay window, so
// it can drive the buffer macro address but should see little logic before it.
// For a load, ld_word[l] must hold the word of lane l, bank b of the quad in
// cycle F + 1 + b for every bank from fr_first_bank to 3, from the output
// register of this unit, coded as vpu_pkg::rf_encode gives it (poison set for
// a poisoned element). An inactive element's word is don't care. A reissued
// frame (fr_reissue) has the same tag, quad and seq as before and is served the
// same way, from the buffer. A rewind can send its frame one to three cycles
// after the previous one, and from its cycle F + 1 on only the new frame's
// words count. Element (quad q, bank b) of lane l is element 16 q + 4 b + l of
// the vector.
//
// Store data. st_* are the lanes' res_* outputs, registered once at the
// spine, with vmv.x.s results already removed. Each active store element
// arrives exactly once, at commit, in program order for its lane, with the seq
// and bank of its frame, so its element index follows from the frame notices
// (or from counting the lane's active elements).
//
// Retirement. rt_valid is a one-cycle pulse when every lane has committed
// every element of memory frame (rt_tag, rt_quad); at most one a cycle, in
// program order. Its load-buffer entries are free from the next cycle.
//
// Hard fault. flush is a one-cycle pulse: drop every request and store
// element, send no new address, finish each write burst whose AW was taken
// with WSTRB = 0 and a correct WLAST, take every B response and discard the
// read data still owed. Store elements that arrive after the flush belong to
// discarded frames and are dropped too. They go on arriving after the memory
// port has drained, until the drain frames retire, so the store check is held
// off for the whole of hard_fault, the spine's state from the flush until
// RESUME takes effect. No frame notice comes until the spine leaves the hard
// fault, and by then every frame has retired. busy is high while any request
// is unfinished or any transfer is outstanding, and the spine leaves the hard
// fault only when it is low.
//
// rst_n is the synchronized core reset, and every memory valid and ready is
// low while it is asserted. Events are counts for this clk cycle. The log
// candidate is the lowest kind (2, 3 or 6) found in the cycle, with its
// address in log_addr.
module vpu_lsu #(
  parameter int QUEUE_DEPTH = 16,
  parameter int TAG_BITS    = $clog2(QUEUE_DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_pin_n,
  input  logic                      flush,
  input  logic                      hard_fault,
  output logic                      busy,

  // requests in program order
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [TAG_BITS-1:0]       req_tag,
  input  logic                      req_store,
  input  logic                      req_strided,
  input  logic [31:0]               req_base,
  input  logic [31:0]               req_stride,
  input  logic [7:0]                req_vl,

  // ask before a new memory frame
  input  logic                      ask_valid,
  input  logic [TAG_BITS-1:0]       ask_tag,
  input  logic [2:0]                ask_quad,
  output logic                      ask_grant,

  // frame command of the next cycle
  input  logic                      fr_valid,
  input  logic                      fr_store,
  input  logic                      fr_reissue,
  input  logic [TAG_BITS-1:0]       fr_tag,
  input  logic [2:0]                fr_quad,
  input  logic [1:0]                fr_first_bank,
  input  logic [7:0]                fr_seq,

  // load data to the lanes
  output logic [3:0][41:0]          ld_word,

  // store elements from the lanes
  input  logic [3:0]                st_valid,
  input  logic [3:0][7:0]           st_seq,
  input  logic [3:0][1:0]           st_bank,
  input  logic [3:0][31:0]          st_data,
  input  logic [3:0]                st_poison,

  // retired memory frames
  input  logic                      rt_valid,
  input  logic [TAG_BITS-1:0]       rt_tag,
  input  logic [2:0]                rt_quad,

  // events
  output logic [2:0]                ev_mem_ce,
  output logic [2:0]                ev_mem_ue,
  output logic                      log_valid,
  output logic [3:0]                log_kind,
  output logic [31:0]               log_addr,

  // AXI4 master
  output logic                      mem_awvalid,
  input  logic                      mem_awready,
  output logic [31:0]               mem_awaddr,
  output logic [7:0]                mem_awlen,
  output logic [2:0]                mem_awsize,
  output logic                      mem_wvalid,
  input  logic                      mem_wready,
  output logic [127:0]              mem_wdata,
  output logic [15:0]               mem_wstrb,
  output logic                      mem_wlast,
  output logic [27:0]               mem_wuser,
  input  logic                      mem_bvalid,
  output logic                      mem_bready,
  input  logic [1:0]                mem_bresp,
  output logic                      mem_arvalid,
  input  logic                      mem_arready,
  output logic [31:0]               mem_araddr,
  output logic [7:0]                mem_arlen,
  output logic [2:0]                mem_arsize,
  input  logic                      mem_rvalid,
  output logic                      mem_rready,
  input  logic [127:0]              mem_rdata,
  input  logic [1:0]                mem_rresp,
  input  logic                      mem_rlast,
  input  logic [27:0]               mem_ruser
);


  localparam int REQUESTS       = 4;
  localparam int REQUEST_BITS   = $clog2(REQUESTS);
  localparam int READ_BURSTS    = 4;
  localparam int WRITE_BURSTS   = 4;
  localparam int STORE_ELEMENTS = 8;

  // request queue, in program order
  logic                req_store_q   [REQUESTS];
  logic                req_strided_q [REQUESTS];
  logic [TAG_BITS-1:0] req_tag_q     [REQUESTS];
  logic [31:0]         req_base_q    [REQUESTS];
  logic [31:0]         req_stride_q  [REQUESTS];
  logic [7:0]          req_vl_q      [REQUESTS];
  logic [3:0]          req_slot_q    [REQUESTS];
  logic [6:0]          req_end_q     [REQUESTS];
  logic [REQUEST_BITS:0] req_write;
  logic [REQUEST_BITS:0] req_read;
  logic [REQUEST_BITS:0] req_count;
  logic                  req_push;
  logic                  req_pop;

  // load buffer ring, counted in quads of four rows
  logic [6:0] alloc_ptr;
  logic [6:0] free_ptr;
  logic [3:0] req_quads;

  assign req_push  = req_valid && req_ready && !flush;
  assign req_count = req_write - req_read;
  assign req_quads = 4'((9'(req_vl) + 9'd15) >> 4);

  always_ff @(posedge clk) begin
    if (req_push) begin
      req_store_q[req_write[REQUEST_BITS-1:0]]   <= req_store;
      req_strided_q[req_write[REQUEST_BITS-1:0]] <= req_strided;
      req_tag_q[req_write[REQUEST_BITS-1:0]]     <= req_tag;
      req_base_q[req_write[REQUEST_BITS-1:0]]    <= req_base;
      req_stride_q[req_write[REQUEST_BITS-1:0]]  <= req_stride;
      req_vl_q[req_write[REQUEST_BITS-1:0]]      <= req_vl;
      req_slot_q[req_write[REQUEST_BITS-1:0]]    <= alloc_ptr[3:0];
      req_end_q[req_write[REQUEST_BITS-1:0]]     <= alloc_ptr + 7'(req_quads);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      req_write <= '0;
      req_read  <= '0;
      req_ready <= 1'b0;
    end else begin
      req_write <= req_write + (REQUEST_BITS + 1)'(req_push);
      req_read  <= req_read + (REQUEST_BITS + 1)'(req_pop);
      req_ready <= req_count + (REQUEST_BITS + 1)'(req_push) - (REQUEST_BITS + 1)'(req_pop)
                   != (REQUEST_BITS + 1)'(REQUESTS);
    end
  end

  // instruction facts by tag, for frames and grants
  logic                tag_store    [QUEUE_DEPTH];
  logic                tag_strided  [QUEUE_DEPTH];
  logic [7:0]          tag_vl       [QUEUE_DEPTH];
  logic [1:0]          tag_offset   [QUEUE_DEPTH];
  logic [3:0]          tag_slot     [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] tag_complete;
  logic                complete_valid;
  logic [TAG_BITS-1:0] complete_tag;

  always_ff @(posedge clk) begin
    if (req_push) begin
      tag_store[req_tag]   <= req_store;
      tag_strided[req_tag] <= req_strided;
      tag_vl[req_tag]      <= req_vl;
      tag_offset[req_tag]  <= req_base[3:2];
      tag_slot[req_tag]    <= alloc_ptr[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_complete <= '0;
    end else begin
      if (complete_valid) begin
        tag_complete[complete_tag] <= 1'b1;
      end
      if (req_push) begin
        tag_complete[req_tag] <= 1'b0;
      end
    end
  end

  // A load's quads are taken at request time and freed as its frames retire, in order.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      alloc_ptr <= '0;
      free_ptr  <= '0;
    end else begin
      if (req_push && !req_store) begin
        alloc_ptr <= alloc_ptr + 7'(req_quads);
      end
      if (rt_valid && !tag_store[rt_tag]) begin
        free_ptr <= free_ptr + 7'd1;
      end
    end
  end

  // address generation for the oldest request
  logic                 head_valid;
  logic [REQUEST_BITS-1:0] head;
  logic                 gen_started;
  logic [31:0]          gen_address;
  logic [8:0]           gen_left;
  logic [6:0]           gen_position;
  logic [31:0]          cur_address;
  logic [8:0]           cur_left;
  logic [6:0]           cur_position;
  logic [8:0]           page_room;
  logic [5:0]           burst;
  logic                 burst_last;
  logic                 reserved;
  logic                 issue_load;
  logic                 issue_store;
  logic                 read_space;
  logic                 write_space;
  logic                 write_idle;

  assign head_valid = req_count != '0;
  assign head       = req_read[REQUEST_BITS-1:0];

  always_comb begin
    if (gen_started) begin
      cur_address  = gen_address;
      cur_left     = gen_left;
      cur_position = gen_position;
    end else if (req_strided_q[head]) begin
      cur_address  = {req_base_q[head][31:2], 2'b00};
      cur_left     = {1'b0, req_vl_q[head]};
      cur_position = '0;
    end else begin
      cur_address  = {req_base_q[head][31:4], 4'b0000};
      cur_left     = (9'(req_base_q[head][3:2]) + 9'(req_vl_q[head]) + 9'd3) >> 2;
      cur_position = '0;
    end
  end

  // Unit-stride bursts stop at the 4 KB page end.
  assign page_room  = 9'd256 - 9'(cur_address[11:4]);
  assign burst      = req_strided_q[head] ? 6'd1
                    : 6'(cur_left < page_room ? cur_left : page_room);
  assign burst_last = cur_left == 9'(burst);
  assign reserved   = req_end_q[head] - free_ptr <= 7'd16;

  // A load waits for the responses of every older store.
  assign issue_load  = head_valid && !req_store_q[head] && !flush && !mem_arvalid && read_space
                    && (gen_started || (reserved && write_idle));
  assign issue_store = head_valid && req_store_q[head] && !flush && !mem_awvalid && write_space;
  assign req_pop     = (issue_load || issue_store) && burst_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gen_started <= 1'b0;
    end else if (issue_load || issue_store) begin
      gen_started <= !burst_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load || issue_store) begin
      gen_address  <= req_strided_q[head] ? cur_address + {req_stride_q[head][31:2], 2'b00}
                                          : cur_address + {22'b0, burst, 4'b0000};
      gen_left     <= cur_left - 9'(burst);
      gen_position <= cur_position + 7'(burst);
    end
  end

  // address channels
  logic aw_taken;
  logic ar_taken;

  assign aw_taken = mem_awvalid && mem_awready;
  assign ar_taken = mem_arvalid && mem_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_awvalid <= 1'b0;
      mem_arvalid <= 1'b0;
    end else begin
      mem_awvalid <= issue_store || (mem_awvalid && !mem_awready);
      mem_arvalid <= issue_load || (mem_arvalid && !mem_arready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_store) begin
      mem_awaddr <= cur_address;
      mem_awlen  <= 8'(burst - 6'd1);
      mem_awsize <= req_strided_q[head] ? 3'd2 : 3'd4;
    end
    if (issue_load) begin
      mem_araddr <= cur_address;
      mem_arlen  <= 8'(burst - 6'd1);
      mem_arsize <= req_strided_q[head] ? 3'd2 : 3'd4;
    end
  end

  // read side
  logic                read_busy;
  logic                write_stall;
  logic                write_valid;
  logic [3:0]          write_enable;
  logic [3:0][5:0]     write_row;
  logic [3:0][41:0]    write_word;
  logic                progress_valid;
  logic [TAG_BITS-1:0] progress_tag;
  logic [6:0]          progress_position;
  logic [2:0]          read_ce;
  logic [2:0]          read_ue;
  logic                read_log;
  logic [3:0]          read_log_kind;
  logic [31:0]         read_log_address;

  vpu_lsu_read #(
    .TAG_BITS(TAG_BITS),
    .BURSTS  (READ_BURSTS)
  ) u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_pin_n        (rst_pin_n),
    .flush            (flush),
    .busy             (read_busy),
    .desc_push        (issue_load),
    .desc_space       (read_space),
    .desc_tag         (req_tag_q[head]),
    .desc_strided     (req_strided_q[head]),
    .desc_address     (cur_address),
    .desc_length      (burst),
    .desc_position    (cur_position),
    .desc_offset      (req_base_q[head][3:2]),
    .desc_vl          (req_vl_q[head]),
    .desc_row         ({req_slot_q[head], 2'b00}),
    .desc_last        (burst_last),
    .ar_pending       (mem_arvalid),
    .ar_taken         (ar_taken),
    .ar_beats         (6'(mem_arlen) + 6'd1),
    .stall            (write_stall),
    .write_valid      (write_valid),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_word       (write_word),
    .progress_valid   (progress_valid),
    .progress_tag     (progress_tag),
    .progress_position(progress_position),
    .complete_valid   (complete_valid),
    .complete_tag     (complete_tag),
    .ce_count         (read_ce),
    .ue_count         (read_ue),
    .log_valid        (read_log),
    .log_kind         (read_log_kind),
    .log_address      (read_log_address),
    .mem_rvalid       (mem_rvalid),
    .mem_rready       (mem_rready),
    .mem_rdata        (mem_rdata),
    .mem_rresp        (mem_rresp),
    .mem_rlast        (mem_rlast),
    .mem_ruser        (mem_ruser)
  );

  // write side
  logic            write_busy;
  logic [3:0][4:0] store_free;
  logic            reserve;
  logic [3:0][2:0] grant_count;
  logic            write_error;
  logic [31:0]     write_error_address;

  assign reserve = fr_valid && fr_store && !fr_reissue && !flush;

  vpu_lsu_write #(
    .BURSTS(WRITE_BURSTS),
    .DEPTH (STORE_ELEMENTS)
  ) u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_pin_n    (rst_pin_n),
    .flush        (flush),
    .hard_fault   (hard_fault),
    .busy         (write_busy),
    .idle         (write_idle),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .st_poison    (st_poison),
    .reserve      (reserve),
    .reserve_count(grant_count),
    .free         (store_free),
    .desc_push    (issue_store),
    .desc_space   (write_space),
    .desc_strided (req_strided_q[head]),
    .desc_address (cur_address),
    .desc_length  (burst),
    .desc_position(cur_position),
    .desc_offset  (req_base_q[head][3:2]),
    .desc_vl      (req_vl_q[head]),
    .aw_taken     (aw_taken),
    .error_valid  (write_error),
    .error_address(write_error_address),
    .mem_wvalid   (mem_wvalid),
    .mem_wready   (mem_wready),
    .mem_wdata    (mem_wdata),
    .mem_wstrb    (mem_wstrb),
    .mem_wlast    (mem_wlast),
    .mem_wuser    (mem_wuser),
    .mem_bvalid   (mem_bvalid),
    .mem_bready   (mem_bready),
    .mem_bresp    (mem_bresp)
  );

  // grant for the asked frame
  logic [8:0]      ask_left;
  logic [3:0][3:0] ask_active;
  logic [3:0][2:0] ask_count;
  logic [7:0]      ask_last;
  logic [7:0]      ask_needed;
  logic [3:0]      ask_slot;
  logic            ask_readable;
  logic            ask_room;
  logic            fifo_hit;
  logic            grant_fifo;

  assign ask_left = 9'(tag_vl[ask_tag]) - {2'b0, ask_quad, 4'b0000};
  assign ask_last = ask_left > 9'd16 ? {1'b0, ask_quad, 4'b1111} : tag_vl[ask_tag] - 8'd1;
  assign ask_slot = tag_slot[ask_tag] + 4'(ask_quad);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        ask_active[b][l] = 9'(4 * b + l) < ask_left;
      end
    end
    for (int l = 0; l < 4; l++) begin
      ask_count[l] = 3'(ask_active[0][l]) + 3'(ask_active[1][l])
                   + 3'(ask_active[2][l]) + 3'(ask_active[3][l]);
    end
  end

  assign ask_needed   = tag_strided[ask_tag] ? ask_last
                      : 8'((9'(ask_last) + 9'(tag_offset[ask_tag])) >> 2);
  assign ask_readable = tag_complete[ask_tag]
                     || (progress_valid && progress_tag == ask_tag
                         && {1'b0, progress_position} >= ask_needed);

  always_comb begin
    ask_room = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (5'(ask_count[l]) > store_free[l]) begin
        ask_room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ask_grant <= 1'b0;
    end else begin
      ask_grant <= ask_valid && (tag_store[ask_tag] ? ask_room : ask_readable);
    end
  end

  always_ff @(posedge clk) begin
    grant_fifo  <= fifo_hit;
    grant_count <= ask_count;
  end

  // load buffer
  logic [3:0] fr_slot;

  assign fr_slot = tag_slot[fr_tag] + 4'(fr_quad);

  vpu_lsu_load_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .fr_valid     (fr_valid && !flush),
    .fr_store     (fr_store),
    .fr_reissue   (fr_reissue),
    .fr_first_bank(fr_first_bank),
    .fr_slot      (fr_slot),
    .fr_from_fifo (grant_fifo),
    .write_valid  (write_valid),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_word   (write_word),
    .stall        (write_stall),
    .query_slot   (ask_slot),
    .query_active (ask_active),
    .query_hit    (fifo_hit),
    .ld_word      (ld_word)
  );

  // events and the log candidate of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_mem_ce <= '0;
      ev_mem_ue <= '0;
      log_valid <= 1'b0;
    end else begin
      ev_mem_ce <= read_ce;
      ev_mem_ue <= read_ue + 3'(write_error);
      log_valid <= read_log || write_error;
    end
  end

  always_ff @(posedge clk) begin
    log_kind <= read_log ? read_log_kind : 4'd6;
    log_addr <= read_log ? read_log_address : write_error_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= head_valid || mem_awvalid || mem_arvalid || read_busy || write_busy;
    end
  end

  // Store elements are placed by their lane's order and retirements by their order, so the
  // frame numbers are not needed.
  logic unused_numbers;

  assign unused_numbers = ^{fr_seq, st_seq, st_bank, rt_quad};

endmodule
