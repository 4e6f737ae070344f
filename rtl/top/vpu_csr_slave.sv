// AXI4-Lite slave of the configuration registers. It takes one write and one
// read at a time. A write's address and data are held until both are in, then
// the register write and the response are issued on the same clk_cfg edge. Every
// ready and valid is forced low while the configuration reset is asserted.
module vpu_csr_slave (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,

  // AXI4-Lite
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // register access
  output logic        write_en,
  output logic [9:0]  write_index,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_index,
  input  logic [31:0] read_value
);

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        address_held;
  logic [9:0]  address_q;
  logic        data_held;
  logic [31:0] data_q;
  logic [3:0]  strobe_q;

  assign csr_awready = awready_q;
  assign csr_wready  = wready_q;
  assign csr_bvalid  = bvalid_q;
  assign csr_arready = arready_q;
  assign csr_rvalid  = rvalid_q;
  assign csr_rdata   = rdata_q;
  assign csr_bresp   = 2'b00;
  assign csr_rresp   = 2'b00;

  // write channel
  logic address_take;
  logic data_take;
  logic address_next;
  logic data_next;
  logic bvalid_next;

  assign address_take = csr_awvalid && csr_awready;
  assign data_take    = csr_wvalid && csr_wready;
  assign write_en     = (address_held || address_take) && (data_held || data_take);
  assign write_index  = address_held ? address_q : csr_awaddr[11:2];
  assign write_data   = data_held ? data_q : csr_wdata;
  assign write_strobe = data_held ? strobe_q : csr_wstrb;

  assign address_next = (address_held || address_take) && !write_en;
  assign data_next    = (data_held || data_take) && !write_en;
  assign bvalid_next  = write_en || (bvalid_q && !csr_bready);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      bvalid_q     <= 1'b0;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
    end else begin
      address_held <= address_next;
      data_held    <= data_next;
      bvalid_q     <= bvalid_next;
      awready_q    <= !address_next && !bvalid_next;
      wready_q     <= !data_next && !bvalid_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (address_take) begin
      address_q <= csr_awaddr[11:2];
    end
    if (data_take) begin
      data_q   <= csr_wdata;
      strobe_q <= csr_wstrb;
    end
  end

  // read channel
  logic read_take;
  logic rvalid_next;

  assign read_take   = csr_arvalid && csr_arready;
  assign read_index  = csr_araddr[11:2];
  assign rvalid_next = read_take || (rvalid_q && !csr_rready);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      rvalid_q  <= 1'b0;
      arready_q <= 1'b0;
      rdata_q   <= '0;
    end else begin
      rvalid_q  <= rvalid_next;
      arready_q <= !rvalid_next;
      if (read_take) begin
        rdata_q <= read_value;
      end
    end
  end

  // byte offset bits are ignored
  logic unused_offset;

  assign unused_offset = ^{csr_awaddr[1:0], csr_araddr[1:0]};

endmodule
