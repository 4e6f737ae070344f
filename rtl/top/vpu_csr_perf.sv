// Core-side counters behind CYCLE, PERF_* and SCRUB_*, cleared by the core reset
module vpu_csr_perf (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        perf_clear,
  input  logic [4:0]  commits,
  input  logic        sweep_done,
  output logic [31:0] cycle,
  output logic [31:0] perf_commits,
  output logic [31:0] perf_first,
  output logic [31:0] perf_last,
  output logic [31:0] scrub_sweeps,
  output logic [31:0] scrub_last,
  output logic        sweep_counted
);

  // cycle count, wraps
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // commits
  logic        committed;
  logic        first_armed;
  logic [31:0] commits_base;
  logic [32:0] commits_sum;

  assign committed    = commits != '0;
  assign commits_base = perf_clear ? '0 : perf_commits;
  assign commits_sum  = {1'b0, commits_base} + 33'(commits);

  // A commit in the cycle of PERF_CLEAR counts after the clear, as the
  // event counters do.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      perf_commits <= '0;
      perf_first   <= '0;
      perf_last    <= '0;
      first_armed  <= 1'b1;
    end else begin
      perf_commits <= commits_sum[32] ? '1 : commits_sum[31:0];
      if (committed && (first_armed || perf_clear)) begin
        perf_first <= cycle;
      end
      if (committed) begin
        perf_last   <= cycle;
        first_armed <= 1'b0;
      end else if (perf_clear) begin
        first_armed <= 1'b1;
      end
    end
  end

  // scrub sweeps
  logic [31:0] sweep_cycles;
  logic [31:0] sweep_length;

  assign sweep_length  = (sweep_cycles == '1) ? sweep_cycles : sweep_cycles + 32'd1;
  assign sweep_counted = sweep_done && scrub_sweeps != '1;

  // The first sweep is timed from the last cycle of the core reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_cycles <= '0;
      scrub_sweeps <= '0;
      scrub_last   <= '0;
    end else if (sweep_done) begin
      sweep_cycles <= '0;
      scrub_last   <= sweep_length;
      if (scrub_sweeps != '1) begin
        scrub_sweeps <= scrub_sweeps + 32'd1;
      end
    end else begin
      sweep_cycles <= sweep_length;
    end
  end

endmodule
