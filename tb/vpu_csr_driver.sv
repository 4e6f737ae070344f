`timescale 1ns/1ps

// AXI4-Lite master for the configuration port, and the cfg_phase source
//
// The driver can start a transfer at any falling edge of clk. A handshake
// counts only at a rising edge of clk_cfg, which the driver predicts from the
// cfg_phase value that the unit sampled one edge earlier. Address and data of
// a write go out together or in either order, chosen at random.
module vpu_csr_driver (
  input  logic        clk,
  output logic        cfg_phase,
  output logic        cfg_edge_next,

  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [11:0] csr_awaddr,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  input  logic [1:0]  csr_bresp,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  output logic [11:0] csr_araddr,
  input  logic        csr_rvalid,
  output logic        csr_rready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp
);

  bit          random_order = 1'b1;
  bit          abort = 1'b0;
  int unsigned errors = 0;
  int unsigned timeout_cycles = 600;
  longint      now = 0;
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  longint      write_taken_cycle = 0;
  longint      read_taken_cycle = 0;

  initial begin
    cfg_phase = 1'b0;
    cfg_edge_next = 1'b0;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b0;
  end

  // the unit samples cfg_phase on this edge, and opens its gate for the next one
  always @(posedge clk) begin
    now <= now + 1;
    cfg_edge_next <= cfg_phase;
  end

  always @(negedge clk) begin
    cfg_phase = !cfg_phase;
  end

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL csr cycle %0d: %s", now, message);
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int order;
    int waited;
    bit address_done;
    bit data_done;
    bit response_done;
    while (write_busy) @(negedge clk);
    write_busy = 1'b1;
    order = random_order ? $urandom % 3 : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    @(negedge clk);
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_awvalid = (order != 2);
    csr_wvalid = (order != 1);
    csr_bready = 1'b1;
    while (!response_done) begin
      bit address_fire;
      bit data_fire;
      address_fire = cfg_edge_next && csr_awvalid && csr_awready === 1'b1;
      data_fire = cfg_edge_next && csr_wvalid && csr_wready === 1'b1;
      if (cfg_edge_next && csr_bvalid === 1'b1 && csr_bready) begin
        if (!(address_done && data_done)) report("write response before address and data were taken");
        if (csr_bresp !== 2'b00) report($sformatf("write response %0d", csr_bresp));
        response_done = 1'b1;
      end
      @(negedge clk);
      waited++;
      if (address_fire || data_fire) write_taken_cycle = now;
      if (address_fire) begin
        address_done = 1'b1;
        csr_awvalid = 1'b0;
        if (!data_done && !data_fire) csr_wvalid = 1'b1;
      end
      if (data_fire) begin
        data_done = 1'b1;
        csr_wvalid = 1'b0;
        if (!address_done && !address_fire) csr_awvalid = 1'b1;
      end
      if (response_done) csr_bready = 1'b0;
      if (abort || waited > int'(timeout_cycles)) begin
        if (!abort) report($sformatf("write to 0x%03x timed out", address));
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_bready = 1'b0;
        break;
      end
    end
    write_busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    while (read_busy) @(negedge clk);
    read_busy = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    data = 'x;
    @(negedge clk);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    while (!data_done) begin
      bit address_fire;
      address_fire = cfg_edge_next && csr_arvalid && csr_arready === 1'b1;
      if (cfg_edge_next && csr_rvalid === 1'b1 && csr_rready) begin
        if (!address_done) report("read data before the address was taken");
        if (csr_rresp !== 2'b00) report($sformatf("read response %0d", csr_rresp));
        data = csr_rdata;
        data_done = 1'b1;
      end
      @(negedge clk);
      waited++;
      if (address_fire) begin
        address_done = 1'b1;
        csr_arvalid = 1'b0;
        read_taken_cycle = now;
      end
      if (data_done) csr_rready = 1'b0;
      if (abort || waited > int'(timeout_cycles)) begin
        if (!abort) report($sformatf("read of 0x%03x timed out", address));
        csr_arvalid = 1'b0;
        csr_rready = 1'b0;
        break;
      end
    end
    read_busy = 1'b0;
  endtask

endmodule
