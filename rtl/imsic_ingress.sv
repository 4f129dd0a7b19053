// MSI write port. An AW and its first W beat wait in the ingress register
// until both are present, and the pair then fires into translation with its
// form already checked. A burst fires once, after its last beat, so the next
// AW pairs with its own data. At most eight writes are held between AW and B,
// which bounds everything behind ingress.
module imsic_ingress
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        msi_awvalid,
  output logic        msi_awready,
  input  logic [7:0]  msi_awid,
  input  logic [63:0] msi_awaddr,
  input  logic [7:0]  msi_awlen,
  input  logic [2:0]  msi_awsize,
  input  logic [7:0]  msi_awuser,
  input  logic        msi_wvalid,
  output logic        msi_wready,
  input  logic [31:0] msi_wdata,
  input  logic [3:0]  msi_wstrb,
  input  logic        msi_wlast,
  output logic        msi_bvalid,
  input  logic        msi_bready,
  output logic [7:0]  msi_bid,
  output logic [1:0]  msi_bresp,

  input  logic        enable,
  input  logic        hold_request,
  output logic        fire,
  output logic [7:0]  fire_id,
  output logic [7:0]  fire_device,
  output logic [31:0] fire_event,
  output logic        fire_malformed,

  input  logic        resp_push,
  input  logic [7:0]  resp_id,
  input  logic        resp_error,

  input  logic        doorbell_lo_write,
  input  logic        doorbell_hi_write,
  input  logic        form_clear,
  input  logic [31:0] reg_wdata,
  output logic [63:0] doorbell,
  output logic [31:0] form_count
);

  localparam int RESP_DEPTH = 8;

  logic        awready_q;
  logic        wready_q;
  logic        aw_take;
  logic        w_take;
  logic        b_take;

  logic        aw_valid;
  logic [7:0]  aw_id;
  logic [7:0]  aw_device;
  logic [7:0]  aw_len;
  logic        aw_form_ok;
  logic        w_valid;
  logic [31:0] w_data;
  logic        w_form_ok;
  logic [7:0]  beat_count;
  logic        hold;

  logic        paired;
  logic        last_beat;
  logic        drop;
  logic        aw_valid_next;
  logic        w_valid_next;
  logic [7:0]  beat_count_next;
  logic        last_beat_next;
  logic        fire_next;
  logic        drop_next;

  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;

  logic [7:0]  resp_ids [RESP_DEPTH];
  logic [RESP_DEPTH-1:0] resp_errors;
  logic [2:0]  resp_write_ptr;
  logic [2:0]  resp_read_ptr;
  logic [3:0]  resp_count;
  logic [3:0]  resp_count_next;

  // port handshakes
  // A take inside during reset is harmless, because every register it feeds
  // is being reset, so only the pins see the gated readies.
  assign msi_awready = awready_q && rst_n;
  assign msi_wready = wready_q && rst_n;
  assign aw_take = msi_awvalid && awready_q;
  assign w_take = msi_wvalid && wready_q;
  assign b_take = msi_bvalid && msi_bready;

  // pairing of AW with W beats
  assign paired = aw_valid && w_valid;
  assign last_beat = (beat_count == aw_len);
  assign fire = paired && last_beat && !hold;
  assign drop = paired && !last_beat;

  assign fire_id = aw_id;
  assign fire_device = aw_device;
  assign fire_event = w_data;
  assign fire_malformed = !aw_form_ok || (aw_len != 8'd0) || !w_form_ok;

  // next state, used to register the readies
  assign aw_valid_next = (aw_valid && !fire) || aw_take;
  assign w_valid_next = (w_valid && !fire && !drop) || w_take;

  always_comb begin
    if (fire) begin
      beat_count_next = 8'd0;
    end else if (drop) begin
      beat_count_next = beat_count + 8'd1;
    end else begin
      beat_count_next = beat_count;
    end
  end

  // A new AW always starts at beat 0, so its last-beat test needs only awlen.
  assign last_beat_next = aw_take ? (msi_awlen == 8'd0) : (beat_count_next == aw_len);
  assign fire_next = aw_valid_next && w_valid_next && last_beat_next && !hold_request;
  assign drop_next = aw_valid_next && w_valid_next && !last_beat_next;

  assign outstanding_next = outstanding + {3'd0, aw_take} - {3'd0, b_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      beat_count <= 8'd0;
      hold <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      awready_q <= enable && (outstanding_next != 4'(RESP_DEPTH)) && (!aw_valid_next || fire_next);
      wready_q <= enable && (!w_valid_next || fire_next || drop_next);
      aw_valid <= aw_valid_next;
      w_valid <= w_valid_next;
      beat_count <= beat_count_next;
      hold <= hold_request;
      outstanding <= outstanding_next;
    end
  end

  // ingress register
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_id <= msi_awid;
      aw_device <= msi_awuser;
      aw_len <= msi_awlen;
      aw_form_ok <= (msi_awaddr == doorbell) && (msi_awsize == 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_data <= msi_wdata;
      w_form_ok <= (msi_wstrb == 4'hF) && msi_wlast;
    end
  end

  // response queue
  // Every accepted write holds a slot from AW to B, so a push never finds
  // the queue full.
  assign resp_count_next = resp_count + {3'd0, resp_push} - {3'd0, b_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_write_ptr <= 3'd0;
      resp_read_ptr <= 3'd0;
      resp_count <= 4'd0;
      msi_bvalid <= 1'b0;
    end else begin
      if (resp_push) begin
        resp_write_ptr <= resp_write_ptr + 3'd1;
      end
      if (b_take) begin
        resp_read_ptr <= resp_read_ptr + 3'd1;
      end
      resp_count <= resp_count_next;
      msi_bvalid <= (resp_count_next != 4'd0);
    end
  end

  // Entries are reset so that bid and bresp are never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RESP_DEPTH; i++) begin
        resp_ids[i] <= 8'd0;
        resp_errors[i] <= 1'b0;
      end
    end else if (resp_push) begin
      resp_ids[resp_write_ptr] <= resp_id;
      resp_errors[resp_write_ptr] <= resp_error;
    end
  end

  assign msi_bid = resp_ids[resp_read_ptr];
  assign msi_bresp = resp_errors[resp_read_ptr] ? RESP_SLVERR : RESP_OKAY;

  // doorbell address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell <= 64'd0;
    end else begin
      if (doorbell_lo_write) begin
        doorbell[31:0] <= reg_wdata;
      end
      if (doorbell_hi_write) begin
        doorbell[63:32] <= reg_wdata;
      end
    end
  end

  // malformed write counter, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_count <= 32'd0;
    end else if (form_clear) begin
      form_count <= 32'd0;
    end else if (fire && fire_malformed && (form_count != 32'hFFFF_FFFF)) begin
      form_count <= form_count + 32'd1;
    end
  end

endmodule
