// Two-level translation through the device table and the MSI table. Each MSI
// reads its device entry one edge after it fires, the MSI-table index is
// formed from the macro output in that cycle, and the entry is decoded in the
// next one. Control accesses use the macro ports in cycles that ingress leaves
// free, and a clearing sweep zeroes both tables after reset.
module imsic_translate
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase,

  input  logic        fire,
  input  logic [7:0]  fire_id,
  input  logic [7:0]  fire_device,
  input  logic [31:0] fire_event,
  input  logic        fire_malformed,
  output logic        hold_request,
  output logic        ready,
  output logic        core_up,

  output logic        route_write,
  output logic [7:0]  route_id,
  output logic        route_error,
  output logic        route_notice,
  output logic [29:0] route_entry,
  output logic        msi_table_write,

  input  logic        reject_clear,
  output logic [31:0] reject_count,

  input  logic        ctl_request,
  input  logic        ctl_write,
  // The slave sends only table and partition addresses, so bits 19, 17 and
  // 14 are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:2] ctl_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ctl_wdata,
  output logic        ctl_busy,
  output logic        ctl_rsp_valid,
  output logic [31:0] ctl_rsp_data,
  output logic        ctl_rsp_error,

  output logic        cluster_start,
  input  logic        cluster_done,
  input  logic [31:0] cluster_data,
  input  logic        cluster_error
);

  logic [10:0] sweep_index;

  logic        s1_valid;
  logic [7:0]  s1_id;
  logic [11:0] s1_event;
  logic        s1_event_high;
  logic        s1_malformed;

  logic [31:0] device_rdata;
  logic [10:0] device_base;
  logic [11:0] device_size;
  logic [1:0]  device_mode;
  logic [11:0] index_sum;
  logic        window_reject;

  logic        s2_valid;
  logic [7:0]  s2_id;
  logic        s2_malformed;
  logic        s2_window_reject;

  logic [38:0] msi_rdata;
  logic        entry_reject;
  logic        rejected;

  logic        device_enable;
  logic        device_write;
  logic [7:0]  device_addr;
  logic [7:0]  device_other_addr;
  logic [31:0] device_wdata;
  logic        msi_enable;
  logic        msi_write;
  logic [10:0] msi_addr;
  logic [10:0] msi_other_addr;
  logic [38:0] msi_wdata;

  logic        is_cluster;
  logic        is_msi;
  logic        is_device;
  logic        msi_high;
  logic        staging_op;
  logic        msi_op;
  logic        op_pending;
  logic        op_issued;
  logic        op_forced;
  logic [3:0]  op_wait;
  logic        op_active;
  logic        device_grant;
  logic        msi_grant;
  logic        table_wait;
  logic        staging_load;
  logic        read_device;
  logic        read_msi;
  logic        complete;
  logic [31:0] complete_data;

  logic        staging_gate_clk;
  logic        staging_gate_enable;
  logic [29:0] staging;
  logic        rsp_gate_clk;

  // core-side state after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // clearing sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= 11'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == 11'h7FF) begin
        ready <= 1'b1;
      end
    end
  end

  // stage 1, device-table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      s1_id <= fire_id;
      s1_event <= fire_event[11:0];
      s1_event_high <= |fire_event[31:12];
      s1_malformed <= fire_malformed;
    end
  end

  // window check and MSI-table index
  // Only the 11-bit sum and its carry sit between the device-table output
  // and the MSI-table address, because that path starts at a macro.
  assign device_base = device_rdata[10:0];
  assign device_size = device_rdata[22:11];
  assign device_mode = device_rdata[31:30];
  assign index_sum = {1'b0, device_base} + {1'b0, s1_event[10:0]};
  assign window_reject = (device_mode != 2'd1) || s1_event_high || s1_event[11] || index_sum[11] || (s1_event >= device_size);

  // stage 2, MSI-table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_id <= s1_id;
      s2_malformed <= s1_malformed;
      s2_window_reject <= window_reject;
    end
  end

  // entry decode
  assign entry_reject = !msi_rdata[38] || (msi_rdata[9:0] == 10'd0) || (int'(msi_rdata[11:10]) > GUEST_FILES);
  assign rejected = s2_window_reject || entry_reject;

  assign route_write = s2_valid;
  assign route_id = s2_id;
  assign route_error = s2_malformed || rejected;
  assign route_notice = !msi_rdata[37];
  assign route_entry = msi_rdata[29:0];

  // rejection counter, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_count <= 32'd0;
    end else if (reject_clear) begin
      reject_count <= 32'd0;
    end else if (s2_valid && !s2_malformed && rejected && (reject_count != 32'hFFFF_FFFF)) begin
      reject_count <= reject_count + 32'd1;
    end
  end

  // control request decode
  // The control slave sends only addresses inside the table and partition
  // ranges, so one address bit tells them apart.
  assign is_cluster = ctl_addr[18];
  assign is_msi = ctl_addr[16];
  assign is_device = ctl_addr[15];
  assign msi_high = ctl_addr[2];
  assign staging_op = is_msi && !msi_high && ctl_write;
  assign msi_op = is_msi && !staging_op;

  // table access arbitration
  // A device-table access takes an edge at which ingress does not fire, an
  // MSI-table access one at which stage 1 is empty. After 16 cycles without
  // one, ingress is held for a single cycle.
  assign op_active = op_pending && ready && !op_issued;
  assign device_grant = op_active && is_device && !fire;
  assign msi_grant = op_active && msi_op && !s1_valid;
  assign table_wait = op_active && ((is_device && !device_grant) || (msi_op && !msi_grant));
  assign hold_request = table_wait && (op_wait == 4'd15) && !op_forced;
  assign staging_load = op_active && staging_op;
  assign cluster_start = op_active && is_cluster;
  assign msi_table_write = msi_grant && ctl_write;

  assign complete = staging_load || ((device_grant || msi_grant) && ctl_write) || read_device || read_msi || (op_issued && cluster_done);

  always_comb begin
    if (read_device) begin
      complete_data = device_rdata;
    end else if (read_msi && msi_high) begin
      complete_data = {25'd0, msi_rdata[38:32]};
    end else if (read_msi) begin
      complete_data = msi_rdata[31:0];
    end else if (cluster_done && !cluster_error) begin
      complete_data = cluster_data;
    end else begin
      complete_data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      op_issued <= 1'b0;
      op_forced <= 1'b0;
      op_wait <= 4'd0;
      read_device <= 1'b0;
      read_msi <= 1'b0;
    end else begin
      read_device <= device_grant && !ctl_write;
      read_msi <= msi_grant && !ctl_write;
      if (complete) begin
        op_pending <= 1'b0;
        op_issued <= 1'b0;
        op_forced <= 1'b0;
        op_wait <= 4'd0;
      end else begin
        if (ctl_request) begin
          op_pending <= 1'b1;
        end
        if (cluster_start || ((device_grant || msi_grant) && !ctl_write)) begin
          op_issued <= 1'b1;
        end
        if (hold_request) begin
          op_forced <= 1'b1;
        end
        if (table_wait && (op_wait != 4'd15)) begin
          op_wait <= op_wait + 4'd1;
        end
      end
    end
  end

  // control response
  // The response stays valid until the end of a core cycle that ends on a
  // ctl_clk edge, where the slave samples it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rsp_valid <= 1'b0;
    end else if (complete) begin
      ctl_rsp_valid <= 1'b1;
    end else if (phase) begin
      ctl_rsp_valid <= 1'b0;
    end
  end

  assign ctl_busy = op_pending || ctl_rsp_valid;

  imsic_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (rsp_gate_clk)
  );

  always_ff @(posedge rsp_gate_clk) begin
    ctl_rsp_data <= complete_data;
    ctl_rsp_error <= cluster_done && cluster_error;
  end

  // MSI-table staging register
  assign staging_gate_enable = staging_load || !rst_n;

  imsic_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_gate_clk)
  );

  always_ff @(posedge staging_gate_clk) begin
    if (!rst_n) begin
      staging <= 30'd0;
    end else begin
      staging <= ctl_wdata[29:0];
    end
  end

  // device table port
  assign device_enable = ready ? (fire || device_grant) : (sweep_index[10:8] == 3'd0);
  assign device_write = ready ? (device_grant && ctl_write) : 1'b1;
  assign device_other_addr = ready ? ctl_addr[9:2] : sweep_index[7:0];
  assign device_addr = fire ? fire_device : device_other_addr;
  // Reserved fields are stored as zero, so they read back as zero
  assign device_wdata = ready ? {ctl_wdata[31:30], 7'd0, ctl_wdata[22:0]} : 32'd0;

  imsic_sram_256x32 u_device_table (
    .clk    (clk),
    .enable (device_enable),
    .write  (device_write),
    .addr   (device_addr),
    .wdata  (device_wdata),
    .rdata  (device_rdata)
  );

  // MSI table port
  assign msi_enable = !ready || s1_valid || msi_grant;
  assign msi_write = !ready || (msi_grant && ctl_write);
  assign msi_other_addr = ready ? ctl_addr[13:3] : sweep_index;
  assign msi_addr = s1_valid ? index_sum[10:0] : msi_other_addr;
  assign msi_wdata = ready ? {ctl_wdata[6:5], 7'd0, staging} : 39'd0;

  imsic_sram_2048x39 u_msi_table (
    .clk    (clk),
    .enable (msi_enable),
    .write  (msi_write),
    .addr   (msi_addr),
    .wdata  (msi_wdata),
    .rdata  (msi_rdata)
  );

endmodule
