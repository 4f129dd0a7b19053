// Hart request and response port. A request is held in the pin register until
// it can leave in one piece: its file must have nothing in flight and the
// response register must be empty, and bank work must win its bank. Claims and
// register accesses read the file registers through the shared read mux, which
// the control port then leaves alone for that cycle. Only one request is in
// the port at a time, so responses stay in request order.
module imsic_hart_port
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_done,

  input  logic        hart_req_valid,
  output logic        hart_req_ready,
  input  logic [1:0]  hart_req_op,
  input  logic [3:0]  hart_req_hart,
  input  logic [1:0]  hart_req_file,
  input  logic [7:0]  hart_req_sel,
  input  logic [31:0] hart_req_wdata,
  output logic        hart_rsp_valid,
  input  logic        hart_rsp_ready,
  output logic [31:0] hart_rsp_data,
  output logic        hart_rsp_error,

  output logic        register_use,
  output logic [5:0]  slot,
  input  logic [9:0]  top_id,
  input  logic        delivery,
  input  logic [9:0]  threshold,
  output logic        register_write,
  output logic        write_delivery,
  output logic [9:0]  write_threshold,

  output logic        hold,
  input  logic        in_flight,

  output logic        op_valid,
  output bank_op_t    op,
  input  logic        op_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data
);

  logic        ready;
  logic        accept;
  logic        request_valid;
  logic        request_clk;
  logic [1:0]  request_op;
  logic [3:0]  request_hart;
  logic [1:0]  request_file;
  logic [7:0]  request_sel;
  logic [31:0] request_wdata;
  logic        file_present;
  logic        is_claim;
  logic        is_read;
  logic        is_write;
  logic        is_set;
  logic        select_delivery;
  logic        select_threshold;
  logic        select_topid;
  logic        select_pending;
  logic        select_enable;
  logic        select_word;
  logic        error;
  logic        word_access;
  logic        claim_access;
  logic        register_access;
  logic        can_go;
  logic        dispatch;
  logic        response_now;
  logic        response_load;
  logic [31:0] response_data;
  logic        response_clk;
  logic        delivery_next;
  logic [9:0]  threshold_next;

  // Request pin register
  assign accept = hart_req_valid && hart_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      request_valid <= accept || (request_valid && !dispatch);
      ready <= sweep_done && !(accept || (request_valid && !dispatch));
    end
  end

  // The ready register is forced low by reset so no request is taken on the first reset edge
  assign hart_req_ready = ready && rst_n;

  imsic_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_op <= hart_req_op;
    request_hart <= hart_req_hart;
    request_file <= hart_req_file;
    request_sel <= hart_req_sel;
    request_wdata <= hart_req_wdata;
  end

  // Decode
  if (GUEST_FILES >= FILES - 1) begin : g_all_files
    assign file_present = 1'b1;
  end else begin : g_some_files
    assign file_present = request_file <= 2'(GUEST_FILES);
  end

  assign is_claim = request_op == OP_CLAIM;
  assign is_read = request_op == OP_READ;
  assign is_write = request_op[1];
  assign is_set = request_op == OP_SET;
  assign select_delivery = request_sel == SEL_DELIVERY;
  assign select_threshold = request_sel == SEL_THRESHOLD;
  assign select_topid = request_sel == SEL_TOPID;
  assign select_pending = request_sel[7:5] == SEL_PENDING[7:5];
  assign select_enable = request_sel[7:5] == SEL_ENABLE[7:5];
  assign select_word = select_pending || select_enable;

  always_comb begin
    error = !file_present;
    if (!is_claim) begin
      if (!(select_delivery || select_threshold || select_topid || select_word)) begin
        error = 1'b1;
      end
      if (is_write && select_topid) begin
        error = 1'b1;
      end
    end
  end

  assign word_access = !error && !is_claim && select_word;
  assign claim_access = !error && is_claim;
  assign register_access = !error && !is_claim && !select_word;

  // Busy and dispatch
  assign slot = {request_hart, request_file};
  assign hold = request_valid && (is_claim || (is_write && select_word));
  assign can_go = request_valid && !hart_rsp_valid && !in_flight;
  assign register_use = can_go && (claim_access || register_access);

  always_comb begin
    op = '0;
    op.hart = request_hart;
    op.file = request_file;
    if (claim_access) begin
      op.write_pending = 1'b1;
      op.single = 1'b1;
      op.index = top_id[6:0];
      op.row = top_id[9:7];
      op.hold_busy = 1'b1;
    end else begin
      op.write_pending = is_write && select_pending;
      op.write_enable = is_write && select_enable;
      op.set = is_set;
      op.word = request_sel[1:0];
      op.mask = request_wdata;
      op.read_back = is_read;
      op.read_enable = select_enable;
      op.hold_busy = is_write;
      op.row = request_sel[4:2];
    end
  end

  assign op_valid = can_go && (word_access || (claim_access && top_id != 10'd0));
  assign dispatch = op_valid ? op_grant : can_go;

  // Register set and clear
  assign delivery_next = is_set ? (delivery || request_wdata[0]) : (delivery && !request_wdata[0]);
  assign threshold_next = is_set ? (threshold | request_wdata[9:0]) : (threshold & ~request_wdata[9:0]);
  assign register_write = dispatch && register_access && is_write;
  assign write_delivery = select_delivery ? delivery_next : delivery;
  assign write_threshold = select_threshold ? threshold_next : threshold;

  // Response, at dispatch or from the bank one cycle later for a word read
  always_comb begin
    response_data = '0;
    if (read_valid) begin
      response_data = read_data;
    end else if (claim_access || (register_access && is_read && select_topid)) begin
      response_data = {22'b0, top_id};
    end else if (register_access && is_read && select_threshold) begin
      response_data = {22'b0, threshold};
    end else if (register_access && is_read && select_delivery) begin
      response_data = {31'b0, delivery};
    end
  end

  assign response_now = dispatch && !(word_access && is_read);
  assign response_load = response_now || read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hart_rsp_valid <= 1'b0;
    end else begin
      hart_rsp_valid <= response_load || (hart_rsp_valid && !hart_rsp_ready);
    end
  end

  imsic_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hart_rsp_data <= response_data;
    hart_rsp_error <= !read_valid && error;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(response_load && hart_rsp_valid));
      assert (!(response_now && read_valid));
    end
  end

endmodule
