// Store side: per-lane element queues, W beat assembly in program order and write responses.
// Each lane's store elements arrive in that lane's program order, so a beat simply takes the
// head of every lane that owns one of its active words. Beats are built only for bursts whose
// AW has been taken. After a flush the bursts already addressed are finished with empty beats.
module vpu_lsu_write #(
  parameter int BURSTS = 4,
  parameter int DEPTH  = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_pin_n,
  input  logic                     flush,
  input  logic                     hard_fault,
  output logic                     busy,
  output logic                     idle,

  // store elements from the lanes
  input  logic [3:0]               st_valid,
  input  logic [3:0][31:0]         st_data,
  input  logic [3:0]               st_poison,

  // space for granted store frames
  input  logic                     reserve,
  input  logic [3:0][2:0]          reserve_count,
  output logic [3:0][4:0]          free,

  // write bursts
  input  logic                     desc_push,
  output logic                     desc_space,
  input  logic                     desc_strided,
  input  logic [31:0]              desc_address,
  input  logic [5:0]               desc_length,
  input  logic [6:0]               desc_position,
  input  logic [1:0]               desc_offset,
  input  logic [7:0]               desc_vl,
  input  logic                     aw_taken,

  // write response events
  output logic                     error_valid,
  output logic [31:0]              error_address,

  output logic                     mem_wvalid,
  input  logic                     mem_wready,
  output logic [127:0]             mem_wdata,
  output logic [15:0]              mem_wstrb,
  output logic                     mem_wlast,
  output logic [27:0]              mem_wuser,
  input  logic                     mem_bvalid,
  output logic                     mem_bready,
  input  logic [1:0]               mem_bresp
);

  localparam int PTR_BITS   = $clog2(BURSTS);
  localparam int SLOT_BITS  = $clog2(DEPTH);

  // burst descriptors, kept until the write response
  logic                desc_strided_q  [BURSTS];
  logic [31:0]         desc_address_q  [BURSTS];
  logic [5:0]          desc_length_q   [BURSTS];
  logic [6:0]          desc_position_q [BURSTS];
  logic [1:0]          desc_offset_q   [BURSTS];
  logic [7:0]          desc_vl_q       [BURSTS];
  logic [PTR_BITS:0]   push_ptr;
  logic [PTR_BITS:0]   taken_ptr;
  logic [PTR_BITS:0]   walk_ptr;
  logic [PTR_BITS:0]   response_ptr;
  logic                walk_done;
  logic                response;

  assign desc_space = push_ptr - response_ptr != (PTR_BITS + 1)'(BURSTS);
  assign idle       = push_ptr == response_ptr;

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_strided_q[push_ptr[PTR_BITS-1:0]]  <= desc_strided;
      desc_address_q[push_ptr[PTR_BITS-1:0]]  <= desc_address;
      desc_length_q[push_ptr[PTR_BITS-1:0]]   <= desc_length;
      desc_position_q[push_ptr[PTR_BITS-1:0]] <= desc_position;
      desc_offset_q[push_ptr[PTR_BITS-1:0]]   <= desc_offset;
      desc_vl_q[push_ptr[PTR_BITS-1:0]]       <= desc_vl;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr     <= '0;
      taken_ptr    <= '0;
      walk_ptr     <= '0;
      response_ptr <= '0;
    end else begin
      push_ptr     <= push_ptr + (PTR_BITS + 1)'(desc_push);
      taken_ptr    <= taken_ptr + (PTR_BITS + 1)'(aw_taken);
      walk_ptr     <= walk_ptr + (PTR_BITS + 1)'(walk_done);
      response_ptr <= response_ptr + (PTR_BITS + 1)'(response);
    end
  end

  // drain after a flush
  logic drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else if (flush) begin
      drain <= 1'b1;
    end else if (walk_ptr == push_ptr) begin
      drain <= 1'b0;
    end
  end

  // lane element queues
  logic [3:0][SLOT_BITS:0] lane_count;
  logic [3:0]              lane_pop;
  logic [31:0]             lane_head_data   [4];
  logic                    lane_head_poison [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [31:0]          data   [DEPTH];
    logic                 poison [DEPTH];
    logic [SLOT_BITS-1:0] write_slot;
    logic [SLOT_BITS-1:0] read_slot;
    logic                 push;
    logic [SLOT_BITS:0]   reserved;

    // An element is taken only into space a granted frame reserved, so stray elements after
    // a flush are dropped.
    assign push = st_valid[l] && !flush && lane_count[l] < reserved;

    always_ff @(posedge clk) begin
      if (push) begin
        data[write_slot]   <= st_data[l];
        poison[write_slot] <= st_poison[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_slot    <= '0;
        read_slot     <= '0;
        lane_count[l] <= '0;
        reserved      <= '0;
      end else begin
        write_slot    <= write_slot + SLOT_BITS'(push);
        read_slot     <= read_slot + SLOT_BITS'(lane_pop[l]);
        lane_count[l] <= lane_count[l] + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(lane_pop[l]);
        reserved      <= reserved + (reserve ? (SLOT_BITS + 1)'(reserve_count[l]) : '0)
                       - (SLOT_BITS + 1)'(lane_pop[l]);
      end
    end

    assign lane_head_data[l]   = data[read_slot];
    assign lane_head_poison[l] = poison[read_slot];
    assign free[l]             = 5'(DEPTH) - 5'(reserved);

    always_ff @(posedge clk) begin
      if (rst_pin_n && rst_n && st_valid[l] && !hard_fault) begin
        assert (push)
          else $error("store element without reserved space");
      end
    end
  end

  // beat of the oldest addressed burst
  logic [PTR_BITS-1:0] head;
  logic [5:0]          burst_beat;
  logic [6:0]          beat;
  logic                strided;
  logic [1:0]          offset;
  logic [3:0]          word_active;
  logic [1:0]          word_lane [4];
  logic [3:0]          need;
  logic                allowed;
  logic                ready;
  logic                space;
  logic                produce;
  logic                beat_last;

  assign head      = walk_ptr[PTR_BITS-1:0];
  assign strided   = desc_strided_q[head];
  assign offset    = desc_offset_q[head];
  assign beat      = desc_position_q[head] + 7'(burst_beat);
  assign beat_last = burst_beat == desc_length_q[head] - 6'd1;
  assign allowed   = walk_ptr != taken_ptr;

  always_comb begin
    need = '0;
    for (int w = 0; w < 4; w++) begin
      logic signed [10:0] element;
      element = 11'(signed'({2'b0, beat, 2'b00})) + 11'(w) - 11'(offset);
      if (strided) begin
        word_active[w] = desc_address_q[head][3:2] == 2'(w);
        word_lane[w]   = beat[1:0];
      end else begin
        word_active[w] = element >= 0 && element < 11'(desc_vl_q[head]);
        word_lane[w]   = 2'(w) - offset;
      end
      if (word_active[w]) begin
        need[word_lane[w]] = 1'b1;
      end
    end
  end

  always_comb begin
    ready = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (need[l] && lane_count[l] == '0) begin
        ready = 1'b0;
      end
    end
  end

  logic empty_beat;

  assign empty_beat = drain || flush;
  assign produce    = allowed && space && (ready || empty_beat);
  assign walk_done  = produce && beat_last;
  assign lane_pop   = need & {4{produce && !empty_beat}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_beat <= '0;
    end else if (produce) begin
      burst_beat <= beat_last ? 6'd0 : burst_beat + 6'd1;
    end
  end

  // beat contents
  logic [127:0] beat_data;
  logic [15:0]  beat_strobe;
  logic [27:0]  beat_user;

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic        send;
    logic [31:0] data;
    logic        poison;

    assign send   = word_active[w] && !empty_beat;
    assign data   = send ? lane_head_data[word_lane[w]] : 32'd0;
    assign poison = send && lane_head_poison[word_lane[w]];

    vpu_mem_ecc_generate u_generate (
      .data  (data),
      .poison(poison),
      .check (beat_user[7*w +: 7])
    );

    assign beat_data[32*w +: 32] = data;
    assign beat_strobe[4*w +: 4] = {4{send}};
  end

  // W output register and a spare slot behind it, so WREADY only steers multiplexers
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [15:0]  spare_strobe;
  logic         spare_last;
  logic [27:0]  spare_user;
  logic         output_move;

  assign space       = !(mem_wvalid && spare_valid);
  assign output_move = !mem_wvalid || mem_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wvalid  <= 1'b0;
      mem_wlast   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_move) begin
        mem_wvalid  <= spare_valid || produce;
        mem_wlast   <= spare_valid ? spare_last : produce && beat_last;
        spare_valid <= spare_valid && produce;
      end else begin
        spare_valid <= spare_valid || produce;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_move) begin
      if (spare_valid) begin
        mem_wdata <= spare_data;
        mem_wstrb <= flush ? '0 : spare_strobe;
        mem_wuser <= spare_user;
      end else begin
        mem_wdata <= beat_data;
        mem_wstrb <= beat_strobe;
        mem_wuser <= beat_user;
      end
    end
    if (produce && (spare_valid || !output_move)) begin
      spare_data   <= beat_data;
      spare_strobe <= beat_strobe;
      spare_last   <= beat_last;
      spare_user   <= beat_user;
    end else if (flush) begin
      spare_strobe <= '0;
    end
  end

  // write responses
  logic       b_valid;
  logic [1:0] b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bready <= 1'b0;
      b_valid    <= 1'b0;
    end else begin
      mem_bready <= 1'b1;
      b_valid    <= mem_bvalid && mem_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= mem_bresp;
  end

  assign response      = b_valid;
  assign error_valid   = b_valid && b_resp != 2'b00;
  assign error_address = desc_address_q[response_ptr[PTR_BITS-1:0]];

  always_comb begin
    busy = !idle || drain || mem_wvalid || spare_valid;
    for (int l = 0; l < 4; l++) begin
      if (lane_count[l] != '0) begin
        busy = 1'b1;
      end
    end
  end

  // protocol checks
  logic [8:0] last_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_owed <= '0;
    end else begin
      last_owed <= last_owed + 9'(aw_taken) - 9'(mem_wvalid && mem_wready && mem_wlast);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && mem_wvalid && mem_wready && mem_wlast) begin
      assert (last_owed != 9'd0 || aw_taken)
        else $error("WLAST without a burst address");
    end
    if (rst_pin_n && rst_n && b_valid) begin
      assert (response_ptr != walk_ptr)
        else $error("write response before the burst was sent");
    end
  end

endmodule
