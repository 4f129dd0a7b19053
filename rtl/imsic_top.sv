// Top level: MSI ingress, translation, routing, notice queue, control port
// and the four partitions
module imsic_top
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_ctl_n,
  output logic        clk_div_phase,
  output logic        hyp_irq,

  input  logic        scan_en,
  // Chains 0 to 3 are stitched by the scan insertion step.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0] scan_out,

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

  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [19:0] ctl_awaddr,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  output logic [1:0]  ctl_bresp,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  input  logic [19:0] ctl_araddr,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,

  input  logic        cluster0_req_valid,
  output logic        cluster0_req_ready,
  input  logic [1:0]  cluster0_req_op,
  input  logic [3:0]  cluster0_req_hart,
  input  logic [1:0]  cluster0_req_file,
  input  logic [7:0]  cluster0_req_sel,
  input  logic [31:0] cluster0_req_wdata,
  output logic        cluster0_rsp_valid,
  input  logic        cluster0_rsp_ready,
  output logic [31:0] cluster0_rsp_data,
  output logic        cluster0_rsp_error,
  output logic [63:0] cluster0_irq,

  input  logic        cluster1_req_valid,
  output logic        cluster1_req_ready,
  input  logic [1:0]  cluster1_req_op,
  input  logic [3:0]  cluster1_req_hart,
  input  logic [1:0]  cluster1_req_file,
  input  logic [7:0]  cluster1_req_sel,
  input  logic [31:0] cluster1_req_wdata,
  output logic        cluster1_rsp_valid,
  input  logic        cluster1_rsp_ready,
  output logic [31:0] cluster1_rsp_data,
  output logic        cluster1_rsp_error,
  output logic [63:0] cluster1_irq,

  input  logic        cluster2_req_valid,
  output logic        cluster2_req_ready,
  input  logic [1:0]  cluster2_req_op,
  input  logic [3:0]  cluster2_req_hart,
  input  logic [1:0]  cluster2_req_file,
  input  logic [7:0]  cluster2_req_sel,
  input  logic [31:0] cluster2_req_wdata,
  output logic        cluster2_rsp_valid,
  input  logic        cluster2_rsp_ready,
  output logic [31:0] cluster2_rsp_data,
  output logic        cluster2_rsp_error,
  output logic [63:0] cluster2_irq,

  input  logic        cluster3_req_valid,
  output logic        cluster3_req_ready,
  input  logic [1:0]  cluster3_req_op,
  input  logic [3:0]  cluster3_req_hart,
  input  logic [1:0]  cluster3_req_file,
  input  logic [7:0]  cluster3_req_sel,
  input  logic [31:0] cluster3_req_wdata,
  output logic        cluster3_rsp_valid,
  input  logic        cluster3_rsp_ready,
  output logic [31:0] cluster3_rsp_data,
  output logic        cluster3_rsp_error,
  output logic [63:0] cluster3_irq
);

  logic        core_rst_n;
  logic        ctl_rst_n;
  logic        ctl_rst_seen_n;
  logic        ctl_clk;
  logic        phase;

  logic        ready;
  logic        core_up;
  logic        hold_request;
  logic        fire;
  logic [7:0]  fire_id;
  logic [7:0]  fire_device;
  logic [31:0] fire_event;
  logic        fire_malformed;

  logic        route_write;
  logic [7:0]  route_id;
  logic        route_error;
  logic        route_notice;
  logic [29:0] route_entry;
  logic        msi_table_write;
  logic        resp_push;
  logic [7:0]  resp_id;
  logic        resp_error;
  logic        drained;

  logic        notice_full;
  logic        notice_push;
  logic [29:0] notice_push_entry;
  logic        notice_pop;
  logic        notice_valid;
  logic [29:0] notice_entry;
  logic [5:0]  notice_count;

  logic        core_request;
  logic        core_write;
  logic [19:2] core_addr;
  logic [31:0] core_wdata;
  logic        core_busy;
  logic        core_rsp_valid;
  logic [31:0] core_rsp_data;
  logic        core_rsp_error;
  logic        doorbell_lo_write;
  logic        doorbell_hi_write;
  logic        form_clear;
  logic        reject_clear;
  logic [63:0] doorbell;
  logic [31:0] form_count;
  logic [31:0] reject_count;

  logic        cluster_start;
  logic        cluster_done;
  logic [31:0] cluster_data;
  logic        cluster_error;

  logic [PARTITIONS-1:0]       part_msi_valid;
  logic [PARTITIONS-1:0][3:0]  part_msi_hart;
  logic [PARTITIONS-1:0][1:0]  part_msi_file;
  logic [PARTITIONS-1:0][9:0]  part_msi_id;
  logic [PARTITIONS-1:0]       part_msi_credit;
  logic [PARTITIONS-1:0]       part_cfg_req_valid;
  logic [PARTITIONS-1:0]       part_cfg_req_ready;
  logic [PARTITIONS-1:0]       part_cfg_req_write;
  logic [PARTITIONS-1:0][9:0]  part_cfg_req_addr;
  logic [PARTITIONS-1:0][31:0] part_cfg_req_wdata;
  logic [PARTITIONS-1:0]       part_cfg_rsp_valid;
  logic [PARTITIONS-1:0][31:0] part_cfg_rsp_data;
  logic [PARTITIONS-1:0]       part_cfg_rsp_error;

  // resets
  // The divider restarts only while both resets are asserted, so it needs
  // the control reset seen on clk as well as on ctl_clk.
  imsic_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  imsic_reset_sync u_ctl_reset_seen (
    .clk         (clk),
    .rst_async_n (rst_ctl_n),
    .rst_sync_n  (ctl_rst_seen_n)
  );

  imsic_reset_sync u_ctl_reset_sync (
    .clk         (ctl_clk),
    .rst_async_n (rst_ctl_n),
    .rst_sync_n  (ctl_rst_n)
  );

  // control clock
  imsic_clk_div u_clk_div (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_seen_n),
    .scan_en    (scan_en),
    .ctl_clk    (ctl_clk),
    .phase      (phase)
  );

  assign clk_div_phase = phase;

  // MSI pipeline
  imsic_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .msi_awvalid       (msi_awvalid),
    .msi_awready       (msi_awready),
    .msi_awid          (msi_awid),
    .msi_awaddr        (msi_awaddr),
    .msi_awlen         (msi_awlen),
    .msi_awsize        (msi_awsize),
    .msi_awuser        (msi_awuser),
    .msi_wvalid        (msi_wvalid),
    .msi_wready        (msi_wready),
    .msi_wdata         (msi_wdata),
    .msi_wstrb         (msi_wstrb),
    .msi_wlast         (msi_wlast),
    .msi_bvalid        (msi_bvalid),
    .msi_bready        (msi_bready),
    .msi_bid           (msi_bid),
    .msi_bresp         (msi_bresp),
    .enable            (ready),
    .hold_request      (hold_request),
    .fire              (fire),
    .fire_id           (fire_id),
    .fire_device       (fire_device),
    .fire_event        (fire_event),
    .fire_malformed    (fire_malformed),
    .resp_push         (resp_push),
    .resp_id           (resp_id),
    .resp_error        (resp_error),
    .doorbell_lo_write (doorbell_lo_write),
    .doorbell_hi_write (doorbell_hi_write),
    .form_clear        (form_clear),
    .reg_wdata         (core_wdata),
    .doorbell          (doorbell),
    .form_count        (form_count)
  );

  imsic_translate u_translate (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .fire            (fire),
    .fire_id         (fire_id),
    .fire_device     (fire_device),
    .fire_event      (fire_event),
    .fire_malformed  (fire_malformed),
    .hold_request    (hold_request),
    .ready           (ready),
    .core_up         (core_up),
    .route_write     (route_write),
    .route_id        (route_id),
    .route_error     (route_error),
    .route_notice    (route_notice),
    .route_entry     (route_entry),
    .msi_table_write (msi_table_write),
    .reject_clear    (reject_clear),
    .reject_count    (reject_count),
    .ctl_request     (core_request),
    .ctl_write       (core_write),
    .ctl_addr        (core_addr),
    .ctl_wdata       (core_wdata),
    .ctl_busy        (core_busy),
    .ctl_rsp_valid   (core_rsp_valid),
    .ctl_rsp_data    (core_rsp_data),
    .ctl_rsp_error   (core_rsp_error),
    .cluster_start   (cluster_start),
    .cluster_done    (cluster_done),
    .cluster_data    (cluster_data),
    .cluster_error   (cluster_error)
  );

  imsic_router u_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .route_write     (route_write),
    .route_id        (route_id),
    .route_error     (route_error),
    .route_notice    (route_notice),
    .route_entry     (route_entry),
    .msi_table_write (msi_table_write),
    .notice_full     (notice_full),
    .notice_push     (notice_push),
    .notice_entry    (notice_push_entry),
    .resp_push       (resp_push),
    .resp_id         (resp_id),
    .resp_error      (resp_error),
    .drained         (drained),
    .msi_valid       (part_msi_valid),
    .msi_hart        (part_msi_hart),
    .msi_file        (part_msi_file),
    .msi_id          (part_msi_id),
    .msi_credit      (part_msi_credit),
    .cluster_start   (cluster_start),
    .ctl_addr        (core_addr[13:2]),
    .ctl_write       (core_write),
    .ctl_wdata       (core_wdata),
    .cluster_done    (cluster_done),
    .cluster_data    (cluster_data),
    .cluster_error   (cluster_error),
    .cfg_req_valid   (part_cfg_req_valid),
    .cfg_req_ready   (part_cfg_req_ready),
    .cfg_req_write   (part_cfg_req_write),
    .cfg_req_addr    (part_cfg_req_addr),
    .cfg_req_wdata   (part_cfg_req_wdata),
    .cfg_rsp_valid   (part_cfg_rsp_valid),
    .cfg_rsp_data    (part_cfg_rsp_data),
    .cfg_rsp_error   (part_cfg_rsp_error)
  );

  imsic_notice_queue u_notice_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (notice_push),
    .push_entry (notice_push_entry),
    .pop        (notice_pop),
    .head_valid (notice_valid),
    .head_entry (notice_entry),
    .count      (notice_count),
    .full       (notice_full),
    .hyp_irq    (hyp_irq)
  );

  // control port
  imsic_ctl_slave u_ctl_slave (
    .ctl_clk           (ctl_clk),
    .rst_n             (ctl_rst_n),
    .phase             (phase),
    .ctl_awvalid       (ctl_awvalid),
    .ctl_awready       (ctl_awready),
    .ctl_awaddr        (ctl_awaddr),
    .ctl_wvalid        (ctl_wvalid),
    .ctl_wready        (ctl_wready),
    .ctl_wdata         (ctl_wdata),
    .ctl_wstrb         (ctl_wstrb),
    .ctl_bvalid        (ctl_bvalid),
    .ctl_bready        (ctl_bready),
    .ctl_bresp         (ctl_bresp),
    .ctl_arvalid       (ctl_arvalid),
    .ctl_arready       (ctl_arready),
    .ctl_araddr        (ctl_araddr),
    .ctl_rvalid        (ctl_rvalid),
    .ctl_rready        (ctl_rready),
    .ctl_rdata         (ctl_rdata),
    .ctl_rresp         (ctl_rresp),
    .core_up           (core_up),
    .core_busy         (core_busy),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_data     (core_rsp_data),
    .core_rsp_error    (core_rsp_error),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .doorbell_lo_write (doorbell_lo_write),
    .doorbell_hi_write (doorbell_hi_write),
    .form_clear        (form_clear),
    .reject_clear      (reject_clear),
    .notice_pop        (notice_pop),
    .ready             (ready),
    .drained           (drained),
    .notice_valid      (notice_valid),
    .notice_count      (notice_count),
    .notice_entry      (notice_entry),
    .doorbell          (doorbell),
    .form_count        (form_count),
    .reject_count      (reject_count)
  );

  // partitions
  // Each partition synchronizes rst_n itself, so it gets the port.
  assign scan_out[3:0] = 4'd0;

  imsic_cluster u_cluster0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:4]),
    .scan_out       (scan_out[9:4]),
    .hart_req_valid (cluster0_req_valid),
    .hart_req_ready (cluster0_req_ready),
    .hart_req_op    (cluster0_req_op),
    .hart_req_hart  (cluster0_req_hart),
    .hart_req_file  (cluster0_req_file),
    .hart_req_sel   (cluster0_req_sel),
    .hart_req_wdata (cluster0_req_wdata),
    .hart_rsp_valid (cluster0_rsp_valid),
    .hart_rsp_ready (cluster0_rsp_ready),
    .hart_rsp_data  (cluster0_rsp_data),
    .hart_rsp_error (cluster0_rsp_error),
    .irq            (cluster0_irq),
    .msi_valid      (part_msi_valid[0]),
    .msi_hart       (part_msi_hart[0]),
    .msi_file       (part_msi_file[0]),
    .msi_id         (part_msi_id[0]),
    .msi_credit     (part_msi_credit[0]),
    .cfg_req_valid  (part_cfg_req_valid[0]),
    .cfg_req_ready  (part_cfg_req_ready[0]),
    .cfg_req_write  (part_cfg_req_write[0]),
    .cfg_req_addr   (part_cfg_req_addr[0]),
    .cfg_req_wdata  (part_cfg_req_wdata[0]),
    .cfg_rsp_valid  (part_cfg_rsp_valid[0]),
    .cfg_rsp_data   (part_cfg_rsp_data[0]),
    .cfg_rsp_error  (part_cfg_rsp_error[0])
  );

  imsic_cluster u_cluster1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:10]),
    .scan_out       (scan_out[15:10]),
    .hart_req_valid (cluster1_req_valid),
    .hart_req_ready (cluster1_req_ready),
    .hart_req_op    (cluster1_req_op),
    .hart_req_hart  (cluster1_req_hart),
    .hart_req_file  (cluster1_req_file),
    .hart_req_sel   (cluster1_req_sel),
    .hart_req_wdata (cluster1_req_wdata),
    .hart_rsp_valid (cluster1_rsp_valid),
    .hart_rsp_ready (cluster1_rsp_ready),
    .hart_rsp_data  (cluster1_rsp_data),
    .hart_rsp_error (cluster1_rsp_error),
    .irq            (cluster1_irq),
    .msi_valid      (part_msi_valid[1]),
    .msi_hart       (part_msi_hart[1]),
    .msi_file       (part_msi_file[1]),
    .msi_id         (part_msi_id[1]),
    .msi_credit     (part_msi_credit[1]),
    .cfg_req_valid  (part_cfg_req_valid[1]),
    .cfg_req_ready  (part_cfg_req_ready[1]),
    .cfg_req_write  (part_cfg_req_write[1]),
    .cfg_req_addr   (part_cfg_req_addr[1]),
    .cfg_req_wdata  (part_cfg_req_wdata[1]),
    .cfg_rsp_valid  (part_cfg_rsp_valid[1]),
    .cfg_rsp_data   (part_cfg_rsp_data[1]),
    .cfg_rsp_error  (part_cfg_rsp_error[1])
  );

  imsic_cluster u_cluster2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[21:16]),
    .scan_out       (scan_out[21:16]),
    .hart_req_valid (cluster2_req_valid),
    .hart_req_ready (cluster2_req_ready),
    .hart_req_op    (cluster2_req_op),
    .hart_req_hart  (cluster2_req_hart),
    .hart_req_file  (cluster2_req_file),
    .hart_req_sel   (cluster2_req_sel),
    .hart_req_wdata (cluster2_req_wdata),
    .hart_rsp_valid (cluster2_rsp_valid),
    .hart_rsp_ready (cluster2_rsp_ready),
    .hart_rsp_data  (cluster2_rsp_data),
    .hart_rsp_error (cluster2_rsp_error),
    .irq            (cluster2_irq),
    .msi_valid      (part_msi_valid[2]),
    .msi_hart       (part_msi_hart[2]),
    .msi_file       (part_msi_file[2]),
    .msi_id         (part_msi_id[2]),
    .msi_credit     (part_msi_credit[2]),
    .cfg_req_valid  (part_cfg_req_valid[2]),
    .cfg_req_ready  (part_cfg_req_ready[2]),
    .cfg_req_write  (part_cfg_req_write[2]),
    .cfg_req_addr   (part_cfg_req_addr[2]),
    .cfg_req_wdata  (part_cfg_req_wdata[2]),
    .cfg_rsp_valid  (part_cfg_rsp_valid[2]),
    .cfg_rsp_data   (part_cfg_rsp_data[2]),
    .cfg_rsp_error  (part_cfg_rsp_error[2])
  );

  imsic_cluster u_cluster3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:22]),
    .scan_out       (scan_out[27:22]),
    .hart_req_valid (cluster3_req_valid),
    .hart_req_ready (cluster3_req_ready),
    .hart_req_op    (cluster3_req_op),
    .hart_req_hart  (cluster3_req_hart),
    .hart_req_file  (cluster3_req_file),
    .hart_req_sel   (cluster3_req_sel),
    .hart_req_wdata (cluster3_req_wdata),
    .hart_rsp_valid (cluster3_rsp_valid),
    .hart_rsp_ready (cluster3_rsp_ready),
    .hart_rsp_data  (cluster3_rsp_data),
    .hart_rsp_error (cluster3_rsp_error),
    .irq            (cluster3_irq),
    .msi_valid      (part_msi_valid[3]),
    .msi_hart       (part_msi_hart[3]),
    .msi_file       (part_msi_file[3]),
    .msi_id         (part_msi_id[3]),
    .msi_credit     (part_msi_credit[3]),
    .cfg_req_valid  (part_cfg_req_valid[3]),
    .cfg_req_ready  (part_cfg_req_ready[3]),
    .cfg_req_write  (part_cfg_req_write[3]),
    .cfg_req_addr   (part_cfg_req_addr[3]),
    .cfg_req_wdata  (part_cfg_req_wdata[3]),
    .cfg_rsp_valid  (part_cfg_rsp_valid[3]),
    .cfg_rsp_data   (part_cfg_rsp_data[3]),
    .cfg_rsp_error  (part_cfg_rsp_error[3])
  );

endmodule
