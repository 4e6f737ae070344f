// Scalar results in dispatch order. A vsetvl* result is complete when it is
// pushed. A vmv.x.s slot waits until lane 0 returns element 0, and these
// arrive in order, so the oldest waiting slot takes each one.
module vpu_scalar_return #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        push,
  input  logic        push_done,
  input  logic [31:0] push_data,
  output logic        full,

  input  logic        fill,
  input  logic [31:0] fill_data,

  output logic        sres_valid,
  input  logic        sres_ready,
  output logic [31:0] sres_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]            done;
  logic [DEPTH-1:0][31:0]      data;
  logic [INDEX_BITS-1:0]       head;
  logic [INDEX_BITS-1:0]       tail;
  logic [INDEX_BITS:0]         count;
  logic                        pop;
  logic                        load;

  assign full = count == (INDEX_BITS + 1)'(DEPTH);

  // oldest slot still waiting
  logic                  fill_found;
  logic [INDEX_BITS-1:0] fill_index;

  always_comb begin
    fill_found = 1'b0;
    fill_index = head;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      logic [INDEX_BITS-1:0] index;
      index = head + INDEX_BITS'(offset);
      if ((INDEX_BITS + 1)'(offset) < count && !done[index]) begin
        fill_found = 1'b1;
        fill_index = index;
      end
    end
  end

  // output register at the pins
  assign load = count != '0 && done[head] && (!sres_valid || sres_ready);
  assign pop  = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sres_valid <= 1'b0;
    end else if (load) begin
      sres_valid <= 1'b1;
    end else if (sres_ready) begin
      sres_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sres_data <= data[head];
    end
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + INDEX_BITS'(1);
      end
      if (pop) begin
        head <= head + INDEX_BITS'(1);
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      done[tail] <= push_done;
      data[tail] <= push_data;
    end
    if (fill && fill_found) begin
      done[fill_index] <= 1'b1;
      data[fill_index] <= fill_data;
    end
  end

endmodule
