// Load buffer: four 64-row macros, one per lane, an eight-row flop FIFO and the frame read-out.
// Row r of every macro holds lane element r of the loads in the ring, so a frame reads the same
// row in all four. Every beat is written to the macros, and also to the FIFO when its row lies
// within eight rows of the read head. A new frame is served from the FIFO when all its rows were
// caught there, and from the macros otherwise, which holds the write side for those cycles.
module vpu_lsu_load_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // frame of the next cycle
  input  logic                fr_valid,
  input  logic                fr_store,
  input  logic                fr_reissue,
  input  logic [1:0]          fr_first_bank,
  input  logic [3:0]          fr_slot,
  input  logic                fr_from_fifo,

  // beat write
  input  logic                write_valid,
  input  logic [3:0]          write_enable,
  input  logic [3:0][5:0]     write_row,
  input  logic [3:0][41:0]    write_word,
  output logic                stall,

  // FIFO lookup for a grant
  input  logic [3:0]          query_slot,
  input  logic [3:0][3:0]     query_active,
  output logic                query_hit,

  output logic [3:0][41:0]    ld_word
);

  // frame read-out
  logic       frame_valid;
  logic [3:0] frame_slot;
  logic [1:0] frame_bank;
  logic [1:0] frame_first;
  logic       frame_macro;
  logic       frame_new;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_valid <= 1'b0;
    end else if (fr_valid) begin
      frame_valid <= !fr_store;
    end else if (frame_valid) begin
      frame_valid <= frame_bank != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (fr_valid) begin
      frame_slot  <= fr_slot;
      frame_bank  <= 2'd0;
      frame_first <= fr_first_bank;
      frame_macro <= fr_reissue || !fr_from_fifo;
      frame_new   <= !fr_reissue;
    end else if (frame_valid) begin
      frame_bank <= frame_bank + 2'd1;
    end
  end

  // macro reads run one cycle ahead of the output; bank 0 of a new frame is addressed
  // straight from the frame command
  logic       read_first;
  logic       read_next;
  logic       read;
  logic [5:0] read_row;
  logic [1:0] next_bank;

  assign next_bank  = frame_bank + 2'd1;
  assign read_first = fr_valid && !fr_store && fr_first_bank == 2'd0 && (fr_reissue || !fr_from_fifo);
  assign read_next  = !fr_valid && frame_valid && frame_macro && frame_bank != 2'd3
                   && next_bank >= frame_first;
  assign read       = read_first || read_next;
  assign read_row   = read_first ? {fr_slot, 2'b00} : {frame_slot, next_bank};
  assign stall      = read;

  logic                write;
  logic [3:0][41:0]    macro_word;

  assign write = write_valid && !read;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    vpu_sram_64x64 u_sram (
      .clk       (clk),
      .read      (read),
      .write     (write && write_enable[l]),
      .address   (read ? read_row : write_row[l]),
      .write_data(write_word[l]),
      .read_data (macro_word[l])
    );
  end

  // FIFO rows and the read head
  logic [41:0] fifo_word  [8][4];
  logic [3:0]  fifo_valid [8];
  logic [5:0]  head;
  logic [5:0]  fifo_row;
  logic        consume;
  logic [5:0]  span;

  assign fifo_row = {frame_slot, frame_bank};
  assign consume  = frame_valid && frame_new;
  assign span     = fifo_row - head;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head <= '0;
    end else if (consume) begin
      head <= fifo_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int s = 0; s < 8; s++) begin
        fifo_valid[s] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        logic [5:0] distance;
        distance = write_row[l] - head;
        if (write && write_enable[l] && distance < 6'd8) begin
          fifo_valid[write_row[l][2:0]][l] <= 1'b1;
        end
      end
      // Rows passed by the head are dropped, including any that a rewound frame skipped.
      if (consume) begin
        for (int s = 0; s < 8; s++) begin
          logic [2:0] distance;
          distance = 3'(s) - head[2:0];
          if (span >= 6'd7 || 6'(distance) <= span) begin
            fifo_valid[s] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [5:0] distance;
      distance = write_row[l] - head;
      if (write && write_enable[l] && distance < 6'd8) begin
        fifo_word[write_row[l][2:0]][l] <= write_word[l];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (frame_valid) begin
      for (int l = 0; l < 4; l++) begin
        ld_word[l] <= frame_macro ? macro_word[l] : fifo_word[{frame_slot[0], frame_bank}][l];
      end
    end
  end

  // A quad can be served from the FIFO when it lies inside the window and every active word
  // was caught there.
  logic [5:0] query_distance;

  assign query_distance = {query_slot, 2'b11} - head;

  always_comb begin
    query_hit = query_distance < 6'd8;
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        if (query_active[b][l] && !fifo_valid[{query_slot[0], 2'(b)}][l]) begin
          query_hit = 1'b0;
        end
      end
    end
  end

endmodule
