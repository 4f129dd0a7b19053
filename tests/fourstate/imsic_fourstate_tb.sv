// Four-state reset check of imsic_top
`timescale 1ns/1ps
module imsic_fourstate_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic bad_input = 1'b0;

  always #0.588 clk = !clk;

  // Idle inputs
  logic msi_awvalid = 1'b0;
  logic [7:0] msi_awid = '0;
  logic [63:0] msi_awaddr = '0;
  logic [7:0] msi_awlen = '0;
  logic [2:0] msi_awsize = 3'd2;
  logic [7:0] msi_awuser = '0;
  logic msi_wvalid = 1'b0;
  logic [31:0] msi_wdata = '0;
  logic [3:0] msi_wstrb = 4'hf;
  logic msi_wlast = 1'b1;
  logic msi_bready = 1'b1;
  logic ctl_awvalid;
  logic [19:0] ctl_awaddr = '0;
  logic ctl_wvalid = 1'b0;
  logic [31:0] ctl_wdata = '0;
  logic [3:0] ctl_wstrb = 4'hf;
  logic ctl_bready = 1'b1;
  logic ctl_arvalid = 1'b0;
  logic [19:0] ctl_araddr = '0;
  logic ctl_rready = 1'b1;
  logic [3:0] req_valid = '0;
  logic [3:0] rsp_ready = '1;

  // A bad input leaves one control input unknown, which the check must catch
  assign ctl_awvalid = bad_input ? 1'bx : 1'b0;

  wire msi_awready, msi_wready, msi_bvalid;
  wire [7:0] msi_bid;
  wire [1:0] msi_bresp;
  wire ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid;
  wire [1:0] ctl_bresp, ctl_rresp;
  wire [31:0] ctl_rdata;
  wire clk_div_phase, hyp_irq;
  wire [27:0] scan_out;
  wire [3:0] req_ready, rsp_valid, rsp_error;
  wire [31:0] rsp_data [4];
  wire [63:0] irq [4];

  imsic_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .rst_ctl_n (rst_ctl_n),
    .clk_div_phase (clk_div_phase),
    .hyp_irq (hyp_irq),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .msi_awvalid (msi_awvalid),
    .msi_awready (msi_awready),
    .msi_awid (msi_awid),
    .msi_awaddr (msi_awaddr),
    .msi_awlen (msi_awlen),
    .msi_awsize (msi_awsize),
    .msi_awuser (msi_awuser),
    .msi_wvalid (msi_wvalid),
    .msi_wready (msi_wready),
    .msi_wdata (msi_wdata),
    .msi_wstrb (msi_wstrb),
    .msi_wlast (msi_wlast),
    .msi_bvalid (msi_bvalid),
    .msi_bready (msi_bready),
    .msi_bid (msi_bid),
    .msi_bresp (msi_bresp),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_awaddr (ctl_awaddr),
    .ctl_wvalid (ctl_wvalid),
    .ctl_wready (ctl_wready),
    .ctl_wdata (ctl_wdata),
    .ctl_wstrb (ctl_wstrb),
    .ctl_bvalid (ctl_bvalid),
    .ctl_bready (ctl_bready),
    .ctl_bresp (ctl_bresp),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_araddr (ctl_araddr),
    .ctl_rvalid (ctl_rvalid),
    .ctl_rready (ctl_rready),
    .ctl_rdata (ctl_rdata),
    .ctl_rresp (ctl_rresp),
    .cluster0_req_valid (req_valid[0]),
    .cluster0_req_ready (req_ready[0]),
    .cluster0_req_op (2'd1),
    .cluster0_req_hart (4'd0),
    .cluster0_req_file (2'd0),
    .cluster0_req_sel (8'h00),
    .cluster0_req_wdata (32'd0),
    .cluster0_rsp_valid (rsp_valid[0]),
    .cluster0_rsp_ready (rsp_ready[0]),
    .cluster0_rsp_data (rsp_data[0]),
    .cluster0_rsp_error (rsp_error[0]),
    .cluster0_irq (irq[0]),
    .cluster1_req_valid (req_valid[1]),
    .cluster1_req_ready (req_ready[1]),
    .cluster1_req_op (2'd1),
    .cluster1_req_hart (4'd0),
    .cluster1_req_file (2'd0),
    .cluster1_req_sel (8'h00),
    .cluster1_req_wdata (32'd0),
    .cluster1_rsp_valid (rsp_valid[1]),
    .cluster1_rsp_ready (rsp_ready[1]),
    .cluster1_rsp_data (rsp_data[1]),
    .cluster1_rsp_error (rsp_error[1]),
    .cluster1_irq (irq[1]),
    .cluster2_req_valid (req_valid[2]),
    .cluster2_req_ready (req_ready[2]),
    .cluster2_req_op (2'd1),
    .cluster2_req_hart (4'd0),
    .cluster2_req_file (2'd0),
    .cluster2_req_sel (8'h00),
    .cluster2_req_wdata (32'd0),
    .cluster2_rsp_valid (rsp_valid[2]),
    .cluster2_rsp_ready (rsp_ready[2]),
    .cluster2_rsp_data (rsp_data[2]),
    .cluster2_rsp_error (rsp_error[2]),
    .cluster2_irq (irq[2]),
    .cluster3_req_valid (req_valid[3]),
    .cluster3_req_ready (req_ready[3]),
    .cluster3_req_op (2'd1),
    .cluster3_req_hart (4'd0),
    .cluster3_req_file (2'd0),
    .cluster3_req_sel (8'h00),
    .cluster3_req_wdata (32'd0),
    .cluster3_rsp_valid (rsp_valid[3]),
    .cluster3_rsp_ready (rsp_ready[3]),
    .cluster3_rsp_data (rsp_data[3]),
    .cluster3_rsp_error (rsp_error[3]),
    .cluster3_irq (irq[3])
  );

  // Control outputs, without data words that a valid qualifies
  function automatic bit control_unknown();
    return $isunknown({msi_awready, msi_wready, msi_bvalid, ctl_awready,
                       ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid,
                       clk_div_phase, hyp_irq, req_ready, rsp_valid,
                       irq[0], irq[1], irq[2], irq[3]});
  endfunction

  integer cycle;
  integer unknown_cycles;

  initial begin
    if ($test$plusargs("bad")) begin
      bad_input = 1'b1;
    end
    unknown_cycles = 0;

    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;

    // Check from a few cycles after release through the clearing sweep
    repeat (8) @(posedge clk);
    for (cycle = 0; cycle < 2400 && unknown_cycles < 5; cycle = cycle + 1) begin
      @(negedge clk);
      if (control_unknown()) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5) begin
          $display("FOURSTATE unknown control output at cycle %0d", cycle);
        end
      end
    end

    if (unknown_cycles != 0) begin
      $display("FOURSTATE FAIL %0d cycles with an unknown control output", unknown_cycles);
    end else if (!msi_awready || !(&req_ready)) begin
      $display("FOURSTATE FAIL ready outputs still low after the sweep");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
