// Configuration bus slave for the control port. A request is answered in the
// cycle after it is taken, unless the hart port uses the file registers in
// that cycle. Waiting behind the hart makes a control write to DELIVERY or
// THRESHOLD land after a hart write to it in the same cycle, so the control
// value stays.
module imsic_cfg_port
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_done,

  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [9:0]  cfg_req_addr,
  input  logic [9:0]  cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_error,

  input  logic        stall,
  output logic [5:0]  slot,
  input  logic [9:0]  top_id,
  input  logic        delivery,
  input  logic [9:0]  threshold,
  output logic        register_write,
  output logic        write_delivery,
  output logic [9:0]  write_threshold
);

  logic        ready;
  logic        accept;
  logic        request_valid;
  logic        request_clk;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [9:0]  request_wdata;
  logic        serve;
  logic        per_file;
  logic        file_present;
  logic [1:0]  register_index;
  logic        error;
  logic [31:0] read_value;
  logic        response_clk;

  // Request pin register
  assign accept = cfg_req_valid && cfg_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      request_valid <= accept || (request_valid && !serve);
      ready <= sweep_done && !(accept || (request_valid && !serve));
    end
  end

  // The ready register is forced low by reset so no request is taken on the first reset edge
  assign cfg_req_ready = ready && rst_n;

  imsic_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr;
    request_wdata <= cfg_req_wdata;
  end

  // Decode of {2'b00, hart, file, register}
  assign serve = request_valid && !stall;
  assign per_file = request_addr[9:8] == 2'b00;
  assign slot = request_addr[7:2];
  assign register_index = request_addr[1:0];

  if (GUEST_FILES >= FILES - 1) begin : g_all_files
    assign file_present = 1'b1;
  end else begin : g_some_files
    assign file_present = request_addr[3:2] <= 2'(GUEST_FILES);
  end

  always_comb begin
    error = !per_file || !file_present || register_index == 2'd3;
    if (request_write && register_index == 2'd2) begin
      error = 1'b1;
    end
  end

  always_comb begin
    case (register_index)
      2'd0: read_value = {31'b0, delivery};
      2'd1: read_value = {22'b0, threshold};
      2'd2: read_value = {22'b0, top_id};
      default: read_value = '0;
    endcase
  end

  // Whole-word writes
  assign register_write = serve && request_write && !error;
  assign write_delivery = register_index == 2'd0 ? request_wdata[0] : delivery;
  assign write_threshold = register_index == 2'd1 ? request_wdata[9:0] : threshold;

  // One-cycle response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= serve;
    end
  end

  imsic_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rsp_data <= (error || request_write) ? 32'b0 : read_value;
    cfg_rsp_error <= error;
  end

endmodule
