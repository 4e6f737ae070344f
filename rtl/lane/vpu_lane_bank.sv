// One register-file bank with its read capture, operand staging and write buffer.
// A word read in cycle R is captured at the pins in R+2 and lands in the staging
// register of its operand, merged with the newest waiting or arriving commit to
// the same row. From then on every staging register takes any commit to its row,
// so an operand never misses a producer that commits before it is corrected.
module vpu_lane_bank #(
  parameter bit HAS_PREVIOUS = 1'b0
) (
  input  logic        clk,
  input  logic        clear,

  // port in cycle R
  input  logic        read,
  input  logic [7:0]  read_row,
  input  logic        init_write,
  input  logic [7:0]  init_row,

  // read in flight (R+1) and landing (R+2)
  input  logic        read_late,
  input  logic [7:0]  read_late_row,
  input  logic [7:0]  land_row,
  input  logic        load_a,
  input  logic        load_b,
  input  logic        load_c,
  input  logic        scrub_check,

  // commit to this bank and the staging registers that hold its row
  input  logic        commit_valid,
  input  logic [7:0]  commit_row,
  input  logic [41:0] commit_word,
  input  logic        snoop_a,
  input  logic        snoop_b,
  input  logic        snoop_c,
  input  logic        snoop_previous,

  // loaded element
  input  logic        load_write,
  input  logic [41:0] load_word,

  output logic [41:0] stage_a,
  output logic [41:0] stage_b,
  output logic [41:0] stage_c,
  output logic [41:0] stage_previous,
  output logic [41:0] landed,
  output logic        scrub_corrected,
  output logic        scrub_uncorrectable,
  output logic        overflow
);

  // SRAM port: initialization, then reads, then waiting writes
  logic        port_write;
  logic [7:0]  port_row;
  logic [41:0] port_data;
  logic [41:0] read_data;
  logic        drain_valid;
  logic [7:0]  drain_row;
  logic [41:0] drain_word;
  logic        port_free;

  assign port_free  = !init_write && !read;
  assign port_write = init_write || drain_valid;
  assign port_row   = init_write ? init_row : (read ? read_row : drain_row);
  assign port_data  = init_write ? vpu_pkg::rf_encode(32'd0, 2'd0, 1'b0) : drain_word;

  vpu_sram_256x48 u_sram (
    .clk       (clk),
    .read      (read && !init_write),
    .write     (port_write),
    .address   (port_row),
    .write_data(port_data),
    .read_data (read_data)
  );

  // capture at the pins, no logic ahead of it
  logic [41:0] capture;

  always_ff @(posedge clk) begin
    if (read_late) begin
      capture <= read_data;
    end
  end

  // landing merge
  logic        buffer_hit;
  logic [41:0] buffer_word;
  logic        land_commit;
  logic [41:0] land_word;

  assign landed      = buffer_hit ? buffer_word : capture;
  assign land_commit = commit_valid && commit_row == land_row;
  assign land_word   = land_commit ? commit_word : landed;

  // operand staging
  always_ff @(posedge clk) begin
    if (load_a) begin
      stage_a <= land_word;
    end else if (snoop_a) begin
      stage_a <= commit_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      stage_b <= load_word;
    end else if (load_b) begin
      stage_b <= land_word;
    end else if (snoop_b) begin
      stage_b <= commit_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load_c) begin
      stage_c <= land_word;
    end else if (snoop_c) begin
      stage_c <= commit_word;
    end
  end

  // Operand A of the last element of a frame is still needed after the next
  // frame's A read lands, so bank 3 keeps the word it replaces.
  if (HAS_PREVIOUS) begin : g_previous
    logic [41:0] previous;

    always_ff @(posedge clk) begin
      if (load_a) begin
        previous <= snoop_a ? commit_word : stage_a;
      end else if (snoop_previous) begin
        previous <= commit_word;
      end
    end

    assign stage_previous = previous;
  end else begin : g_no_previous
    assign stage_previous = '0;
  end

  // scrub decode of the word as read
  logic [34:0] scrub_payload;
  logic        scrub_ce;
  logic        scrub_ue;
  logic [41:0] scrub_word;

  vpu_rf_ecc_decode u_scrub_decode (
    .word         (capture),
    .payload      (scrub_payload),
    .corrected    (scrub_ce),
    .uncorrectable(scrub_ue)
  );

  // The write-back flips the one bit that the syndrome points at, check bits
  // included, rather than encoding the corrected payload again.
  logic [5:0] scrub_syndrome;
  logic       scrub_parity;

  assign scrub_syndrome = 6'(vpu_pkg::rf_check(capture[34:0])) ^ capture[40:35];
  assign scrub_parity   = ^capture;

  always_comb begin
    scrub_word[34:0] = scrub_payload;
    for (int k = 0; k < 6; k++) begin
      scrub_word[35+k] = capture[35+k] ^ (scrub_parity && scrub_syndrome == 6'(1 << k));
    end
    scrub_word[41] = capture[41] ^ (scrub_parity && scrub_syndrome == 6'd0);
  end
  assign scrub_corrected     = scrub_check && scrub_ce;
  assign scrub_uncorrectable = scrub_check && scrub_ue;

  // write buffer; a row read in the last cycle is not written until its word has landed
  vpu_lane_write_buffer u_buffer (
    .clk          (clk),
    .clear        (clear),
    .commit_valid (commit_valid),
    .commit_row   (commit_row),
    .commit_word  (commit_word),
    .scrub_valid  (scrub_corrected),
    .scrub_row    (land_row),
    .scrub_word   (scrub_word),
    .lookup_row   (land_row),
    .lookup_hit   (buffer_hit),
    .lookup_word  (buffer_word),
    .port_free    (port_free),
    .blocked_valid(read_late),
    .blocked_row  (read_late_row),
    .drain_valid  (drain_valid),
    .drain_row    (drain_row),
    .drain_word   (drain_word),
    .overflow     (overflow)
  );

endmodule
