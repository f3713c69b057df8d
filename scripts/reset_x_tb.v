// ============================================================================
// reset_x_tb.v   Four-state reset check of overlay_engine
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  reg         core_clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         cfg_rst_n = 1'b0;
  reg         pix_tvalid = 1'b0;
  reg  [63:0] pix_tdata = 64'bx;
  reg         pix_tlast = 1'bx;
  reg  [3:0]  pix_tuser = 4'bx;
  reg         res_tready = 1'b0;
  reg         csr_awvalid = 1'b0;
  reg  [7:0]  csr_awaddr = 8'bx;
  reg         csr_wvalid = 1'b0;
  reg  [31:0] csr_wdata = 32'bx;
  reg  [3:0]  csr_wstrb = 4'bx;
  reg         csr_bready = 1'b0;
  reg         csr_arvalid = 1'b0;
  reg  [7:0]  csr_araddr = 8'bx;
  reg         csr_rready = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'bx;

  wire        pix_tready;
  wire        res_tvalid;
  wire [31:0] res_tdata;
  wire        res_tlast;
  wire        csr_awready;
  wire        csr_wready;
  wire        csr_bvalid;
  wire [1:0]  csr_bresp;
  wire        csr_arready;
  wire        csr_rvalid;
  wire [31:0] csr_rdata;
  wire [1:0]  csr_rresp;
  wire [7:0]  scan_out;

  overlay_engine dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // cfg_clk rises with every other core_clk edge, as the top divides it.
  always #3.65 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  wire [10:0] control = {pix_tready, res_tvalid, res_tlast, csr_awready, csr_wready,
                         csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rresp[0]};
  wire        rresp_high = csr_rresp[1];

  integer cycle;
  integer errors = 0;

  // Resets at their minimum lengths
  // Data inputs stay unknown throughout, so any control output that depends
  // on one without a reset shows up as X. Every valid and ready input is held
  // low, because a completed handshake would clear a valid flop that lost its
  // reset and hide the X.
  initial begin
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    cfg_rst_n = 1'b1;
  end

  // Control outputs after reset
  initial begin
    repeat (24) @(negedge core_clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      if ((^control === 1'bx) || (rresp_high === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("RESET-X cycle %0d: unknown control output %b%b", cycle, control, rresp_high);
      end
      if (pix_tready !== 1'b1 || csr_awready !== 1'b0 || csr_arready !== 1'b0 ||
          csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0 || res_tvalid !== 1'b0) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("RESET-X cycle %0d: idle outputs pix_tready %b csr_awready %b csr_arready %b csr_bvalid %b csr_rvalid %b res_tvalid %b",
                   cycle, pix_tready, csr_awready, csr_arready, csr_bvalid, csr_rvalid, res_tvalid);
      end
    end
    if (errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL: %0d unknown or wrong control outputs in 200 cycles", errors);
    $finish;
  end

endmodule
