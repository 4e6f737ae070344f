// Load read side: R capture, SEC-DED correction, rotation to the lanes and register-file coding.
// Each AR burst leaves a descriptor here, and the beats of the burst are matched to it in order.
// A beat runs through the pin register, a correction stage and a coding stage, and then writes
// the load buffer. The whole pipe holds while the buffer macros are read for a frame, so a skid
// register behind the pin takes the beat already on its way, and RREADY drops until it is empty.
module vpu_lsu_read #(
  parameter int TAG_BITS = 4,
  parameter int BURSTS   = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_pin_n,
  input  logic                     flush,
  output logic                     busy,

  // read bursts
  input  logic                     desc_push,
  output logic                     desc_space,
  input  logic [TAG_BITS-1:0]      desc_tag,
  input  logic                     desc_strided,
  input  logic [31:0]              desc_address,
  input  logic [5:0]               desc_length,
  input  logic [6:0]               desc_position,
  input  logic [1:0]               desc_offset,
  input  logic [7:0]               desc_vl,
  input  logic [5:0]               desc_row,
  input  logic                     desc_last,
  input  logic                     ar_pending,
  input  logic                     ar_taken,
  input  logic [5:0]               ar_beats,

  // load buffer write
  input  logic                     stall,
  output logic                     write_valid,
  output logic [3:0]               write_enable,
  output logic [3:0][5:0]          write_row,
  output logic [3:0][41:0]         write_word,

  // progress of the oldest unfinished load
  output logic                     progress_valid,
  output logic [TAG_BITS-1:0]      progress_tag,
  output logic [6:0]               progress_position,
  output logic                     complete_valid,
  output logic [TAG_BITS-1:0]      complete_tag,

  // events of the beat leaving the pin register
  output logic [2:0]               ce_count,
  output logic [2:0]               ue_count,
  output logic                     log_valid,
  output logic [3:0]               log_kind,
  output logic [31:0]              log_address,

  input  logic                     mem_rvalid,
  output logic                     mem_rready,
  input  logic [127:0]             mem_rdata,
  input  logic [1:0]               mem_rresp,
  input  logic                     mem_rlast,
  input  logic [27:0]              mem_ruser
);

  localparam int PTR_BITS = $clog2(BURSTS);

  // burst descriptors
  logic [TAG_BITS-1:0] desc_tag_q      [BURSTS];
  logic                desc_strided_q  [BURSTS];
  logic [31:0]         desc_address_q  [BURSTS];
  logic [5:0]          desc_length_q   [BURSTS];
  logic [6:0]          desc_position_q [BURSTS];
  logic [1:0]          desc_offset_q   [BURSTS];
  logic [7:0]          desc_vl_q       [BURSTS];
  logic [5:0]          desc_row_q      [BURSTS];
  logic                desc_last_q     [BURSTS];
  logic [PTR_BITS:0]   desc_write;
  logic [PTR_BITS:0]   desc_read;
  logic [PTR_BITS:0]   desc_count;
  logic                desc_pop;

  assign desc_count = desc_write - desc_read;
  assign desc_space = desc_count != (PTR_BITS + 1)'(BURSTS);

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_tag_q[desc_write[PTR_BITS-1:0]]      <= desc_tag;
      desc_strided_q[desc_write[PTR_BITS-1:0]]  <= desc_strided;
      desc_address_q[desc_write[PTR_BITS-1:0]]  <= desc_address;
      desc_length_q[desc_write[PTR_BITS-1:0]]   <= desc_length;
      desc_position_q[desc_write[PTR_BITS-1:0]] <= desc_position;
      desc_offset_q[desc_write[PTR_BITS-1:0]]   <= desc_offset;
      desc_vl_q[desc_write[PTR_BITS-1:0]]       <= desc_vl;
      desc_row_q[desc_write[PTR_BITS-1:0]]      <= desc_row;
      desc_last_q[desc_write[PTR_BITS-1:0]]     <= desc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      desc_write <= '0;
      desc_read  <= '0;
    end else begin
      desc_write <= desc_write + (PTR_BITS + 1)'(desc_push);
      desc_read  <= desc_read + (PTR_BITS + 1)'(desc_pop);
    end
  end

  // beats owed by the memory
  logic [8:0] outstanding;
  logic       accept;
  logic       discard;

  assign accept = mem_rvalid && mem_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (ar_taken ? 9'(ar_beats) : 9'd0) - 9'(accept);
    end
  end

  // After a flush every beat still owed is taken and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (flush) begin
      discard <= 1'b1;
    end else if (outstanding == 9'(accept) && !ar_pending && !ar_taken) begin
      discard <= 1'b0;
    end
  end

  // pin and skid registers
  logic         advance;
  logic         arrive;
  logic         pin_valid;
  logic [127:0] pin_data;
  logic [27:0]  pin_user;
  logic [1:0]   pin_resp;
  logic         pin_last;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic [27:0]  skid_user;
  logic [1:0]   skid_resp;
  logic         skid_last;
  logic         s2_valid;

  assign advance = !(s2_valid && stall);
  assign arrive  = accept && !discard && !flush;

  always_comb begin
    if (advance) begin
      skid_valid_next = skid_valid && arrive;
    end else begin
      skid_valid_next = skid_valid || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pin_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        pin_valid <= skid_valid || arrive;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rready <= 1'b0;
    end else begin
      mem_rready <= !skid_valid_next || flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        pin_data <= skid_data;
        pin_user <= skid_user;
        pin_resp <= skid_resp;
        pin_last <= skid_last;
      end else if (accept) begin
        pin_data <= mem_rdata;
        pin_user <= mem_ruser;
        pin_resp <= mem_rresp;
        pin_last <= mem_rlast;
      end
    end
    // Loading the skid on every beat is harmless and keeps the stall off its enable.
    if (accept) begin
      skid_data <= mem_rdata;
      skid_user <= mem_ruser;
      skid_resp <= mem_rresp;
      skid_last <= mem_rlast;
    end
  end

  // position of the beat in its burst
  logic [PTR_BITS-1:0] head;
  logic [5:0]          burst_beat;
  logic                beat_done;
  logic                burst_end;

  assign head      = desc_read[PTR_BITS-1:0];
  assign beat_done = pin_valid && advance;
  assign burst_end = burst_beat == desc_length_q[head] - 6'd1;
  assign desc_pop  = beat_done && burst_end;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      burst_beat <= '0;
    end else if (beat_done) begin
      burst_beat <= burst_end ? 6'd0 : burst_beat + 6'd1;
    end
  end

  // word activity and correction
  logic        strided;
  logic [1:0]  offset;
  logic [6:0]  beat;
  logic [31:0] beat_address;
  logic [3:0]  word_active;
  logic [3:0]  word_ce;
  logic [3:0]  word_ue;
  logic [31:0] word_data [4];
  logic        resp_error;

  assign strided      = desc_strided_q[head];
  assign offset       = desc_offset_q[head];
  assign beat         = desc_position_q[head] + 7'(burst_beat);
  assign beat_address = strided ? desc_address_q[head]
                                : desc_address_q[head] + {22'b0, burst_beat, 4'b0};
  assign resp_error   = pin_resp != 2'b00;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic signed [10:0] element;
      element = 11'(signed'({2'b0, beat, 2'b00})) + 11'(w) - 11'(offset);
      if (strided) begin
        word_active[w] = beat_address[3:2] == 2'(w);
      end else begin
        word_active[w] = element >= 0 && element < 11'(desc_vl_q[head]);
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    vpu_mem_ecc_check u_check (
      .data_in      (pin_data[32*w +: 32]),
      .check_in     (pin_user[7*w +: 7]),
      .data_out     (word_data[w]),
      .corrected    (word_ce[w]),
      .uncorrectable(word_ue[w])
    );
  end

  // events; an error response is counted once for the beat
  logic [3:0] active_ce;
  logic [3:0] active_ue;

  assign active_ce = word_active & word_ce;
  assign active_ue = word_active & word_ue;

  always_comb begin
    ce_count    = '0;
    ue_count    = '0;
    log_valid   = 1'b0;
    log_kind    = 4'd2;
    log_address = beat_address;
    if (beat_done) begin
      if (resp_error) begin
        ue_count  = 3'd1;
        log_valid = 1'b1;
        log_kind  = 4'd3;
      end else begin
        ce_count  = 3'(active_ce[0]) + 3'(active_ce[1]) + 3'(active_ce[2]) + 3'(active_ce[3]);
        ue_count  = 3'(active_ue[0]) + 3'(active_ue[1]) + 3'(active_ue[2]) + 3'(active_ue[3]);
        log_valid = |active_ue;
        for (int w = 3; w >= 0; w--) begin
          if (active_ue[w]) begin
            log_address = {beat_address[31:4], 2'(w), 2'b00};
          end
        end
      end
    end
  end

  // rotation to the lanes
  logic [3:0]       lane_active;
  logic [3:0][5:0]  lane_row;
  logic [3:0][31:0] lane_data;
  logic [3:0]       lane_poison;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] word;
      logic       carry;
      logic [5:0] index;
      carry = 1'b0;
      if (strided) begin
        word           = beat_address[3:2];
        index          = {1'b0, beat[6:2]};
        lane_active[l] = beat[1:0] == 2'(l);
      end else begin
        word           = 2'(l) + offset;
        carry          = 3'(l) + 3'(offset) >= 3'd4;
        index          = 6'(beat - 7'(carry));
        lane_active[l] = word_active[word];
      end
      lane_row[l]    = desc_row_q[head] + index;
      lane_data[l]   = word_data[word];
      lane_poison[l] = resp_error || word_ue[word];
    end
  end

  // correction stage register
  logic                s1_valid;
  logic [TAG_BITS-1:0] s1_tag;
  logic [6:0]          s1_position;
  logic                s1_final;
  logic [3:0]          s1_active;
  logic [3:0][5:0]     s1_row;
  logic [3:0][31:0]    s1_data;
  logic [3:0]          s1_poison;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_tag      <= desc_tag_q[head];
      s1_position <= beat;
      s1_final    <= desc_last_q[head] && burst_end;
      s1_active   <= lane_active;
      s1_row      <= lane_row;
      s1_data     <= lane_data;
      s1_poison   <= lane_poison;
    end
  end

  // coding stage register
  logic [TAG_BITS-1:0] s2_tag;
  logic [6:0]          s2_position;
  logic                s2_final;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_tag       <= s1_tag;
      s2_position  <= s1_position;
      s2_final     <= s1_final;
      write_enable <= s1_active;
      write_row    <= s1_row;
      for (int l = 0; l < 4; l++) begin
        write_word[l] <= vpu_pkg::rf_encode(s1_data[l], vpu_pkg::residue32(s1_data[l]), s1_poison[l]);
      end
    end
  end

  assign write_valid = s2_valid;

  // progress, counted once the beat is in the buffer
  logic written;

  assign written = s2_valid && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      progress_valid <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= written && s2_final;
      if (written) begin
        progress_valid <= !s2_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (written) begin
      progress_tag      <= s2_tag;
      progress_position <= s2_position;
      complete_tag      <= s2_tag;
    end
  end

  assign busy = outstanding != 9'd0 || discard || desc_count != '0
             || pin_valid || skid_valid || s1_valid || s2_valid;

  // Every beat must belong to a burst, and the last beat must carry RLAST.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && pin_valid) begin
      assert (desc_count != '0)
        else $error("read beat without a burst");
    end
    if (rst_pin_n && rst_n && accept) begin
      assert (outstanding != 9'd0)
        else $error("read beat not requested");
    end
  end

  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && beat_done) begin
      assert (pin_last == burst_end)
        else $error("RLAST out of place");
    end
  end

endmodule
