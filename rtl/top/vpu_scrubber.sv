// Register-file scrubber and initialization. After a core reset it waits four
// cycles for the lanes to leave reset and then writes rows 0 to 255 once. From
// then on a credit grows by one row every scrub_pace cycles. The frame
// scheduler spends it one row at a time (slot 2) or three at a time (stolen
// frame), and the row pointer moves only once those reads are done.
module vpu_scrubber (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scrub_en,
  input  logic [15:0] scrub_pace,

  input  logic        done_one,
  input  logic        done_three,
  output logic        want,
  output logic        behind,
  output logic        far_behind,
  output logic [7:0]  row,
  output logic        sweep_done,

  output logic        init_busy,
  output logic        init_wr,
  output logic [7:0]  init_row
);

  localparam int INIT_START = 3;
  localparam int INIT_END   = INIT_START + 256;

  // initialization
  logic [8:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step      <= 9'd0;
      init_busy <= 1'b1;
      init_wr   <= 1'b0;
    end else begin
      if (init_busy) begin
        step <= step + 9'd1;
      end
      init_busy <= step < 9'(INIT_END - 1);
      init_wr   <= step >= 9'(INIT_START) && step < 9'(INIT_END);
    end
  end

  always_ff @(posedge clk) begin
    init_row <= 8'(step - 9'(INIT_START));
  end

  // pace
  logic [15:0] pace;
  logic [15:0] cycles;
  logic        tick;
  logic [2:0]  credit;
  logic [2:0]  credit_spent;
  logic [3:0]  credit_gain;
  logic [3:0]  credit_next;

  assign pace = scrub_pace < 16'd4 ? 16'd4 : scrub_pace;
  assign tick = scrub_en && !init_busy && cycles >= pace - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !scrub_en) begin
      cycles <= 16'd0;
    end else if (tick) begin
      cycles <= 16'd0;
    end else if (!init_busy) begin
      cycles <= cycles + 16'd1;
    end
  end

  assign credit_spent = done_three ? 3'd3 : done_one ? 3'd1 : 3'd0;
  assign credit_gain  = {1'b0, credit} + 4'(tick);
  assign credit_next  = credit_gain - {1'b0, credit_spent};

  always_ff @(posedge clk) begin
    if (!rst_n || !scrub_en) begin
      credit <= 3'd0;
    end else if (credit_gain < {1'b0, credit_spent}) begin
      credit <= 3'd0;
    end else if (credit_next[3]) begin
      credit <= 3'd7;
    end else begin
      credit <= credit_next[2:0];
    end
  end

  assign want   = credit != 3'd0;
  assign behind     = credit >= 3'd3;
  assign far_behind = credit >= 3'd6;

  // rows
  logic [8:0] row_next;

  assign row_next = {1'b0, row} + 9'(credit_spent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row        <= 8'd0;
      sweep_done <= 1'b0;
    end else begin
      row        <= row_next[7:0];
      sweep_done <= row_next[8];
    end
  end

endmodule
