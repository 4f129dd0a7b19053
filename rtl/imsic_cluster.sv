// Interrupt files of one 16-hart cluster. MSIs and hart requests are scheduled
// onto two banks, each a read-modify-write pipeline over a pending and an enable
// macro, and every write-back reloads one row summary of its file. The file's
// top identity follows from its summaries one cycle later, and the line one
// cycle after that, so an MSI reaches the irq register four cycles after the
// pin register.
module imsic_cluster
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,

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
  output logic [63:0] irq,

  input  logic        msi_valid,
  input  logic [3:0]  msi_hart,
  input  logic [1:0]  msi_file,
  input  logic [9:0]  msi_id,
  output logic        msi_credit,

  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [9:0]  cfg_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_error
);

  logic                    reset_n;
  logic                    sweep_done;

  logic                    head_valid;
  logic [3:0]              head_hart;
  logic [1:0]              head_file;
  logic [9:0]              head_id;
  logic                    head_pop;

  logic                    hart_register_use;
  logic [5:0]              hart_slot;
  logic                    hart_register_write;
  logic                    hart_write_delivery;
  logic [9:0]              hart_write_threshold;
  logic                    hart_hold;
  logic                    hart_in_flight;
  logic                    hart_op_valid;
  bank_op_t                hart_op;
  logic                    hart_op_grant;

  logic [5:0]              cfg_slot;
  logic                    cfg_register_write;
  logic                    cfg_write_delivery;
  logic [9:0]              cfg_write_threshold;

  logic [1:0]              issue_valid;
  bank_op_t [1:0]          issue_op;
  logic [1:0]              bank_free;
  logic [1:0]              summary_load;
  logic [1:0][3:0]         summary_hart;
  logic [1:0][1:0]         summary_file;
  logic [1:0][2:0]         summary_row;
  logic [1:0]              summary_found;
  logic [1:0][6:0]         summary_index;
  logic [1:0]              active_busy;
  logic [1:0][5:0]         active_slot;
  logic [1:0]              changed_valid;
  logic [1:0]              changed_busy;
  logic [1:0][5:0]         changed_slot;
  logic [1:0]              read_valid;
  logic [1:0][31:0]        read_data;
  logic [1:0]              msi_written;

  logic [SLOTS-1:0]        busy;
  logic [SLOTS-1:0][9:0]   slot_top;
  logic [SLOTS-1:0]        slot_delivery;
  logic [SLOTS-1:0][9:0]   slot_threshold;
  logic [5:0]              register_slot;
  logic [9:0]              register_top;
  logic                    register_delivery;
  logic [9:0]              register_threshold;
  logic [5:0]              write_slot;
  logic                    write_delivery;
  logic [9:0]              write_threshold;
  logic                    staged_write;
  logic [5:0]              staged_slot;
  logic                    staged_delivery;
  logic [9:0]              staged_threshold;
  logic                    staged_hit;
  logic                    staged_clk;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  imsic_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (reset_n)
  );

  // MSI queue
  imsic_cluster_ingress u_ingress (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .msi_valid  (msi_valid),
    .msi_hart   (msi_hart),
    .msi_file   (msi_file),
    .msi_id     (msi_id),
    .msi_credit (msi_credit),
    .head_valid (head_valid),
    .head_hart  (head_hart),
    .head_file  (head_file),
    .head_id    (head_id),
    .pop        (head_pop),
    .written    (|msi_written)
  );

  // Hart port
  imsic_hart_port u_hart_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .hart_req_valid  (hart_req_valid),
    .hart_req_ready  (hart_req_ready),
    .hart_req_op     (hart_req_op),
    .hart_req_hart   (hart_req_hart),
    .hart_req_file   (hart_req_file),
    .hart_req_sel    (hart_req_sel),
    .hart_req_wdata  (hart_req_wdata),
    .hart_rsp_valid  (hart_rsp_valid),
    .hart_rsp_ready  (hart_rsp_ready),
    .hart_rsp_data   (hart_rsp_data),
    .hart_rsp_error  (hart_rsp_error),
    .register_use    (hart_register_use),
    .slot            (hart_slot),
    .top_id          (register_top),
    .delivery        (register_delivery),
    .threshold       (register_threshold),
    .register_write  (hart_register_write),
    .write_delivery  (hart_write_delivery),
    .write_threshold (hart_write_threshold),
    .hold            (hart_hold),
    .in_flight       (hart_in_flight),
    .op_valid        (hart_op_valid),
    .op              (hart_op),
    .op_grant        (hart_op_grant),
    .read_valid      (|read_valid),
    .read_data       (read_valid[1] ? read_data[1] : read_data[0])
  );

  // Configuration port
  imsic_cfg_port u_cfg_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata[9:0]),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data),
    .cfg_rsp_error   (cfg_rsp_error),
    .stall           (hart_register_use),
    .slot            (cfg_slot),
    .top_id          (register_top),
    .delivery        (register_delivery),
    .threshold       (register_threshold),
    .register_write  (cfg_register_write),
    .write_delivery  (cfg_write_delivery),
    .write_threshold (cfg_write_threshold)
  );

  // Scheduler
  imsic_sched u_sched (
    .clk                 (clk),
    .rst_n               (reset_n),
    .msi_valid           (head_valid),
    .msi_hart            (head_hart),
    .msi_file            (head_file),
    .msi_id              (head_id),
    .msi_pop             (head_pop),
    .hart_op_valid       (hart_op_valid),
    .hart_op             (hart_op),
    .hart_op_grant       (hart_op_grant),
    .hart_hold           (hart_hold),
    .hart_slot           (hart_slot),
    .hart_slot_in_flight (hart_in_flight),
    .bank_free           (bank_free),
    .bank_active_busy    (active_busy),
    .bank_active_slot    (active_slot),
    .bank_changed_busy   (changed_busy),
    .bank_changed_slot   (changed_slot),
    .issue_valid         (issue_valid),
    .issue_op            (issue_op),
    .busy                (busy),
    .sweep_done          (sweep_done)
  );

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    imsic_bank u_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid[bank]),
      .issue_op      (issue_op[bank]),
      .free          (bank_free[bank]),
      .summary_load  (summary_load[bank]),
      .summary_hart  (summary_hart[bank]),
      .summary_file  (summary_file[bank]),
      .summary_row   (summary_row[bank]),
      .summary_found (summary_found[bank]),
      .summary_index (summary_index[bank]),
      .active_busy   (active_busy[bank]),
      .active_slot   (active_slot[bank]),
      .changed_valid (changed_valid[bank]),
      .changed_busy  (changed_busy[bank]),
      .changed_slot  (changed_slot[bank]),
      .read_valid    (read_valid[bank]),
      .read_data     (read_data[bank]),
      .msi_written   (msi_written[bank])
    );
  end

  // Shared register read and write port, the hart first
  assign write_slot = hart_register_write ? hart_slot : cfg_slot;
  assign write_delivery = hart_register_write ? hart_write_delivery : cfg_write_delivery;
  assign write_threshold = hart_register_write ? hart_write_threshold : cfg_write_threshold;

  // A write reaches the 64 files one cycle after the port decides it,
  // because the files are spread over the partition. A read of the same
  // register in that cycle takes the staged value.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_write <= 1'b0;
    end else begin
      staged_write <= hart_register_write || cfg_register_write;
    end
  end

  imsic_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (hart_register_write || cfg_register_write),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_slot <= write_slot;
    staged_delivery <= write_delivery;
    staged_threshold <= write_threshold;
  end

  assign register_slot = hart_register_use ? hart_slot : cfg_slot;
  assign staged_hit = staged_write && staged_slot == register_slot;
  assign register_top = slot_top[register_slot];
  assign register_delivery = staged_hit ? staged_delivery : slot_delivery[register_slot];
  assign register_threshold = staged_hit ? staged_threshold : slot_threshold[register_slot];

  // Interrupt files
  for (genvar hart = 0; hart < HARTS; hart++) begin : g_hart
    for (genvar file = 0; file < FILES; file++) begin : g_file
      localparam int SLOT = hart * FILES + file;

      if (file <= GUEST_FILES) begin : g_present
        logic [ROWS-1:0] row_load;
        logic            top_load;
        logic            register_load;

        for (genvar row = 0; row < ROWS; row++) begin : g_row
          localparam int BANK = (row % 2) ^ (file % 2);

          assign row_load[row] = summary_load[BANK] && summary_hart[BANK] == 4'(hart) && summary_file[BANK] == 2'(file) && summary_row[BANK][2:1] == 2'(row / 2);
        end

        assign top_load = (changed_valid[0] && changed_slot[0] == 6'(SLOT)) || (changed_valid[1] && changed_slot[1] == 6'(SLOT));
        assign register_load = !reset_n || (staged_write && staged_slot == 6'(SLOT));

        imsic_file_state #(
          .PARITY (1'(file % 2))
        ) u_file (
          .clk           (clk),
          .rst_n         (reset_n),
          .scan_en       (scan_en),
          .summary_load  (row_load),
          .bank_found    (summary_found),
          .bank_index    (summary_index),
          .top_load      (top_load),
          .register_load (register_load),
          .delivery_in   (reset_n && staged_delivery),
          .threshold_in  (reset_n ? staged_threshold : 10'd0),
          .busy          (busy[SLOT]),
          .top_id        (slot_top[SLOT]),
          .delivery      (slot_delivery[SLOT]),
          .threshold     (slot_threshold[SLOT]),
          .line          (irq[SLOT])
        );
      end else begin : g_absent
        assign slot_top[SLOT] = '0;
        assign slot_delivery[SLOT] = 1'b0;
        assign slot_threshold[SLOT] = '0;
        assign irq[SLOT] = 1'b0;
      end
    end
  end

endmodule
