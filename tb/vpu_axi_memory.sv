`timescale 1ns/1ps

// AXI4 memory with check bits, random timing and the fabric's protocol checks
//
// Every handshake is decided at the falling edge of clk, where both sides
// hold the values that the next rising edge samples, so the memory never
// races the unit. Reads take their data when the address is accepted, and
// writes land beat by beat. Each beat is compared, in stream order, with the
// beats that the reference model predicted for the accepted instructions.
module vpu_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic [27:0]  wuser,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [27:0]  ruser
);

  import vpu_pkg::*;
  import vpu_ref_pkg::*;

  typedef struct {
    logic [31:0] address;
    int unsigned length;
    logic [2:0]  size;
    int unsigned beat;
    bit          error;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [27:0]  user;
    logic [1:0]   response;
    bit           last;
    longint       due;
  } read_beat_t;

  typedef struct {
    logic [1:0] response;
    longint     due;
  } response_t;

  // timing knobs, set by the tests
  int unsigned address_ready_percent = 100;
  int unsigned write_ready_percent = 100;
  int unsigned read_valid_percent = 100;
  int unsigned response_valid_percent = 100;
  int unsigned read_latency_min = 2;
  int unsigned read_latency_max = 2;
  int unsigned write_latency_min = 1;
  int unsigned write_latency_max = 1;

  // checking knobs
  bit          check_beats = 1'b1;
  bit          allow_empty_strobes = 1'b0;
  bit          forbid_addresses = 1'b0;
  vpu_ref_model model;

  // storage: {check, data} by word address
  logic [38:0] words [int unsigned];
  bit          read_error_lines [int unsigned];
  bit          write_error_lines [int unsigned];

  // state
  burst_t      write_bursts [$];
  response_t   responses [$];
  read_beat_t  read_queue [$];
  longint      now;
  int unsigned errors;
  int unsigned read_beats_taken;
  int unsigned write_bursts_taken;
  int unsigned reset_edges;
  bit          trace_reads = 1'b0;
  longint      read_beat_times [$];
  int unsigned read_held_cycles;
  int unsigned read_empty_cycles;

  // previous cycle, for the stability rules
  logic        aw_pending;
  logic [42:0] aw_held;
  logic        w_pending;
  logic [172:0] w_held;
  logic        ar_pending;
  logic [42:0] ar_held;
  bit          r_fired;
  bit          b_fired;

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL memory cycle %0d: %s", now, message);
  endfunction

  function automatic logic [38:0] read_word(logic [31:0] address);
    logic [31:0] word_address;
    word_address = address >> 2;
    if (words.exists(word_address)) return words[word_address];
    return encode_memory(default_data(word_address));
  endfunction

  function automatic void write_word(logic [31:0] address, logic [38:0] word);
    words[address >> 2] = word;
  endfunction

  function automatic void written_addresses(ref int unsigned addresses [$]);
    int unsigned key;
    if (words.first(key)) begin
      do addresses.push_back(key); while (words.next(key));
    end
  endfunction

  function automatic bit idle();
    return write_bursts.size() == 0 && responses.size() == 0 && read_queue.size() == 0;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic void forget_outstanding();
    write_bursts.delete();
    responses.delete();
    read_queue.delete();
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
    r_fired = 1'b0;
    b_fired = 1'b0;
  endfunction

  // compare an accepted beat with the next predicted one
  function automatic void match_beat(bit write, logic [31:0] address, logic [2:0] size, logic [15:0] strobe);
    beat_t expected;
    if (!check_beats || model == null) return;
    forever begin
      if (write ? model.write_beats.size() == 0 : model.read_beats.size() == 0) begin
        report($sformatf("%s beat at 0x%08x that no instruction asked for", write ? "write" : "read", address));
        return;
      end
      expected = write ? model.write_beats[0] : model.read_beats[0];
      if (expected.optional && (expected.address != address || (write && expected.strobe != strobe))) begin
        if (write) void'(model.write_beats.pop_front());
        else void'(model.read_beats.pop_front());
        continue;
      end
      break;
    end
    if (write) void'(model.write_beats.pop_front());
    else void'(model.read_beats.pop_front());
    if (expected.address != address || expected.size != size) begin
      report($sformatf("%s beat at 0x%08x size %0d, expected 0x%08x size %0d",
                       write ? "write" : "read", address, size, expected.address, expected.size));
    end else if (write && strobe != expected.strobe && !(allow_empty_strobes && strobe == 0)) begin
      report($sformatf("write beat at 0x%08x with WSTRB 0x%04x, expected 0x%04x", address, strobe, expected.strobe));
    end
  endfunction

  function automatic void accept_read(logic [31:0] address, logic [7:0] length, logic [2:0] size);
    read_beat_t beat;
    longint due;
    if (size != 3'd4 && size != 3'd2) report($sformatf("read size %0d", size));
    if (size == 3'd2 && length != 0) report("strided read burst longer than one beat");
    if (size == 3'd4 && address[3:0] != 0) report($sformatf("read burst address 0x%08x not 16-byte aligned", address));
    if (size == 3'd4 && 32'(address[11:0]) + 16 * (32'(length) + 1) > 4096) begin
      report($sformatf("read burst at 0x%08x of %0d beats crosses 4 KB", address, length + 1));
    end
    due = now + pick(read_latency_min, read_latency_max);
    if (read_queue.size() > 0 && read_queue[$].due > due) due = read_queue[$].due;
    for (int unsigned i = 0; i <= length; i++) begin
      logic [31:0] beat_address;
      logic [31:0] line;
      beat_address = (size == 3'd4) ? address + 16 * i : address;
      line = {beat_address[31:4], 4'b0000};
      match_beat(0, (size == 3'd4) ? beat_address : {beat_address[31:2], 2'b00}, size, 16'h0);
      for (int k = 0; k < 4; k++) begin
        logic [38:0] word;
        word = read_word(line + 4 * k);
        beat.data[32 * k +: 32] = word[31:0];
        beat.user[7 * k +: 7] = word[38:32];
      end
      beat.response = read_error_lines.exists(beat_address >> 4) ? 2'b10 : 2'b00;
      beat.last = (i == length);
      beat.due = due;
      read_queue.push_back(beat);
    end
  endfunction

  function automatic void accept_write_beat();
    burst_t burst;
    logic [31:0] beat_address;
    logic [31:0] line;
    burst = write_bursts[0];
    beat_address = (burst.size == 3'd4) ? burst.address + 16 * burst.beat : burst.address;
    line = {beat_address[31:4], 4'b0000};
    if (wlast != (burst.beat == burst.length)) begin
      report($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at 0x%08x",
                       wlast, burst.beat, burst.length + 1, burst.address));
    end
    match_beat(1, (burst.size == 3'd4) ? beat_address : {beat_address[31:2], 2'b00}, burst.size, wstrb);
    for (int k = 0; k < 4; k++) begin
      logic [3:0] lanes;
      lanes = wstrb[4 * k +: 4];
      if (lanes != 4'h0 && lanes != 4'hF) report($sformatf("partial word strobe 0x%04x", wstrb));
      if (burst.size == 3'd2 && lanes != 0 && k != int'(beat_address[3:2])) begin
        report($sformatf("strided write at 0x%08x strobes word %0d", beat_address, k));
      end
      if (lanes == 4'hF) write_word(line + 4 * k, {wuser[7 * k +: 7], wdata[32 * k +: 32]});
    end
    if (write_error_lines.exists(beat_address >> 4)) burst.error = 1'b1;
    burst.beat++;
    write_bursts[0] = burst;
    if (burst.beat > burst.length) begin
      responses.push_back('{response: burst.error ? 2'b10 : 2'b00,
                            due: now + pick(write_latency_min, write_latency_max)});
      void'(write_bursts.pop_front());
    end
  endfunction

  // bursts accepted before this edge that still owe beats
  function automatic bit owes_beats();
    return write_bursts.size() > 0;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    ruser = '0;
    now = 0;
    errors = 0;
    reset_edges = 0;
    read_beats_taken = 0;
    write_bursts_taken = 0;
    read_held_cycles = 0;
    read_empty_cycles = 0;
    forget_outstanding();
  end

  always @(posedge clk) begin
    now <= now + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(negedge clk) begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;

    if (!rst_n) begin
      // the fabric shares the reset and starts from idle
      forget_outstanding();
      awready = 1'b0;
      wready = 1'b0;
      bvalid = 1'b0;
      arready = 1'b0;
      rvalid = 1'b0;
      if (reset_edges >= 3 && (awvalid === 1'b1 || arvalid === 1'b1 || wvalid === 1'b1)) begin
        report("memory request valid while the unit is in reset");
      end
    end else begin

      // stability of the unit's requests
      if (aw_pending && (awvalid !== 1'b1 || {awaddr, awlen, awsize} !== aw_held)) report("AW changed before AWREADY");
      if (w_pending && (wvalid !== 1'b1 || {wdata, wstrb, wlast, wuser} !== w_held)) report("W changed before WREADY");
      if (ar_pending && (arvalid !== 1'b1 || {araddr, arlen, arsize} !== ar_held)) report("AR changed before ARREADY");
      if (forbid_addresses && (awvalid === 1'b1 || arvalid === 1'b1)) report("new address in the hard-fault state");
      if ($isunknown({awvalid, wvalid, arvalid, bready, rready})) report("unknown handshake signal");

      // choose ready for the next edge
      awready = chance(address_ready_percent);
      arready = chance(address_ready_percent);
      wready = chance(write_ready_percent);

      // W may only follow an accepted AW
      if (wvalid === 1'b1 && !owes_beats()) begin
        report("W beat without an accepted AW");
        wready = 1'b0;
      end

      // choose read data and responses for the next edge
      if (r_fired) rvalid = 1'b0;
      if (b_fired) bvalid = 1'b0;
      if (!rvalid) begin
        if (read_queue.size() > 0 && read_queue[0].due <= now && chance(read_valid_percent)) begin
          rvalid = 1'b1;
          rdata = read_queue[0].data;
          ruser = read_queue[0].user;
          rresp = read_queue[0].response;
          rlast = read_queue[0].last;
        end
      end
      if (!bvalid) begin
        if (responses.size() > 0 && responses[0].due <= now && chance(response_valid_percent)) begin
          bvalid = 1'b1;
          bresp = responses[0].response;
        end
      end

      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      ar_fire = arvalid && arready;
      b_fire = bvalid && bready;
      r_fire = rvalid && rready;
      if (trace_reads && read_beat_times.size() > 0 && read_beats_taken > 0) begin
        if (rvalid && !rready) read_held_cycles++;
        if (!rvalid) read_empty_cycles++;
      end

      aw_pending = awvalid && !awready;
      aw_held = {awaddr, awlen, awsize};
      w_pending = wvalid && !wready;
      w_held = {wdata, wstrb, wlast, wuser};
      ar_pending = arvalid && !arready;
      ar_held = {araddr, arlen, arsize};

      // W first, so that a beat never uses the AW of the same edge
      if (w_fire) accept_write_beat();
      if (aw_fire) begin
        write_bursts_taken++;
        if (awsize != 3'd4 && awsize != 3'd2) report($sformatf("write size %0d", awsize));
        if (awsize == 3'd2 && awlen != 0) report("strided write burst longer than one beat");
        if (awsize == 3'd4 && awaddr[3:0] != 0) report($sformatf("write burst address 0x%08x not 16-byte aligned", awaddr));
        if (awsize == 3'd4 && 32'(awaddr[11:0]) + 16 * (32'(awlen) + 1) > 4096) begin
          report($sformatf("write burst at 0x%08x of %0d beats crosses 4 KB", awaddr, awlen + 1));
        end
        write_bursts.push_back('{address: awaddr, length: awlen, size: awsize, beat: 0, error: 0});
      end
      if (ar_fire) accept_read(araddr, arlen, arsize);
      if (b_fire) begin
        void'(responses.pop_front());
      end
      if (r_fire) begin
        void'(read_queue.pop_front());
        read_beats_taken++;
        if (trace_reads) read_beat_times.push_back(now);
      end
      r_fired = r_fire;
      b_fired = b_fire;
    end
  end

endmodule
