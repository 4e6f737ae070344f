// Event counts of this cycle and the error-log candidate of the lowest kind,
// registered on their way to the configuration block
module vpu_events (
  input  logic            clk,
  input  logic            rst_n,

  // lanes, registered at the spine
  input  logic [3:0][2:0] ecc_ce,
  input  logic [3:0][2:0] ecc_ue,
  input  logic [3:0][1:0] ecc_ue_bank,
  input  logic [3:0][7:0] ecc_ue_row,
  input  logic [3:0]      chk_fail,
  input  logic [2:0]      commits,

  // load/store unit
  input  logic [2:0]      mem_ce,
  input  logic [2:0]      mem_ue,
  input  logic            mem_log_valid,
  input  logic [3:0]      mem_log_kind,
  input  logic [31:0]     mem_log_addr,

  // dispatch and scheduler
  input  logic            illegal,
  input  logic [31:0]     illegal_word,
  input  logic            fault,
  input  logic [1:0]      fault_lane,
  input  logic [1:0]      fault_bank,
  input  logic [7:0]      fault_seq,

  output logic [4:0]      ev_rf_ce,
  output logic [4:0]      ev_rf_ue,
  output logic [2:0]      ev_replay,
  output logic [2:0]      ev_mem_ce,
  output logic [2:0]      ev_mem_ue,
  output logic            ev_illegal,
  output logic            ev_hard_fault,
  output logic [4:0]      ev_commits,
  output logic            ev_log_valid,
  output logic [3:0]      ev_log_kind,
  output logic [1:0]      ev_log_lane,
  output logic [1:0]      ev_log_bank,
  output logic [7:0]      ev_log_row,
  output logic [31:0]     ev_log_word
);

  // counts
  logic [4:0] rf_ce_sum;
  logic [4:0] rf_ue_sum;
  logic [2:0] replay_sum;

  always_comb begin
    rf_ce_sum  = 5'd0;
    rf_ue_sum  = 5'd0;
    replay_sum = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      rf_ce_sum  = rf_ce_sum + 5'(ecc_ce[lane]);
      rf_ue_sum  = rf_ue_sum + 5'(ecc_ue[lane]);
      replay_sum = replay_sum + 3'(chk_fail[lane]);
    end
  end

  // log candidate, lowest kind first
  logic        log_valid;
  logic [3:0]  log_kind;
  logic [1:0]  log_lane;
  logic [1:0]  log_bank;
  logic [7:0]  log_row;
  logic [31:0] log_word;
  logic [1:0]  ue_lane;

  always_comb begin
    ue_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (ecc_ue[lane] != 3'd0) begin
        ue_lane = 2'(lane);
      end
    end
  end

  always_comb begin
    log_valid = 1'b1;
    log_kind  = 4'd0;
    log_lane  = 2'd0;
    log_bank  = 2'd0;
    log_row   = 8'd0;
    log_word  = 32'd0;
    if (ecc_ue != '0) begin
      log_kind = 4'd1;
      log_lane = ue_lane;
      log_bank = ecc_ue_bank[ue_lane];
      log_row  = ecc_ue_row[ue_lane];
    end else if (mem_log_valid && mem_log_kind < 4'd4) begin
      log_kind = mem_log_kind;
      log_word = mem_log_addr;
    end else if (illegal) begin
      log_kind = 4'd4;
      log_word = illegal_word;
    end else if (fault) begin
      log_kind = 4'd5;
      log_lane = fault_lane;
      log_bank = fault_bank;
      log_row  = fault_seq;
    end else if (mem_log_valid) begin
      log_kind = mem_log_kind;
      log_word = mem_log_addr;
    end else begin
      log_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rf_ce      <= 5'd0;
      ev_rf_ue      <= 5'd0;
      ev_replay     <= 3'd0;
      ev_mem_ce     <= 3'd0;
      ev_mem_ue     <= 3'd0;
      ev_illegal    <= 1'b0;
      ev_hard_fault <= 1'b0;
      ev_commits    <= 5'd0;
      ev_log_valid  <= 1'b0;
    end else begin
      ev_rf_ce      <= rf_ce_sum;
      ev_rf_ue      <= rf_ue_sum;
      ev_replay     <= replay_sum;
      ev_mem_ce     <= mem_ce;
      ev_mem_ue     <= mem_ue;
      ev_illegal    <= illegal;
      ev_hard_fault <= fault;
      ev_commits    <= 5'(commits);
      ev_log_valid  <= log_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_log_kind <= log_kind;
    ev_log_lane <= log_lane;
    ev_log_bank <= log_bank;
    ev_log_row  <= log_row;
    ev_log_word <= log_word;
  end

endmodule
