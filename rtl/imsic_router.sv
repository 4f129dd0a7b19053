// Route stage of the MSI pipeline and the links to the four partitions.
// Decoded MSIs wait in order in the route queue, and the head leaves when its
// partition has a credit, when the notice queue has room, or at once when it
// was rejected. Each partition has its own credit counter, transport
// registers and configuration-bus registers, placed next to its pins.
module imsic_router
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        route_write,
  input  logic [7:0]  route_id,
  input  logic        route_error,
  input  logic        route_notice,
  input  logic [29:0] route_entry,
  input  logic        msi_table_write,

  input  logic        notice_full,
  output logic        notice_push,
  output logic [29:0] notice_entry,

  output logic        resp_push,
  output logic [7:0]  resp_id,
  output logic        resp_error,

  output logic        drained,

  output logic [PARTITIONS-1:0]       msi_valid,
  output logic [PARTITIONS-1:0][3:0]  msi_hart,
  output logic [PARTITIONS-1:0][1:0]  msi_file,
  output logic [PARTITIONS-1:0][9:0]  msi_id,
  input  logic [PARTITIONS-1:0]       msi_credit,

  input  logic        cluster_start,
  input  logic [13:2] ctl_addr,
  input  logic        ctl_write,
  input  logic [31:0] ctl_wdata,
  output logic        cluster_done,
  output logic [31:0] cluster_data,
  output logic        cluster_error,

  output logic [PARTITIONS-1:0]        cfg_req_valid,
  input  logic [PARTITIONS-1:0]        cfg_req_ready,
  output logic [PARTITIONS-1:0]        cfg_req_write,
  output logic [PARTITIONS-1:0][9:0]   cfg_req_addr,
  output logic [PARTITIONS-1:0][31:0]  cfg_req_wdata,
  input  logic [PARTITIONS-1:0]        cfg_rsp_valid,
  input  logic [PARTITIONS-1:0][31:0]  cfg_rsp_data,
  input  logic [PARTITIONS-1:0]        cfg_rsp_error
);

  localparam int BACKING_DEPTH = 7;
  localparam int ENTRY_BITS = 40;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] backing [BACKING_DEPTH];
  logic [BACKING_DEPTH-1:0] backing_gate_clk;
  logic [BACKING_DEPTH-1:0] backing_load;
  logic [ENTRY_BITS-1:0] backing_head;
  logic [2:0]  backing_write_ptr;
  logic [2:0]  backing_read_ptr;
  logic [2:0]  backing_count;
  logic [2:0]  backing_count_next;
  logic        backing_valid;
  logic        backing_push;
  logic        backing_pop;

  logic        head_valid;
  logic        head_valid_next;
  logic [ENTRY_BITS-1:0] head;
  logic        head_free;
  logic        head_load;
  logic        head_error;
  logic        head_notice;
  logic [1:0]  head_partition;
  logic        head_ok;
  logic        leave;
  logic [3:0]  count_next;

  logic [PARTITIONS-1:0]       send;
  logic [PARTITIONS-1:0]       credit_return;
  logic [PARTITIONS-1:0]       credit_ok;
  logic [PARTITIONS-1:0][3:0]  credits;
  logic [PARTITIONS-1:0][3:0]  credits_next;
  logic [PARTITIONS-1:0]       transport_gate_clk;

  logic [3:0]  earlier_queued;
  logic [3:0]  earlier_queued_next;
  logic [PARTITIONS-1:0][3:0]  earlier_sent;
  logic [PARTITIONS-1:0][3:0]  earlier_sent_next;
  logic        earlier_leaving;
  logic        drained_next;

  logic [1:0]  cluster_target;
  logic [PARTITIONS-1:0]       cfg_load;
  logic [PARTITIONS-1:0]       cfg_gate_clk;
  logic [PARTITIONS-1:0]       cfg_rsp_gate_clk;
  logic [PARTITIONS-1:0]       rsp_valid_q;
  logic [PARTITIONS-1:0][31:0] rsp_data_q;
  logic [PARTITIONS-1:0]       rsp_error_q;

  // route queue
  // The oldest MSI sits in the head register, so the route decision starts
  // at flops. The others wait in a backing store of seven entries, which is
  // enough because at most eight writes are held between AW and B.
  assign write_entry = {route_error, route_notice, route_id, route_entry};

  assign backing_valid = (backing_count != 3'd0);
  assign head_free = !head_valid || leave;
  assign head_load = head_free && (backing_valid || route_write);
  assign backing_pop = head_free && backing_valid;
  assign backing_push = route_write && !(head_free && !backing_valid);
  assign backing_count_next = backing_count + {2'd0, backing_push} - {2'd0, backing_pop};
  assign head_valid_next = (head_valid && !leave) || head_load;
  assign count_next = {3'd0, head_valid_next} + {1'd0, backing_count_next};

  for (genvar i = 0; i < BACKING_DEPTH; i++) begin : g_backing
    assign backing_load[i] = backing_push && (backing_write_ptr == 3'(i));

    imsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (backing_load[i]),
      .test_enable (scan_en),
      .gated_clk   (backing_gate_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge backing_gate_clk[i]) begin
      stored <= write_entry;
    end

    assign backing[i] = stored;
  end

  assign backing_head = backing[backing_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backing_write_ptr <= 3'd0;
      backing_read_ptr <= 3'd0;
      backing_count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      if (backing_push) begin
        backing_write_ptr <= (backing_write_ptr == 3'(BACKING_DEPTH - 1)) ? 3'd0 : backing_write_ptr + 3'd1;
      end
      if (backing_pop) begin
        backing_read_ptr <= (backing_read_ptr == 3'(BACKING_DEPTH - 1)) ? 3'd0 : backing_read_ptr + 3'd1;
      end
      backing_count <= backing_count_next;
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= backing_valid ? backing_head : write_entry;
    end
  end

  assign head_error = head[39];
  assign head_notice = head[38];
  assign head_partition = head[17:16];

  // route decision
  always_comb begin
    if (head_error) begin
      head_ok = 1'b1;
    end else if (head_notice) begin
      head_ok = !notice_full;
    end else begin
      head_ok = credit_ok[head_partition];
    end
  end

  assign leave = head_valid && head_ok;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_send
    assign send[p] = leave && !head_error && !head_notice && (head_partition == 2'(p));
  end

  assign notice_push = leave && !head_error && head_notice;
  assign notice_entry = head[29:0];
  assign resp_push = leave;
  assign resp_id = head[37:30];
  assign resp_error = head_error;

  // credits and transport registers, one set per partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    assign credits_next[p] = credits[p] - {3'd0, send[p]} + {3'd0, credit_return[p]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[p] <= 1'b0;
        credits[p] <= 4'(MSI_CREDITS);
        credit_ok[p] <= 1'b1;
        msi_valid[p] <= 1'b0;
      end else begin
        credit_return[p] <= msi_credit[p];
        credits[p] <= credits_next[p];
        credit_ok[p] <= (credits_next[p] != 4'd0);
        msi_valid[p] <= send[p];
      end
    end

    imsic_clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (send[p]),
      .test_enable (scan_en),
      .gated_clk   (transport_gate_clk[p])
    );

    logic [15:0] transport;

    always_ff @(posedge transport_gate_clk[p]) begin
      transport <= head[15:0];
    end

    assign msi_hart[p] = transport[15:12];
    assign msi_file[p] = transport[11:10];
    assign msi_id[p] = transport[9:0];
  end

  // drain tracking
  // At an MSI-table write we count the MSIs that have already read the
  // table: those in the route queue, and per partition those sent but not yet
  // credited. Both paths are in order, so the first earlier_queued MSIs to
  // leave the queue are the earlier ones, and the first credits to come back
  // from a partition belong to its earlier MSIs. DRAINED is set when every
  // count has reached zero.
  assign earlier_leaving = leave && (earlier_queued != 4'd0);

  always_comb begin
    if (msi_table_write) begin
      earlier_queued_next = count_next;
    end else begin
      earlier_queued_next = earlier_queued - {3'd0, earlier_leaving};
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_drain
    always_comb begin
      if (msi_table_write) begin
        earlier_sent_next[p] = 4'(MSI_CREDITS) - credits_next[p];
      end else begin
        earlier_sent_next[p] = earlier_sent[p] + {3'd0, send[p] && earlier_leaving} - {3'd0, credit_return[p] && (earlier_sent[p] != 4'd0)};
      end
    end
  end

  assign drained_next = (earlier_queued_next == 4'd0) && (earlier_sent_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      earlier_queued <= 4'd0;
      earlier_sent <= '0;
      drained <= 1'b1;
    end else begin
      earlier_queued <= earlier_queued_next;
      earlier_sent <= earlier_sent_next;
      drained <= drained_next;
    end
  end

  // configuration bus
  assign cluster_target = ctl_addr[13:12];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_cfg
    assign cfg_load[p] = cluster_start && (cluster_target == 2'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_req_valid[p] <= 1'b0;
        rsp_valid_q[p] <= 1'b0;
      end else begin
        if (cfg_load[p]) begin
          cfg_req_valid[p] <= 1'b1;
        end else if (cfg_req_ready[p]) begin
          cfg_req_valid[p] <= 1'b0;
        end
        rsp_valid_q[p] <= cfg_rsp_valid[p];
      end
    end

    imsic_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (cfg_load[p]),
      .test_enable (scan_en),
      .gated_clk   (cfg_gate_clk[p])
    );

    logic        request_write;
    logic [9:0]  request_addr;
    logic [31:0] request_wdata;

    always_ff @(posedge cfg_gate_clk[p]) begin
      request_write <= ctl_write;
      request_addr <= ctl_addr[11:2];
      request_wdata <= ctl_wdata;
    end

    assign cfg_req_write[p] = request_write;
    assign cfg_req_addr[p] = request_addr;
    assign cfg_req_wdata[p] = request_wdata;

    imsic_clock_gate u_cfg_rsp_gate (
      .clk         (clk),
      .enable      (cfg_rsp_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (cfg_rsp_gate_clk[p])
    );

    // No partition register is wider than 10 bits, and the partition
    // answers bits 31:10 with zero, so only bits 9:0 are stored.
    logic [9:0]  stored_data;
    logic        stored_error;

    always_ff @(posedge cfg_rsp_gate_clk[p]) begin
      stored_data <= cfg_rsp_data[p][9:0];
      stored_error <= cfg_rsp_error[p];
    end

    assign rsp_data_q[p] = {22'd0, stored_data};
    assign rsp_error_q[p] = stored_error;
  end

  // Only one configuration request is in flight, so the responses are ORed.
  always_comb begin
    cluster_data = 32'd0;
    cluster_error = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rsp_valid_q[p]) begin
        cluster_data = cluster_data | rsp_data_q[p];
        cluster_error = cluster_error | rsp_error_q[p];
      end
    end
  end

  assign cluster_done = |rsp_valid_q;

endmodule
