// Scan shift through every chain of a layout netlist

`define SCAN_STRING(name) `"name`"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 500;
  localparam int FLUSH = MAX_LENGTH + 24;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open. Scan enable selects every flop's scan input and test
  // mode opens the clock gates and bypasses the reset synchronizers.
  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef SCAN_CONFIG_RESET
    .cfg_rst_n (1'b1),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  int              length [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int              failures = 0;
  logic [31:0]     state = 32'h1d87_2b41;

  initial begin
    // flush
    repeat (FLUSH) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      if (scan_out[chain] !== 1'b0) begin
        $display("chain %0d: output %b after %0d zeros", chain, scan_out[chain], FLUSH);
        failures++;
        length[chain] = -1;
      end
    end

    // length, from a single one
    shift('1);
    for (int cycle = 1; cycle <= FLUSH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && scan_out[chain] === 1'b1) begin
          length[chain] = cycle;
        end
      end
      shift('0);
    end

    // pattern
    // A random stream goes into every chain and must come out unchanged, its own length later.
    repeat (FLUSH) shift('0);
    for (int cycle = 0; cycle < 2 * FLUSH; cycle++) begin
      logic [CHAINS-1:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        value[chain] = state[0];
      end
      sent.push_back(value);
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] - 1
            && scan_out[chain] !== sent[cycle - length[chain] + 1][chain]) begin
          $display("chain %0d: bit %0d came out as %b", chain, cycle - length[chain] + 1, scan_out[chain]);
          length[chain] = -length[chain];
          failures++;
        end
      end
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: no marker came out within %0d cycles", chain, FLUSH);
        failures++;
      end else if (length[chain] > MAX_LENGTH) begin
        $display("chain %0d: %0d flops, over %0d", chain, length[chain], MAX_LENGTH);
        failures++;
      end else if (length[chain] > 0) begin
        $display("chain %0d: %0d flops, pattern intact", chain, length[chain]);
      end
    end
    $display("SCAN SHIFT %s %s: %0d chains, longest %0d flops (limit %0d), %0d failures",
             failures ? "FAIL" : "PASS", `SCAN_STRING(`SCAN_TOP), CHAINS, longest(), MAX_LENGTH, failures);
    if (failures) begin
      $error("scan shift failed");
    end
    $finish;
  end

  // A chain that failed its pattern keeps its length negated.
  function automatic int longest();
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest || -length[chain] > longest) begin
        longest = length[chain] < 0 ? -length[chain] : length[chain];
      end
    end
  endfunction

endmodule
