// Self-checking testbench of imsic_top
module imsic_tb;
  import imsic_model_pkg::*;

  localparam logic [63:0] DOORBELL = 64'h0000_00F0_2800_1000;
  localparam int MSI_SETTLE = 48;
  localparam int HART_SETTLE = 12;
  localparam int CTL_SETTLE = 12;

  // The core side is up three cycles after rst_n rises: two synchronizer
  // registers and core_up
  localparam int CORE_UP_DELAY = 3;

  localparam int MSI_TO_IRQ_BOUND = 11;
  localparam int CLAIM_TO_TOP_BOUND = 10;
  localparam real INGRESS_BOUND = 1.0;
  localparam real CLUSTER_BOUND = 4.0;

  // The line register is loaded at edge 9 of the MSI pipeline, so no MSI can
  // be seen on its line before edge 10, however quiet its file
  localparam int MSI_TO_IRQ_FLOOR = 10;

  localparam int ROW_COUNT = 8;

  // Run control
  real    period_ns;
  string  test_name;
  int     seed;
  longint cycle;
  longint max_cycles;
  int     errors;
  int     max_errors;
  int     tag_counter;
  event   cycle_start;
  imsic_model model;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        rst_ctl_n;
  logic        clk_div_phase;
  logic        hyp_irq;
  logic        scan_en;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  logic        msi_awvalid;
  logic        msi_awready;
  logic [7:0]  msi_awid;
  logic [63:0] msi_awaddr;
  logic [7:0]  msi_awlen;
  logic [2:0]  msi_awsize;
  logic [7:0]  msi_awuser;
  logic        msi_wvalid;
  logic        msi_wready;
  logic [31:0] msi_wdata;
  logic [3:0]  msi_wstrb;
  logic        msi_wlast;
  logic        msi_bvalid;
  logic        msi_bready;
  logic [7:0]  msi_bid;
  logic [1:0]  msi_bresp;

  logic        ctl_awvalid;
  logic        ctl_awready;
  logic [19:0] ctl_awaddr;
  logic        ctl_wvalid;
  logic        ctl_wready;
  logic [31:0] ctl_wdata;
  logic [3:0]  ctl_wstrb;
  logic        ctl_bvalid;
  logic        ctl_bready;
  logic [1:0]  ctl_bresp;
  logic        ctl_arvalid;
  logic        ctl_arready;
  logic [19:0] ctl_araddr;
  logic        ctl_rvalid;
  logic        ctl_rready;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;

  logic        req_valid [CLUSTERS];
  logic        req_ready [CLUSTERS];
  logic [1:0]  req_op [CLUSTERS];
  logic [3:0]  req_hart [CLUSTERS];
  logic [1:0]  req_file [CLUSTERS];
  logic [7:0]  req_sel [CLUSTERS];
  logic [31:0] req_wdata [CLUSTERS];
  logic        rsp_valid [CLUSTERS];
  logic        rsp_ready [CLUSTERS];
  logic [31:0] rsp_data [CLUSTERS];
  logic        rsp_error [CLUSTERS];
  logic [63:0] irq [CLUSTERS];

`define IMSIC_TB_CLUSTER(n) \
    .cluster``n``_req_valid (req_valid[n]), \
    .cluster``n``_req_ready (req_ready[n]), \
    .cluster``n``_req_op    (req_op[n]), \
    .cluster``n``_req_hart  (req_hart[n]), \
    .cluster``n``_req_file  (req_file[n]), \
    .cluster``n``_req_sel   (req_sel[n]), \
    .cluster``n``_req_wdata (req_wdata[n]), \
    .cluster``n``_rsp_valid (rsp_valid[n]), \
    .cluster``n``_rsp_ready (rsp_ready[n]), \
    .cluster``n``_rsp_data  (rsp_data[n]), \
    .cluster``n``_rsp_error (rsp_error[n]), \
    .cluster``n``_irq       (irq[n])

  imsic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_ctl_n     (rst_ctl_n),
    .clk_div_phase (clk_div_phase),
    .hyp_irq       (hyp_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .msi_awvalid   (msi_awvalid),
    .msi_awready   (msi_awready),
    .msi_awid      (msi_awid),
    .msi_awaddr    (msi_awaddr),
    .msi_awlen     (msi_awlen),
    .msi_awsize    (msi_awsize),
    .msi_awuser    (msi_awuser),
    .msi_wvalid    (msi_wvalid),
    .msi_wready    (msi_wready),
    .msi_wdata     (msi_wdata),
    .msi_wstrb     (msi_wstrb),
    .msi_wlast     (msi_wlast),
    .msi_bvalid    (msi_bvalid),
    .msi_bready    (msi_bready),
    .msi_bid       (msi_bid),
    .msi_bresp     (msi_bresp),
    .ctl_awvalid   (ctl_awvalid),
    .ctl_awready   (ctl_awready),
    .ctl_awaddr    (ctl_awaddr),
    .ctl_wvalid    (ctl_wvalid),
    .ctl_wready    (ctl_wready),
    .ctl_wdata     (ctl_wdata),
    .ctl_wstrb     (ctl_wstrb),
    .ctl_bvalid    (ctl_bvalid),
    .ctl_bready    (ctl_bready),
    .ctl_bresp     (ctl_bresp),
    .ctl_arvalid   (ctl_arvalid),
    .ctl_arready   (ctl_arready),
    .ctl_araddr    (ctl_araddr),
    .ctl_rvalid    (ctl_rvalid),
    .ctl_rready    (ctl_rready),
    .ctl_rdata     (ctl_rdata),
    .ctl_rresp     (ctl_rresp),
    `IMSIC_TB_CLUSTER(0),
    `IMSIC_TB_CLUSTER(1),
    `IMSIC_TB_CLUSTER(2),
    `IMSIC_TB_CLUSTER(3)
  );

  // Sampled outputs, taken just before each rising edge
  logic        s_phase, p_phase;
  logic        s_hyp;
  logic        s_rst_n, s_rst_ctl_n;
  logic        s_awready, s_wready, s_bvalid;
  logic [7:0]  s_bid;
  logic [1:0]  s_bresp;
  logic        s_ctl_awready, s_ctl_wready, s_ctl_bvalid, s_ctl_arready, s_ctl_rvalid;
  logic [1:0]  s_ctl_bresp, s_ctl_rresp;
  logic [31:0] s_ctl_rdata;
  logic        p_ctl_awready, p_ctl_wready, p_ctl_bvalid, p_ctl_arready, p_ctl_rvalid;
  logic [1:0]  p_ctl_bresp, p_ctl_rresp;
  logic [31:0] p_ctl_rdata;
  logic        s_req_ready [CLUSTERS];
  logic        s_rsp_valid [CLUSTERS];
  logic [31:0] s_rsp_data [CLUSTERS];
  logic        s_rsp_error [CLUSTERS];
  logic [31:0] p_rsp_data [CLUSTERS];
  logic        p_rsp_error [CLUSTERS];
  logic [63:0] s_irq [CLUSTERS];
  logic [63:0] p_irq [CLUSTERS];
  logic [63:0] pp_irq [CLUSTERS];
  bit          pulse_check_on;
  longint      rise_cycle [CLUSTERS][FILES];
  longint      fall_cycle [CLUSTERS][FILES];

  // Error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // A check that keeps failing is reported once and counted once
  int repeats [string];

  function automatic void fail_once(string key, string message);
    if (repeats.exists(key)) begin
      repeats[key]++;
      return;
    end
    repeats[key] = 1;
    fail(message);
  endfunction

  function automatic int new_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  // ---------------------------------------------------------------------
  // Settling of lines and of the hypervisor line

  int     file_hold [CLUSTERS][FILES];
  longint file_quiet [CLUSTERS][FILES];
  int     notice_hold;
  longint notice_quiet;
  bit     line_check_on;
  // Outputs are judged only once reset has acted at a clock edge: before
  // that, a gate-level run's registers hold their power-up values. reset_seen
  // is set by a sample taken while rst_n is low, reset_acted one sample later.
  bit     reset_seen;
  bit     reset_acted;
  longint line_checks;

  // Intent of random traffic, so MSIs and hart requests stay off each other's files
  int     msi_intent [CLUSTERS][FILES];
  longint msi_quiet [CLUSTERS][FILES];
  int     hart_intent [CLUSTERS][FILES];
  longint hart_quiet [CLUSTERS][FILES];
  int     notice_intent;
  int     msi_target [int];
  longint last_ctl_edge;

  function automatic void hold_file(int c, int f);
    file_hold[c][f]++;
  endfunction

  function automatic void release_file(int c, int f, int settle);
    if (file_hold[c][f] > 0) file_hold[c][f]--;
    if (file_quiet[c][f] < cycle + settle) file_quiet[c][f] = cycle + settle;
  endfunction

  function automatic void quiet_all(int settle);
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int f = 0; f < FILES; f++) begin
        file_hold[c][f] = 0;
        file_quiet[c][f] = cycle + settle;
      end
    end
    notice_hold = 0;
    notice_quiet = cycle + settle;
  endfunction

  function automatic void delay_file(int c, int f, int settle);
    if (file_quiet[c][f] < cycle + settle) file_quiet[c][f] = cycle + settle;
  endfunction

  // ---------------------------------------------------------------------
  // MSI master

  typedef struct {
    logic [7:0]  id;
    logic [63:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [7:0]  user;
    longint      not_before;
    int          tag;
  } aw_item_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  strb;
    logic        last;
    longint      not_before;
    int          tag;
  } w_item_t;

  typedef struct {
    int           tag;
    logic [7:0]   id;
    logic [1:0]   resp;
    msi_outcome_t outcome;
    msi_outcome_t alternative;
    bit           uncertain;
    bit           applied;
  } b_expect_t;

  aw_item_t  aw_queue[$];
  w_item_t   w_queue[$];
  aw_item_t  aw_taken[$];
  w_item_t   w_taken[$];
  b_expect_t b_expect[$];
  b_expect_t unresolved[$];
  int        msi_outstanding;
  int        b_ready_mode;
  bit        b_stall;
  longint    msi_busy_until;
  longint    aw_stall_cycles;
  longint    aw_accept_count;

  longint      msi_aw_cycle [int];
  longint      msi_w_cycle [int];
  longint      msi_b_cycle [int];
  logic [1:0]  msi_resp [int];
  msi_outcome_t msi_final [int];

  // Table write that may race translation: 0 none, 1 device entry, 2 MSI entry
  int          alt_kind;
  int          alt_index;
  logic [38:0] alt_value;
  bit          alt_seen_new;

  function automatic void hold_outcome(msi_outcome_t outcome);
    if (outcome.kind == MSI_ROUTED) hold_file(outcome.cluster, FILES_PER_HART * outcome.hart + outcome.file);
    if (outcome.kind == MSI_NOTICE) notice_hold++;
  endfunction

  function automatic void release_outcome(msi_outcome_t outcome);
    if (outcome.kind == MSI_ROUTED) release_file(outcome.cluster, FILES_PER_HART * outcome.hart + outcome.file, MSI_SETTLE);
    if (outcome.kind == MSI_NOTICE) begin
      if (notice_hold > 0) notice_hold--;
      if (notice_quiet < cycle + 4) notice_quiet = cycle + 4;
    end
  endfunction

  function automatic msi_outcome_t translate_with_alt(aw_item_t aw, w_item_t beat);
    msi_outcome_t outcome;
    logic [31:0] saved_device;
    logic [38:0] saved_entry;
    if (alt_kind == 1) begin
      saved_device = model.device_table[alt_index];
      model.device_table[alt_index] = alt_value[31:0];
      outcome = model.translate(aw.addr, int'(aw.len), int'(aw.size), int'(aw.user), beat.data, beat.strb, beat.last);
      model.device_table[alt_index] = saved_device;
    end else begin
      saved_entry = model.msi_table[alt_index];
      model.msi_table[alt_index] = alt_value;
      outcome = model.translate(aw.addr, int'(aw.len), int'(aw.size), int'(aw.user), beat.data, beat.strb, beat.last);
      model.msi_table[alt_index] = saved_entry;
    end
    return outcome;
  endfunction

  function automatic bit same_outcome(msi_outcome_t a, msi_outcome_t b);
    return a.kind == b.kind && a.cluster == b.cluster && a.hart == b.hart && a.file == b.file
        && a.identity == b.identity && a.notice == b.notice;
  endfunction

  function automatic void pair_write();
    aw_item_t aw;
    w_item_t beat;
    b_expect_t entry_expect;

    aw = aw_taken.pop_front();
    for (int k = 0; k <= int'(aw.len); k++) begin
      beat = w_taken.pop_front();
      if (beat.tag != aw.tag) fail($sformatf("bench: W beat of write %0d paired with write %0d", beat.tag, aw.tag));
    end

    entry_expect.tag = aw.tag;
    entry_expect.id = aw.id;
    entry_expect.applied = 1'b0;
    entry_expect.outcome = model.translate(aw.addr, int'(aw.len), int'(aw.size), int'(aw.user), beat.data, beat.strb, beat.last);
    entry_expect.alternative = entry_expect.outcome;
    entry_expect.uncertain = 1'b0;
    if (alt_kind != 0) begin
      entry_expect.alternative = translate_with_alt(aw, beat);
      entry_expect.uncertain = !same_outcome(entry_expect.outcome, entry_expect.alternative);
    end
    entry_expect.resp = imsic_model::response_of(entry_expect.outcome);
    hold_outcome(entry_expect.outcome);
    if (entry_expect.uncertain) hold_outcome(entry_expect.alternative);
    b_expect.push_back(entry_expect);
  endfunction

  function automatic void apply_outcome(int tag, msi_outcome_t outcome);
    model.apply(outcome);
    msi_final[tag] = outcome;
    if (msi_target.exists(tag)) begin
      if (msi_target[tag] < 0) begin
        if (notice_intent > 0) notice_intent--;
      end else begin
        int c, f;
        c = msi_target[tag] / FILES;
        f = msi_target[tag] % FILES;
        if (msi_intent[c][f] > 0) msi_intent[c][f]--;
        msi_quiet[c][f] = cycle + MSI_SETTLE;
      end
      msi_target.delete(tag);
    end
  endfunction

  // First sight of a write response
  function automatic void answer_write();
    b_expect_t entry_expect;
    logic [1:0] main_resp;
    logic [1:0] alt_resp;
    entry_expect = b_expect[0];
    msi_b_cycle[entry_expect.tag] = cycle;
    msi_resp[entry_expect.tag] = s_bresp;

    if (!entry_expect.uncertain) begin
      apply_outcome(entry_expect.tag, entry_expect.outcome);
      release_outcome(entry_expect.outcome);
    end else begin
      main_resp = imsic_model::response_of(entry_expect.outcome);
      alt_resp = imsic_model::response_of(entry_expect.alternative);
      if (main_resp != alt_resp) begin
        if (s_bresp == alt_resp) begin
          alt_seen_new = 1'b1;
          apply_outcome(entry_expect.tag, entry_expect.alternative);
          entry_expect.resp = alt_resp;
        end else begin
          if (alt_seen_new) fail($sformatf("write %0d saw the old table entry after an earlier write saw the new one", entry_expect.tag));
          apply_outcome(entry_expect.tag, entry_expect.outcome);
        end
        release_outcome(entry_expect.outcome);
        release_outcome(entry_expect.alternative);
      end else begin
        unresolved.push_back(entry_expect);
      end
    end
    entry_expect.applied = 1'b1;
    b_expect[0] = entry_expect;
  endfunction

  // The test decides which entry an unresolved write saw
  function automatic void resolve_write(int tag, bit use_new);
    b_expect_t entry_expect;
    foreach (unresolved[i]) begin
      if (unresolved[i].tag == tag) begin
        entry_expect = unresolved[i];
        unresolved.delete(i);
        apply_outcome(tag, use_new ? entry_expect.alternative : entry_expect.outcome);
        release_outcome(entry_expect.outcome);
        release_outcome(entry_expect.alternative);
        return;
      end
    end
    fail($sformatf("bench: write %0d is not unresolved", tag));
  endfunction

  function automatic bit msi_busy();
    return aw_taken.size() != 0 || b_expect.size() != 0 || unresolved.size() != 0 || cycle < msi_busy_until;
  endfunction

  function automatic void msi_edge();
    aw_item_t aw;
    w_item_t beat;

    if (msi_awvalid && s_awready) begin
      aw = aw_queue.pop_front();
      msi_aw_cycle[aw.tag] = cycle;
      aw_taken.push_back(aw);
      msi_outstanding++;
      aw_accept_count++;
      if (msi_outstanding > RESPONSE_DEPTH) fail($sformatf("%0d writes outstanding, above the response queue", msi_outstanding));
    end else if (msi_awvalid) begin
      aw_stall_cycles++;
    end

    if (msi_wvalid && s_wready) begin
      beat = w_queue.pop_front();
      msi_w_cycle[beat.tag] = cycle;
      w_taken.push_back(beat);
    end

    while (aw_taken.size() != 0 && w_taken.size() > int'(aw_taken[0].len)) pair_write();

    if (s_bvalid && !rst_n && cycle <= core_assert_cycle + 2) begin
      b_stall = 1'b0;
    end else if (s_bvalid) begin
      if (b_expect.size() == 0) begin
        fail($sformatf("write response (bid %0h) with no complete write outstanding", s_bid));
      end else begin
        if (!b_expect[0].applied) answer_write();
        if (s_bid !== b_expect[0].id || s_bresp !== b_expect[0].resp) begin
          fail($sformatf("write %0d: bid %0h bresp %0d, expected bid %0h bresp %0d",
                         b_expect[0].tag, s_bid, s_bresp, b_expect[0].id, b_expect[0].resp));
        end
        if (msi_bready) begin
          void'(b_expect.pop_front());
          msi_outstanding--;
          msi_busy_until = cycle + 16;
        end
      end
    end else if (b_stall) begin
      fail("msi_bvalid fell before its handshake");
    end
    b_stall = s_bvalid && !msi_bready;
  endfunction

  function automatic void msi_drive();
    if (aw_queue.size() != 0 && cycle >= aw_queue[0].not_before) begin
      msi_awvalid = 1'b1;
      msi_awid = aw_queue[0].id;
      msi_awaddr = aw_queue[0].addr;
      msi_awlen = aw_queue[0].len;
      msi_awsize = aw_queue[0].size;
      msi_awuser = aw_queue[0].user;
    end else begin
      msi_awvalid = 1'b0;
      msi_awid = 8'($urandom);
      msi_awaddr = {$urandom, $urandom};
      msi_awlen = 8'($urandom);
      msi_awsize = 3'($urandom);
      msi_awuser = 8'($urandom);
    end

    if (w_queue.size() != 0 && cycle >= w_queue[0].not_before) begin
      msi_wvalid = 1'b1;
      msi_wdata = w_queue[0].data;
      msi_wstrb = w_queue[0].strb;
      msi_wlast = w_queue[0].last;
    end else begin
      msi_wvalid = 1'b0;
      msi_wdata = $urandom;
      msi_wstrb = 4'($urandom);
      msi_wlast = 1'($urandom);
    end

    case (b_ready_mode)
      0: msi_bready = 1'b1;
      1: msi_bready = 1'($urandom);
      default: msi_bready = 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Hart masters

  typedef struct {
    int          op;
    int          hart;
    int          file;
    int          sel;
    logic [31:0] wdata;
    longint      not_before;
    int          tag;
    bit          capture;
  } req_item_t;

  typedef struct {
    int          tag;
    bit          capture;
    logic [31:0] data;
    bit          error;
    int          file;
  } rsp_expect_t;

  req_item_t   req_queue [CLUSTERS][$];
  rsp_expect_t rsp_expect [CLUSTERS][$];
  int          rsp_ready_mode [CLUSTERS];
  bit          rsp_stall [CLUSTERS];
  longint      req_cycle [int];
  longint      rsp_cycle [int];
  logic [31:0] rsp_value [int];
  bit          rsp_err [int];
  longint      hart_checks;

  function automatic void hart_edge(int c);
    req_item_t item;
    rsp_expect_t entry_expect;

    if (req_valid[c] && s_req_ready[c]) begin
      item = req_queue[c].pop_front();
      req_cycle[item.tag] = cycle;
      entry_expect.tag = item.tag;
      entry_expect.capture = item.capture;
      entry_expect.file = FILES_PER_HART * item.hart + item.file;
      entry_expect.data = '0;
      entry_expect.error = 1'b0;
      if (!item.capture) begin
        bit [31:0] data;
        entry_expect.error = model.clusters[c].hart_access(item.op, item.hart, item.file, item.sel, item.wdata, data);
        entry_expect.data = data;
      end
      hold_file(c, entry_expect.file);
      rsp_expect[c].push_back(entry_expect);
    end

    if (s_rsp_valid[c] && !rst_n && cycle <= core_assert_cycle + 2) begin
      rsp_stall[c] = 1'b0;
    end else if (s_rsp_valid[c]) begin
      if (rsp_expect[c].size() == 0) begin
        fail($sformatf("cluster %0d: hart response with no request outstanding", c));
      end else begin
        entry_expect = rsp_expect[c][0];
        if (rsp_stall[c] && (s_rsp_data[c] !== p_rsp_data[c] || s_rsp_error[c] !== p_rsp_error[c])) begin
          fail($sformatf("cluster %0d: hart response changed while stalled", c));
        end
        if (!entry_expect.capture) begin
          hart_checks++;
          if (s_rsp_data[c] !== entry_expect.data || s_rsp_error[c] !== entry_expect.error) begin
            fail($sformatf("cluster %0d request %0d: response data %0h error %0d, expected %0h error %0d",
                           c, entry_expect.tag, s_rsp_data[c], s_rsp_error[c], entry_expect.data, entry_expect.error));
          end
        end
        if (rsp_ready[c]) begin
          rsp_cycle[entry_expect.tag] = cycle;
          rsp_value[entry_expect.tag] = s_rsp_data[c];
          rsp_err[entry_expect.tag] = s_rsp_error[c];
          release_file(c, entry_expect.file, HART_SETTLE);
          if (hart_intent[c][entry_expect.file] > 0) hart_intent[c][entry_expect.file]--;
          hart_quiet[c][entry_expect.file] = cycle + HART_SETTLE;
          void'(rsp_expect[c].pop_front());
        end
      end
    end else if (rsp_stall[c]) begin
      fail($sformatf("cluster %0d: rsp_valid fell before its handshake", c));
    end
    rsp_stall[c] = s_rsp_valid[c] && !rsp_ready[c];
  endfunction

  function automatic void hart_drive(int c);
    if (req_queue[c].size() != 0 && cycle >= req_queue[c][0].not_before) begin
      req_valid[c] = 1'b1;
      req_op[c] = 2'(req_queue[c][0].op);
      req_hart[c] = 4'(req_queue[c][0].hart);
      req_file[c] = 2'(req_queue[c][0].file);
      req_sel[c] = 8'(req_queue[c][0].sel);
      req_wdata[c] = req_queue[c][0].wdata;
    end else begin
      req_valid[c] = 1'b0;
      req_op[c] = 2'($urandom);
      req_hart[c] = 4'($urandom);
      req_file[c] = 2'($urandom);
      req_sel[c] = 8'($urandom);
      req_wdata[c] = $urandom;
    end

    case (rsp_ready_mode[c])
      0: rsp_ready[c] = 1'b1;
      1: rsp_ready[c] = 1'($urandom);
      default: rsp_ready[c] = 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Control master, stepped on ctl_clk edges only

  typedef struct {
    bit          write;
    logic [19:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
    longint      not_before;
    bit          capture;
    bit          with_next;
    int          tag;
  } ctl_op_t;

  ctl_op_t     ctl_queue[$];
  bit          wr_active, wr_aw_done, wr_w_done, wr_seen, wr_abort;
  longint      wr_both_cycle;
  int          wr_age;
  ctl_op_t     wr_op;
  logic [1:0]  wr_expect;
  bit          rd_active, rd_ar_done, rd_seen, rd_abort, rd_busy_seen;
  longint      rd_ar_cycle;
  ctl_op_t     rd_op;
  logic [1:0]  rd_expect_resp;
  logic [31:0] rd_expect_data;
  logic [31:0] rd_mask;
  bit          ctl_b_stall, ctl_r_stall;
  int          ctl_bready_mode, ctl_rready_mode;
  longint      ctl_ignore_until;
  longint      ctl_reset_edge;
  longint      ctl_checks;
  longint      ctl_skipped;
  string       last_served;

  longint      ctl_hs_cycle [int];
  longint      ctl_resp_cycle [int];
  longint      ctl_done_cycle [int];
  logic [1:0]  ctl_resp [int];
  logic [31:0] ctl_data [int];
  bit          ctl_dropped [int];

  function automatic bit cfg_file_address(logic [19:0] addr, output int c, output int f);
    logic [19:0] word;
    word = {addr[19:2], 2'b00};
    c = 0;
    f = 0;
    if (word < ADDR_CLUSTER || word >= ADDR_CLUSTER + 20'h4000) return 1'b0;
    c = int'(word[13:12]);
    if (word[11:10] != 2'b00) return 1'b0;
    f = int'(word[9:4]);
    return 1'b1;
  endfunction

  function automatic logic [31:0] volatile_mask(logic [19:0] addr);
    logic [19:0] word;
    int c, f;
    word = {addr[19:2], 2'b00};
    if (word == ADDR_STATUS) return 32'hFFFF_C0F9;
    if (word == ADDR_FORM_COUNT || word == ADDR_REJECT_COUNT) return '0;
    if (cfg_file_address(addr, c, f) && word[3:2] == 2'd2) return '0;
    return '1;
  endfunction

  function automatic void ctl_start(ctl_op_t op);
    int c, f;
    if (op.write) begin
      wr_active = 1'b1;
      wr_aw_done = 1'b0;
      wr_w_done = 1'b0;
      wr_seen = 1'b0;
      wr_abort = 1'b0;
      wr_age = 0;
      wr_op = op;
      if (cfg_file_address(op.addr, c, f)) hold_file(c, f);
    end else begin
      rd_active = 1'b1;
      rd_ar_done = 1'b0;
      rd_seen = 1'b0;
      rd_abort = 1'b0;
      rd_busy_seen = msi_busy();
      rd_op = op;
    end
  endfunction

  function automatic void ctl_write_finish(int settle);
    int c, f;
    if (cfg_file_address(wr_op.addr, c, f)) release_file(c, f, settle);
  endfunction

  function automatic void ctl_edge();
    // Handshakes
    if (wr_active) begin
      if (ctl_awvalid && s_ctl_awready) wr_aw_done = 1'b1;
      if (ctl_wvalid && s_ctl_wready) wr_w_done = 1'b1;
      if (wr_aw_done && wr_w_done && !ctl_hs_cycle.exists(wr_op.tag)) begin
        ctl_hs_cycle[wr_op.tag] = cycle;
        wr_both_cycle = cycle;
      end
    end
    if (rd_active && ctl_arvalid && s_ctl_arready) begin
      rd_ar_done = 1'b1;
      rd_ar_cycle = cycle;
      ctl_hs_cycle[rd_op.tag] = cycle;
    end

    // Write response
    if (s_ctl_bvalid && cycle >= ctl_ignore_until) begin
      if (!wr_active || !(wr_aw_done && wr_w_done) || wr_both_cycle >= cycle) begin
        fail("control write response with no write outstanding");
      end else begin
        if (!wr_seen) begin
          wr_seen = 1'b1;
          ctl_resp_cycle[wr_op.tag] = cycle;
          last_served = "write";

          // A register write taken before a core reset either went ahead of it
          // and was cleared, or waited through it and took effect
          if (wr_op.capture && model.core_up && ctl_hs_cycle[wr_op.tag] <= core_assert_cycle
              && imsic_model::waits_for_core_up(wr_op.addr, wr_op.strb)) begin
            wr_op.capture = 1'b0;
          end
          if (!wr_abort && !wr_op.capture && !model.write_answer_due(wr_op.addr, wr_op.strb)) begin
            fail($sformatf("control write %0h answered during a core reset (%0d cycles after its assertion)",
                           wr_op.addr, cycle - core_assert_cycle));
          end

          if (wr_abort) wr_expect = RESP_SLVERR;
          else if (wr_op.capture) wr_expect = s_ctl_bresp;
          else wr_expect = model.ctl_write(wr_op.addr, wr_op.data, wr_op.strb);
          ctl_write_finish(CTL_SETTLE);
        end
        ctl_checks++;
        if (s_ctl_bresp !== wr_expect) begin
          fail($sformatf("control write %0h: bresp %0d, expected %0d", wr_op.addr, s_ctl_bresp, wr_expect));
        end
        if (ctl_bready) begin
          ctl_done_cycle[wr_op.tag] = cycle;
          ctl_resp[wr_op.tag] = s_ctl_bresp;
          wr_active = 1'b0;
        end
      end
    end else if (ctl_b_stall && cycle >= ctl_ignore_until) begin
      fail("ctl_bvalid fell before its handshake");
    end
    ctl_b_stall = s_ctl_bvalid && !ctl_bready && cycle >= ctl_ignore_until;

    // Read response
    if (s_ctl_rvalid && cycle >= ctl_ignore_until) begin
      if (!rd_active || !rd_ar_done || rd_ar_cycle >= cycle) begin
        fail("control read response with no read outstanding");
      end else begin
        if (!rd_seen) begin
          rd_seen = 1'b1;
          ctl_resp_cycle[rd_op.tag] = cycle;
          last_served = "read";
          rd_mask = '1;
          if (rd_abort) begin
            rd_expect_resp = RESP_SLVERR;
            rd_expect_data = '0;
          end else if (rd_op.capture) begin
            rd_expect_resp = s_ctl_rresp;
            rd_expect_data = s_ctl_rdata;
          end else begin
            rd_expect_resp = model.ctl_read(rd_op.addr, rd_expect_data);
            if (rd_busy_seen) rd_mask = volatile_mask(rd_op.addr);
            if (rd_mask != '1) ctl_skipped++;
          end
        end
        ctl_checks++;
        if (s_ctl_rresp !== rd_expect_resp || (s_ctl_rdata & rd_mask) !== (rd_expect_data & rd_mask)) begin
          fail($sformatf("control read %0h: rdata %0h rresp %0d, expected %0h rresp %0d",
                         rd_op.addr, s_ctl_rdata, s_ctl_rresp, rd_expect_data, rd_expect_resp));
        end
        if (ctl_r_stall && s_ctl_rdata !== p_ctl_rdata) fail("ctl_rdata changed while stalled");
        if (ctl_rready) begin
          ctl_done_cycle[rd_op.tag] = cycle;
          ctl_resp[rd_op.tag] = s_ctl_rresp;
          ctl_data[rd_op.tag] = s_ctl_rdata;
          if (!rd_abort && !rd_op.capture) begin
            model.ctl_read_done(rd_op.addr);
            if ({rd_op.addr[19:2], 2'b00} == ADDR_NOTICE_POP) notice_quiet = cycle + 6;
          end
          rd_active = 1'b0;
        end
      end
    end else if (ctl_r_stall && cycle >= ctl_ignore_until) begin
      fail("ctl_rvalid fell before its handshake");
    end
    ctl_r_stall = s_ctl_rvalid && !ctl_rready && cycle >= ctl_ignore_until;
  endfunction

  function automatic void ctl_drive();
    if (!wr_active && !rd_active && ctl_queue.size() != 0 && cycle >= ctl_queue[0].not_before) begin
      ctl_op_t op;
      op = ctl_queue.pop_front();
      ctl_start(op);
      if (op.with_next && ctl_queue.size() != 0 && ctl_queue[0].write != op.write) begin
        ctl_start(ctl_queue.pop_front());
      end
    end

    ctl_awvalid = wr_active && !wr_aw_done && wr_age >= wr_op.aw_delay;
    ctl_wvalid = wr_active && !wr_w_done && wr_age >= wr_op.w_delay;
    ctl_arvalid = rd_active && !rd_ar_done;
    ctl_awaddr = ctl_awvalid ? wr_op.addr : 20'($urandom);
    ctl_wdata = ctl_wvalid ? wr_op.data : $urandom;
    ctl_wstrb = ctl_wvalid ? wr_op.strb : 4'($urandom);
    ctl_araddr = ctl_arvalid ? rd_op.addr : 20'($urandom);
    if (wr_active) wr_age++;

    case (ctl_bready_mode)
      0: ctl_bready = 1'b1;
      1: ctl_bready = 1'($urandom);
      default: ctl_bready = 1'b0;
    endcase
    case (ctl_rready_mode)
      0: ctl_rready = 1'b1;
      1: ctl_rready = 1'($urandom);
      default: ctl_rready = 1'b0;
    endcase
  endfunction

  // Control outputs move only on ctl_clk edges
  function automatic void ctl_hold_check();
    if (cycle < ctl_reset_edge + 3) return;
    if (s_ctl_awready !== p_ctl_awready || s_ctl_wready !== p_ctl_wready || s_ctl_arready !== p_ctl_arready
        || s_ctl_bvalid !== p_ctl_bvalid || s_ctl_bresp !== p_ctl_bresp
        || s_ctl_rvalid !== p_ctl_rvalid || s_ctl_rdata !== p_ctl_rdata || s_ctl_rresp !== p_ctl_rresp) begin
      fail_once($sformatf("ctl hold %0d", cycle / 1000), "a control output changed on a core edge that is not a ctl_clk edge");
    end
  endfunction

  // ---------------------------------------------------------------------
  // Resets

  bit     want_rst_n, want_rst_ctl_n;
  longint core_assert_cycle, core_release_cycle;
  longint ctl_assert_cycle, ctl_release_cycle;
  longint both_reset_since;
  longint both_reset_end;
  bit     core_ready_seen;

  function automatic void core_reset_begin();
    core_assert_cycle = cycle;
    core_release_cycle = 64'h7FFF_FFFF_FFFF;
    core_ready_seen = 1'b0;

    // Writes and hart requests in flight are dropped without a response
    aw_taken.delete();
    w_taken.delete();
    b_expect.delete();
    unresolved.delete();
    msi_outstanding = 0;
    b_stall = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rsp_expect[c].delete();
      rsp_stall[c] = 1'b0;
    end

    // A control request already taken that needs the core side gets SLVERR
    if (wr_active && wr_aw_done && wr_w_done && !wr_seen) begin
      if (imsic_model::needs_core(wr_op.addr)) wr_abort = 1'b1;
      else wr_op.capture = 1'b1;
    end
    if (rd_active && rd_ar_done && !rd_seen) begin
      if (imsic_model::needs_core(rd_op.addr)) rd_abort = 1'b1;
      else rd_op.capture = 1'b1;
    end

    model.core_reset();
    quiet_all(4);
    msi_target.delete();
    notice_intent = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int f = 0; f < FILES; f++) begin
        msi_intent[c][f] = 0;
        hart_intent[c][f] = 0;
      end
    end
    msi_busy_until = 64'h7FFF_FFFF_FFFF;
  endfunction

  function automatic void ctl_reset_begin();
    int c, f;
    ctl_assert_cycle = cycle;
    ctl_release_cycle = 64'h7FFF_FFFF_FFFF;
    ctl_ignore_until = cycle + 3;
    ctl_reset_edge = cycle;
    ctl_b_stall = 1'b0;
    ctl_r_stall = 1'b0;

    // A request already taken loses its response; one not yet taken is presented again
    if (wr_active) begin
      if (wr_aw_done && wr_w_done) begin
        ctl_dropped[wr_op.tag] = 1'b1;
        wr_active = 1'b0;
        if (cfg_file_address(wr_op.addr, c, f) && !wr_seen) release_file(c, f, 40);
      end else begin
        wr_aw_done = 1'b0;
        wr_w_done = 1'b0;
      end
    end
    if (rd_active && rd_ar_done) begin
      ctl_dropped[rd_op.tag] = 1'b1;
      rd_active = 1'b0;
    end
  endfunction

  function automatic void reset_edge();
    if (want_rst_n != rst_n) begin
      if (!want_rst_n) core_reset_begin();
      else core_release_cycle = cycle;
      rst_n = want_rst_n;
    end
    if (want_rst_ctl_n != rst_ctl_n) begin
      if (!want_rst_ctl_n) ctl_reset_begin();
      else begin
        ctl_release_cycle = cycle;
        ctl_reset_edge = cycle;
      end
      rst_ctl_n = want_rst_ctl_n;
    end
    if (rst_n && !model.core_up && cycle >= core_release_cycle + CORE_UP_DELAY) model.core_up = 1'b1;
    if (rst_n || rst_ctl_n) begin
      if (both_reset_since <= cycle) both_reset_end = cycle;
      both_reset_since = 64'h7FFF_FFFF_FFFF;
    end else if (both_reset_since > cycle) begin
      both_reset_since = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Per-edge checks

  function automatic bit core_closed();
    return !s_rst_n || cycle <= core_release_cycle + SWEEP_CYCLES;
  endfunction

  // Each partition sweeps its own macros, in fewer cycles than the top
  function automatic bit partition_closed();
    return !s_rst_n || cycle <= core_release_cycle + PARTITION_SWEEP_CYCLES;
  endfunction

  function automatic void check_edge();
    // Phase of ctl_clk: alternates on every core edge unless both resets hold it
    if (cycle > 10) begin
      if (cycle >= both_reset_since + 8) begin
        if (s_phase !== 1'b0) fail_once("phase held", "clk_div_phase not held while both resets are asserted");
      end else if (cycle < both_reset_since && cycle > both_reset_end + 5 && s_phase === p_phase) begin
        fail_once($sformatf("phase %0d", cycle / 1000), "clk_div_phase did not alternate");
      end
    end

    if (cycle > 10) begin
      // Ready outputs are low while the logic behind them is in reset or sweeping
      if (core_closed()) begin
        if (s_awready !== 1'b0 || s_wready !== 1'b0) fail_once($sformatf("msi ready %0d", core_release_cycle), "MSI ready high during core reset or sweep");
      end
      if (partition_closed()) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          if (s_req_ready[c] !== 1'b0) begin
            fail_once($sformatf("req ready %0d %0d", c, core_release_cycle),
                      $sformatf("cluster %0d req_ready high during core reset or sweep (%0d cycles after release)", c, cycle - core_release_cycle));
          end
        end
      end
      if (!s_rst_n && cycle > core_assert_cycle + 3) begin
        if (s_bvalid !== 1'b0) fail_once($sformatf("bvalid %0d", core_assert_cycle), "msi_bvalid high during core reset");
        for (int c = 0; c < CLUSTERS; c++) begin
          if (s_rsp_valid[c] !== 1'b0) fail_once($sformatf("rsp valid %0d %0d", c, core_assert_cycle), $sformatf("cluster %0d rsp_valid high during core reset", c));
        end
      end
      if (!s_rst_ctl_n) begin
        if (s_ctl_awready !== 1'b0 || s_ctl_wready !== 1'b0 || s_ctl_arready !== 1'b0) begin
          fail_once($sformatf("ctl ready %0d", ctl_assert_cycle), "control ready high during control reset");
        end
      end
    end

    // Lines against the model once their file has settled
    if (line_check_on && reset_acted) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int f = 0; f < FILES; f++) begin
          if (file_hold[c][f] == 0 && cycle >= file_quiet[c][f]) begin
            line_checks++;
            if (s_irq[c][f] !== model.clusters[c].files[f].line()) begin
              fail($sformatf("cluster %0d irq[%0d] (hart %0d file %0d) is %0b, expected %0b (top %0d)",
                             c, f, f / FILES_PER_HART, f % FILES_PER_HART, s_irq[c][f],
                             model.clusters[c].files[f].line(), model.clusters[c].files[f].top));
              file_quiet[c][f] = cycle + 64;
            end
          end
        end
      end
      if (notice_hold == 0 && cycle >= notice_quiet && unresolved.size() == 0) begin
        if (s_hyp !== (model.notices.size() != 0)) begin
          fail($sformatf("hyp_irq is %0b with %0d notices in the model", s_hyp, model.notices.size()));
          notice_quiet = cycle + 64;
        end
      end
    end

    // A line high for a single cycle means a busy file was not masked
    if (pulse_check_on) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int f = 0; f < FILES; f++) begin
          if (p_irq[c][f] && !s_irq[c][f] && !pp_irq[c][f]) begin
            fail_once($sformatf("pulse %0d %0d", c, f), $sformatf("cluster %0d irq[%0d] high for one cycle", c, f));
          end
        end
      end
    end

    for (int c = 0; c < CLUSTERS; c++) begin
      for (int f = 0; f < FILES; f++) begin
        if (s_irq[c][f] && !p_irq[c][f]) rise_cycle[c][f] = cycle;
        if (!s_irq[c][f] && p_irq[c][f]) fall_cycle[c][f] = cycle;
      end
    end
  endfunction

  function automatic void edge_update();
    // Outputs are judged, and handshakes taken, only once reset has acted;
    // the bench drives no request before then.
    if (reset_acted) begin
      check_edge();
      msi_edge();
      for (int c = 0; c < CLUSTERS; c++) hart_edge(c);
      if (s_phase) begin
        last_ctl_edge = cycle;
        ctl_edge();
      end
      if (!p_phase) ctl_hold_check();
      if (rd_active) rd_busy_seen = rd_busy_seen || msi_busy();
    end

    reset_edge();
    msi_drive();
    for (int c = 0; c < CLUSTERS; c++) hart_drive(c);
    if (s_phase) ctl_drive();

    p_phase = s_phase;
    p_ctl_awready = s_ctl_awready;
    p_ctl_wready = s_ctl_wready;
    p_ctl_arready = s_ctl_arready;
    p_ctl_bvalid = s_ctl_bvalid;
    p_ctl_bresp = s_ctl_bresp;
    p_ctl_rvalid = s_ctl_rvalid;
    p_ctl_rdata = s_ctl_rdata;
    p_ctl_rresp = s_ctl_rresp;
    for (int c = 0; c < CLUSTERS; c++) begin
      p_rsp_data[c] = s_rsp_data[c];
      p_rsp_error[c] = s_rsp_error[c];
      pp_irq[c] = p_irq[c];
      p_irq[c] = s_irq[c];
    end

    if (cycle >= max_cycles) begin
      fail("watchdog: the run did not finish in time");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void sample();
    reset_acted = reset_seen;
    if (!rst_n) reset_seen = 1'b1;
    s_phase = clk_div_phase;
    s_hyp = hyp_irq;
    s_rst_n = rst_n;
    s_rst_ctl_n = rst_ctl_n;
    s_awready = msi_awready;
    s_wready = msi_wready;
    s_bvalid = msi_bvalid;
    s_bid = msi_bid;
    s_bresp = msi_bresp;
    s_ctl_awready = ctl_awready;
    s_ctl_wready = ctl_wready;
    s_ctl_bvalid = ctl_bvalid;
    s_ctl_bresp = ctl_bresp;
    s_ctl_arready = ctl_arready;
    s_ctl_rvalid = ctl_rvalid;
    s_ctl_rdata = ctl_rdata;
    s_ctl_rresp = ctl_rresp;
    for (int c = 0; c < CLUSTERS; c++) begin
      s_req_ready[c] = req_ready[c];
      s_rsp_valid[c] = rsp_valid[c];
      s_rsp_data[c] = rsp_data[c];
      s_rsp_error[c] = rsp_error[c];
      s_irq[c] = irq[c];
    end
  endfunction

  function automatic void init_bench();
    model = new();
    cycle = 0;
    errors = 0;
    tag_counter = 0;
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;
    want_rst_n = 1'b0;
    want_rst_ctl_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    msi_awvalid = 1'b0;
    msi_awid = '0;
    msi_awaddr = '0;
    msi_awlen = '0;
    msi_awsize = '0;
    msi_awuser = '0;
    msi_wvalid = 1'b0;
    msi_wdata = '0;
    msi_wstrb = '0;
    msi_wlast = 1'b0;
    msi_bready = 1'b0;
    ctl_awvalid = 1'b0;
    ctl_awaddr = '0;
    ctl_wvalid = 1'b0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    ctl_bready = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_araddr = '0;
    ctl_rready = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      req_valid[c] = 1'b0;
      req_op[c] = '0;
      req_hart[c] = '0;
      req_file[c] = '0;
      req_sel[c] = '0;
      req_wdata[c] = '0;
      rsp_ready[c] = 1'b0;
      rsp_ready_mode[c] = 0;
      rsp_stall[c] = 1'b0;
      s_req_ready[c] = 1'b0;
      s_rsp_valid[c] = 1'b0;
      s_rsp_data[c] = '0;
      s_rsp_error[c] = 1'b0;
      p_rsp_data[c] = '0;
      p_rsp_error[c] = 1'b0;
      s_irq[c] = '0;
      p_irq[c] = '0;
      pp_irq[c] = '0;
      for (int f = 0; f < FILES; f++) begin
        rise_cycle[c][f] = -1;
        fall_cycle[c][f] = -1;
      end
    end
    s_phase = 1'b0;
    p_phase = 1'b0;
    s_hyp = 1'b0;
    s_rst_n = 1'b0;
    s_rst_ctl_n = 1'b0;
    s_awready = 1'b0;
    s_wready = 1'b0;
    s_bvalid = 1'b0;
    s_bid = '0;
    s_bresp = '0;
    s_ctl_awready = 1'b0;
    s_ctl_wready = 1'b0;
    s_ctl_bvalid = 1'b0;
    s_ctl_bresp = '0;
    s_ctl_arready = 1'b0;
    s_ctl_rvalid = 1'b0;
    s_ctl_rdata = '0;
    s_ctl_rresp = '0;
    p_ctl_awready = 1'b0;
    p_ctl_wready = 1'b0;
    p_ctl_bvalid = 1'b0;
    p_ctl_bresp = '0;
    p_ctl_arready = 1'b0;
    p_ctl_rvalid = 1'b0;
    p_ctl_rdata = '0;
    p_ctl_rresp = '0;
    msi_outstanding = 0;
    b_ready_mode = 0;
    b_stall = 1'b0;
    msi_busy_until = 0;
    aw_stall_cycles = 0;
    aw_accept_count = 0;
    alt_kind = 0;
    alt_index = 0;
    alt_value = '0;
    alt_seen_new = 1'b0;
    wr_active = 1'b0;
    wr_aw_done = 1'b0;
    wr_w_done = 1'b0;
    wr_seen = 1'b0;
    wr_abort = 1'b0;
    wr_both_cycle = 0;
    wr_age = 0;
    rd_active = 1'b0;
    rd_ar_done = 1'b0;
    rd_seen = 1'b0;
    rd_abort = 1'b0;
    rd_busy_seen = 1'b0;
    rd_ar_cycle = 0;
    rd_mask = '1;
    ctl_b_stall = 1'b0;
    ctl_r_stall = 1'b0;
    ctl_bready_mode = 0;
    ctl_rready_mode = 0;
    ctl_ignore_until = 0;
    ctl_reset_edge = 0;
    ctl_checks = 0;
    ctl_skipped = 0;
    hart_checks = 0;
    line_checks = 0;
    last_served = "none";
    core_assert_cycle = 0;
    core_release_cycle = 64'h7FFF_FFFF_FFFF;
    ctl_assert_cycle = 0;
    ctl_release_cycle = 64'h7FFF_FFFF_FFFF;
    both_reset_since = 0;
    both_reset_end = 0;
    core_ready_seen = 1'b0;
    line_check_on = 1'b1;
    reset_seen = 1'b0;
    reset_acted = 1'b0;
    pulse_check_on = 1'b0;
    notice_hold = 0;
    notice_quiet = 0;
    notice_intent = 0;
    last_ctl_edge = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int f = 0; f < FILES; f++) begin
        file_hold[c][f] = 0;
        file_quiet[c][f] = 0;
        msi_intent[c][f] = 0;
        msi_quiet[c][f] = 0;
        hart_intent[c][f] = 0;
        hart_quiet[c][f] = 0;
      end
    end
  endfunction

  // Clock and cycle engine. Outputs are sampled as the rising edge comes, before
  // any register has moved, and inputs change on the falling edge.
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The design's own assertions are off until reset has acted too, since
  // from a gate-level start of all ones they would judge power-up state.
  bit asserts_on;

  initial begin
    $assertoff;
    asserts_on = 1'b0;
    init_bench();
    forever begin
      @(posedge clk);
      sample();
      if (reset_acted && !asserts_on) begin
        $asserton;
        asserts_on = 1'b1;
      end
      cycle++;
      @(negedge clk);
      edge_update();
      ->cycle_start;
    end
  end

  // ---------------------------------------------------------------------
  // Test helpers

  task automatic tick(int count = 1);
    repeat (count) @(cycle_start);
  endtask

  function automatic void figure_int(string name, int value, int bound);
    $display("FIGURE %s %0d", name, value);
    if (value > bound) fail($sformatf("%s is %0d, above its bound of %0d", name, value, bound));
  endfunction

  function automatic void figure_real(string name, real value, real bound);
    $display("FIGURE %s %0.3f", name, value);
    if (value > bound) fail($sformatf("%s is %0.3f, above its bound of %0.1f", name, value, bound));
  endfunction

  function automatic int msi_push(logic [63:0] addr, int device, logic [31:0] data, longint at = 0,
                                  int len = 0, int size = 2, logic [3:0] strb = 4'hF, logic last = 1'b1,
                                  longint w_at = -1);
    aw_item_t aw;
    w_item_t beat;
    aw.tag = new_tag();
    aw.id = 8'(aw.tag * 37);
    aw.addr = addr;
    aw.len = 8'(len);
    aw.size = 3'(size);
    aw.user = 8'(device);
    aw.not_before = at;
    aw_queue.push_back(aw);
    for (int k = 0; k <= len; k++) begin
      beat.tag = aw.tag;
      beat.data = data + 32'(k);
      beat.strb = strb;
      beat.last = (k == len) ? last : 1'b0;
      beat.not_before = (w_at < 0) ? at : w_at + k;
      w_queue.push_back(beat);
    end
    return aw.tag;
  endfunction

  function automatic int msi(int device, logic [31:0] event_number, longint at = 0);
    return msi_push(DOORBELL, device, event_number, at);
  endfunction

  function automatic int ctl_push(bit write, logic [19:0] addr, logic [31:0] data = '0, logic [3:0] strb = 4'hF,
                                  bit capture = 1'b0, longint at = 0, int aw_delay = 0, int w_delay = 0,
                                  bit with_next = 1'b0);
    ctl_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.capture = capture;
    op.not_before = at;
    op.aw_delay = aw_delay;
    op.w_delay = w_delay;
    op.with_next = with_next;
    op.tag = new_tag();
    ctl_queue.push_back(op);
    return op.tag;
  endfunction

  task automatic ctl_wait(int tag);
    longint start;
    start = cycle;
    while (!ctl_done_cycle.exists(tag) && !ctl_dropped.exists(tag)) begin
      tick();
      if (cycle > start + 20000) begin
        fail($sformatf("control request %0d never completed", tag));
        return;
      end
    end
  endtask

  task automatic write_reg(logic [19:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    ctl_wait(ctl_push(1'b1, addr, data, strb));
  endtask

  task automatic read_reg(logic [19:0] addr, output logic [31:0] data);
    int tag;
    tag = ctl_push(1'b0, addr);
    ctl_wait(tag);
    data = ctl_data.exists(tag) ? ctl_data[tag] : '0;
  endtask

  task automatic check_reg(logic [19:0] addr);
    logic [31:0] unused;
    read_reg(addr, unused);
  endtask

  task automatic capture_reg(logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int tag;
    tag = ctl_push(1'b0, addr, '0, 4'hF, 1'b1);
    ctl_wait(tag);
    data = ctl_data.exists(tag) ? ctl_data[tag] : '0;
    resp = ctl_resp.exists(tag) ? ctl_resp[tag] : 2'b11;
  endtask

  function automatic int hart_push(int c, int op, int hart, int file, int sel = 0, logic [31:0] wdata = '0,
                                   bit capture = 1'b0, longint at = 0);
    req_item_t item;
    item.op = op;
    item.hart = hart;
    item.file = file;
    item.sel = sel;
    item.wdata = wdata;
    item.capture = capture;
    item.not_before = at;
    item.tag = new_tag();
    hart_intent[c][FILES_PER_HART * hart + file]++;
    req_queue[c].push_back(item);
    return item.tag;
  endfunction

  task automatic hart_wait(int tag);
    longint start;
    start = cycle;
    while (!rsp_cycle.exists(tag)) begin
      tick();
      if (cycle > start + 20000) begin
        fail($sformatf("hart request %0d never answered", tag));
        return;
      end
    end
  endtask

  task automatic hart_read(int c, int hart, int file, int sel, output logic [31:0] data);
    int tag;
    tag = hart_push(c, OP_READ, hart, file, sel, '0, 1'b1);
    hart_wait(tag);
    data = rsp_value.exists(tag) ? rsp_value[tag] : '0;
  endtask

  task automatic hart_do(int c, int op, int hart, int file, int sel = 0, logic [31:0] wdata = '0);
    hart_wait(hart_push(c, op, hart, file, sel, wdata));
  endtask

  task automatic wait_msi(int tag);
    longint start;
    start = cycle;
    while (!msi_b_cycle.exists(tag)) begin
      tick();
      if (cycle > start + 20000) begin
        fail($sformatf("write %0d never answered", tag));
        return;
      end
    end
  endtask

  function automatic bit all_idle();
    if (aw_queue.size() != 0 || w_queue.size() != 0 || aw_taken.size() != 0 || w_taken.size() != 0) return 1'b0;
    if (b_expect.size() != 0 || unresolved.size() != 0) return 1'b0;
    if (ctl_queue.size() != 0 || wr_active || rd_active) return 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (req_queue[c].size() != 0 || rsp_expect[c].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Traffic of one cluster's hart port alone, so other ports can stay busy
  task automatic wait_cluster(int c, int extra);
    while (req_queue[c].size() != 0 || rsp_expect[c].size() != 0) tick();
    tick(extra);
  endtask

  task automatic wait_quiet(int extra = MSI_SETTLE + 8);
    longint start;
    start = cycle;
    while (!all_idle()) begin
      tick();
      if (cycle > start + 30000) begin
        fail("traffic did not drain");
        return;
      end
    end
    tick(extra);
  endtask

  task automatic set_doorbell(logic [63:0] address);
    write_reg(ADDR_DOORBELL_LO, address[31:0]);
    write_reg(ADDR_DOORBELL_HI, address[63:32]);
  endtask

  task automatic program_device(int device, int base, int size, int mode);
    write_reg(device_address(device), device_entry(base, size, mode));
  endtask

  // The control master keeps the order of its queue, so only the second write is awaited
  task automatic program_entry(int index, logic [38:0] entry);
    void'(ctl_push(1'b1, msi_lo_address(index), entry[31:0]));
    write_reg(msi_hi_address(index), {25'd0, entry[38:32]});
  endtask

  task automatic map_route(int index, int c, int hart, int file, int identity, int guest = 0);
    program_entry(index, msi_entry(1'b1, 1'b1, guest, c, hart, file, identity));
  endtask

  task automatic cfg_write(int c, int hart, int file, int register, logic [31:0] data);
    write_reg(cluster_address(c, cfg_file_word(hart, file, register)), data);
  endtask

  // Enable one identity and turn delivery on, through the hart port
  function automatic void prepare_target(int c, int hart, int file, int identity);
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + identity / 32, 32'h1 << (identity % 32)));
    void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
  endfunction

  task automatic wait_line(int c, int f, bit level, int limit, output longint seen);
    longint start;
    start = cycle;
    seen = -1;
    while (cycle <= start + limit) begin
      tick();
      if (s_irq[c][f] === level) begin
        seen = cycle;
        return;
      end
    end
  endtask

  // Read every pending and enable word of one file and compare with the model
  task automatic audit_file(int c, int hart, int file);
    for (int k = 0; k < WORDS; k++) begin
      void'(hart_push(c, OP_READ, hart, file, SEL_PENDING + k));
      void'(hart_push(c, OP_READ, hart, file, SEL_ENABLE + k));
    end
    void'(hart_push(c, OP_READ, hart, file, SEL_DELIVERY));
    void'(hart_push(c, OP_READ, hart, file, SEL_THRESHOLD));
    void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
  endtask

  // Top identity of every file of every cluster
  task automatic audit_tops();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int f = 0; f < FILES; f++) begin
        void'(hart_push(c, OP_READ, f / FILES_PER_HART, f % FILES_PER_HART, SEL_TOPID));
      end
    end
    wait_quiet(8);
  endtask

  // Claim a file until it is empty, checking each identity against the model
  task automatic drain_file(int c, int hart, int file);
    int guard;
    guard = 0;
    while (model.clusters[c].file_of(hart, file).top != 0 && guard < 1100) begin
      hart_do(c, OP_CLAIM, hart, file);
      guard++;
    end
    hart_do(c, OP_CLAIM, hart, file);
  endtask

  // Both resets, then the sweep. A write, a hart request and a status read
  // are held valid across the release, so each is taken in the first cycle
  // in which its ready is high. The partitions end their sweep long before
  // the top, and hart-port work can go on while the top still sweeps.
  int startup_msi_tag, startup_status_tag;

  task automatic startup_partitions();
    int msi_tag, hart_tag, status_tag;

    want_rst_n = 1'b0;
    want_rst_ctl_n = 1'b0;
    tick(16);
    msi_tag = msi_push(64'd0, 0, 32'd0);
    hart_tag = hart_push(0, OP_READ, 0, 0, SEL_TOPID);
    status_tag = ctl_push(1'b0, ADDR_STATUS, '0, 4'hF, 1'b1);
    tick(2);
    want_rst_n = 1'b1;
    want_rst_ctl_n = 1'b1;
    tick();

    hart_wait(hart_tag);
    if (req_cycle[hart_tag] <= core_release_cycle + PARTITION_SWEEP_CYCLES
        || req_cycle[hart_tag] > core_release_cycle + PARTITION_SWEEP_CYCLES + 12) begin
      fail($sformatf("first hart request taken %0d cycles after reset release", req_cycle[hart_tag] - core_release_cycle));
    end
    startup_msi_tag = msi_tag;
    startup_status_tag = status_tag;
  endtask

  task automatic startup_top();
    int msi_tag, status_tag;
    logic [31:0] status;
    longint start;

    msi_tag = startup_msi_tag;
    status_tag = startup_status_tag;
    ctl_wait(status_tag);
    if (ctl_data[status_tag][0] !== 1'b0) fail("STATUS.READY set during the sweep");

    wait_msi(msi_tag);
    if (msi_aw_cycle[msi_tag] <= core_release_cycle + SWEEP_CYCLES
        || msi_aw_cycle[msi_tag] > core_release_cycle + SWEEP_CYCLES + 12) begin
      fail($sformatf("first write taken %0d cycles after reset release", msi_aw_cycle[msi_tag] - core_release_cycle));
    end

    start = cycle;
    forever begin
      logic [1:0] resp;
      capture_reg(ADDR_STATUS, status, resp);
      if (status[0]) break;
      if (cycle > start + 200) begin
        fail("STATUS.READY never set after the sweep");
        break;
      end
    end
    model.ready = 1'b1;
    core_ready_seen = 1'b1;
  endtask

  // Hart-port work of the first test that needs neither tables nor the
  // control port, run during the top's sweep. Translation has nothing to do
  // before its tables are written, so its run takes the find-first and
  // file-register checks instead.
  string overlapped;

  task automatic sweep_overlap(string name);
    overlapped = name;
    case (name)
      "translate": file_structure();
      "files": every_row(0, ROW_COUNT / 2 - 1);
      "latency": claim_latency();
      "workload": workload_files();
      default: overlapped = "";
    endcase
  endtask

  function automatic string first_test();
    int comma;
    comma = 0;
    while (comma < test_name.len() && test_name[comma] != ",") comma++;
    return test_name.substr(0, comma - 1);
  endfunction

  // The overlapping work runs as a process of its own
  event partitions_up;
  bit   overlap_done;

  initial begin
    @(partitions_up);
    sweep_overlap(first_test());
    overlap_done = 1'b1;
  end

  task automatic startup();
    startup_partitions();
    ->partitions_up;
    startup_top();
    while (!overlap_done) tick();
    wait_quiet(8);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ID);
    check_reg(ADDR_REJECT_COUNT);
  endtask

  task automatic finish_run();
    wait_quiet();
    line_check_on = 1'b1;
    check_reg(ADDR_STATUS);
    check_reg(ADDR_FORM_COUNT);
    check_reg(ADDR_REJECT_COUNT);
    audit_tops();
    tick(20);
    if (!all_idle()) fail("traffic left over at the end of the run");
    $display("bench: %0d cycles, %0d hart checks, %0d control checks (%0d partial), %0d line checks",
             cycle, hart_checks, ctl_checks, ctl_skipped, line_checks);
    if (hart_checks == 0 || ctl_checks == 0 || line_checks == 0) fail("a checker saw nothing");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Control-port map

  task automatic register_map_checks();
    logic [19:0] outside [12] = '{20'h0001C, 20'h00020, 20'h00100, 20'h07FFC, 20'h08400, 20'h0FFFC,
                                  20'h14000, 20'h20000, 20'h3FFFC, 20'h44000, 20'h80000, 20'hFFFFC};
    logic [3:0] partial [6] = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE, 4'hB};
    int write_tag, read_tag;

    // Identity, status and doorbell
    check_reg(ADDR_ID);
    check_reg(ADDR_ID | 20'h1);
    check_reg(ADDR_ID | 20'h2);
    check_reg(ADDR_ID | 20'h3);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_NOTICE_POP);
    write_reg(ADDR_DOORBELL_LO, 32'hA5A5_5A5A);
    write_reg(ADDR_DOORBELL_HI, 32'h5A5A_A5A5);
    check_reg(ADDR_DOORBELL_LO);
    check_reg(ADDR_DOORBELL_HI | 20'h2);
    foreach (partial[i]) begin
      write_reg(ADDR_DOORBELL_LO, 32'hFFFF_FFFF, partial[i]);
      write_reg(ADDR_DOORBELL_HI, 32'h0000_0000, partial[i]);
    end
    check_reg(ADDR_DOORBELL_LO);
    check_reg(ADDR_DOORBELL_HI);
    write_reg(ADDR_DOORBELL_LO | 20'h3, 32'h0000_1234);
    write_reg(ADDR_DOORBELL_HI | 20'h1, 32'hFFFF_FFFF);
    check_reg(ADDR_DOORBELL_LO);
    check_reg(ADDR_DOORBELL_HI);

    // Counters clear on any full write
    check_reg(ADDR_REJECT_COUNT);
    write_reg(ADDR_REJECT_COUNT, 32'h0, 4'h7);
    check_reg(ADDR_REJECT_COUNT);
    write_reg(ADDR_REJECT_COUNT, 32'hFFFF_FFFF);
    check_reg(ADDR_REJECT_COUNT);
    write_reg(ADDR_FORM_COUNT, 32'h1234_5678);
    check_reg(ADDR_FORM_COUNT);

    // Read-only registers ignore writes
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_NOTICE_POP, 32'hFFFF_FFFF);
    check_reg(ADDR_ID);
    check_reg(ADDR_STATUS);

    // Outside the map
    foreach (outside[i]) begin
      check_reg(outside[i]);
      write_reg(outside[i], 32'hFFFF_FFFF);
    end

    // Device table, reserved bits read 0
    write_reg(device_address(0), 32'hFFFF_FFFF);
    write_reg(device_address(255), 32'h1234_5678);
    write_reg(device_address(128), 32'h8000_0001);
    write_reg(device_address(128), 32'h0, 4'h3);
    write_reg(device_address(64) | 20'h2, 32'h4000_0ABC);
    check_reg(device_address(0));
    check_reg(device_address(255));
    check_reg(device_address(128));
    check_reg(device_address(64));
    check_reg(device_address(200));
    write_reg(device_address(0), 32'h0);
    check_reg(device_address(0));

    // MSI table through the shared staging register
    write_reg(msi_lo_address(1000), 32'hFFFF_FFFF);
    write_reg(msi_hi_address(1000), 32'hFFFF_FFFF);
    write_reg(msi_lo_address(1001), 32'h0123_4567);
    write_reg(msi_hi_address(1002), 32'h0000_0005);
    write_reg(msi_lo_address(1003), 32'h89AB_CDEF, 4'hE);
    write_reg(msi_hi_address(1004), 32'h0000_0043);
    write_reg(msi_lo_address(2047), 32'h2AAA_5555);
    write_reg(msi_hi_address(2047), 32'h0000_0055);
    check_reg(msi_lo_address(1000));
    check_reg(msi_hi_address(1000));
    check_reg(msi_lo_address(1001));
    check_reg(msi_hi_address(1001));
    check_reg(msi_lo_address(1002));
    check_reg(msi_hi_address(1002));
    check_reg(msi_lo_address(1004));
    check_reg(msi_hi_address(1004));
    check_reg(msi_lo_address(2047) | 20'h1);
    check_reg(msi_hi_address(2047));
    check_reg(msi_lo_address(0));

    // Configuration map of every partition
    for (int c = 0; c < CLUSTERS; c++) begin
      int hart, file;
      hart = (c * 5 + 3) % HARTS;
      file = c;
      write_reg(cluster_address(c, cfg_file_word(hart, file, 0)), 32'hFFFF_FFFF);
      write_reg(cluster_address(c, cfg_file_word(hart, file, 1)), 32'hFFFF_FFFF);
      for (int r = 0; r < 4; r++) check_reg(cluster_address(c, cfg_file_word(hart, file, r)));
      write_reg(cluster_address(c, cfg_file_word(hart, file, 0)), 32'hFFFF_FFFE);
      write_reg(cluster_address(c, cfg_file_word(hart, file, 1)), 32'h0000_0000);
      write_reg(cluster_address(c, cfg_file_word(hart, file, 2)), 32'h0000_0005);
      write_reg(cluster_address(c, cfg_file_word(hart, file, 3)), 32'h0000_0001);
      for (int r = 0; r < 4; r++) check_reg(cluster_address(c, cfg_file_word(15 - hart, 3 - file, r)));
      check_reg(cluster_address(c, {2'b01, 4'(hart), 4'd0}));
      check_reg(cluster_address(c, {2'b01, 4'(hart), 4'd1}));
      write_reg(cluster_address(c, {2'b01, 4'(hart), 4'd0}), 32'h0000_0010);
      check_reg(cluster_address(c, {2'b01, 4'(15 - hart), 4'd15}));
      check_reg(cluster_address(c, 10'h200));
      check_reg(cluster_address(c, 10'h3FF));
      write_reg(cluster_address(c, 10'h2C0), 32'h1);
      write_reg(cluster_address(c, cfg_file_word(hart, file, 1)), 32'h5, 4'h1);
      check_reg(cluster_address(c, cfg_file_word(hart, file, 1)));
    end

    // Read and write both waiting: the one that did not go last goes first
    check_reg(ADDR_ID);
    write_tag = ctl_push(1'b1, ADDR_DOORBELL_LO, 32'h1111_2222, 4'hF, 1'b0, 0, 0, 0, 1'b1);
    read_tag = ctl_push(1'b0, ADDR_DOORBELL_LO);
    ctl_wait(write_tag);
    ctl_wait(read_tag);
    if (!(ctl_resp_cycle[write_tag] < ctl_resp_cycle[read_tag])) fail("after a read, a waiting write did not go first");
    write_reg(ADDR_DOORBELL_HI, 32'h3333_4444);
    write_tag = ctl_push(1'b1, ADDR_DOORBELL_LO, 32'h5555_6666, 4'hF, 1'b0, 0, 0, 0, 1'b1);
    read_tag = ctl_push(1'b0, ADDR_DOORBELL_LO);
    ctl_wait(write_tag);
    ctl_wait(read_tag);
    if (!(ctl_resp_cycle[read_tag] < ctl_resp_cycle[write_tag])) fail("after a write, a waiting read did not go first");

    // Either channel of a write may lead
    ctl_wait(ctl_push(1'b1, ADDR_DOORBELL_LO, 32'h7777_0001, 4'hF, 1'b0, 0, 3, 0));
    check_reg(ADDR_DOORBELL_LO);
    ctl_wait(ctl_push(1'b1, ADDR_DOORBELL_HI, 32'h7777_0002, 4'hF, 1'b0, 0, 0, 3));
    check_reg(ADDR_DOORBELL_HI);
    ctl_bready_mode = 1;
    ctl_rready_mode = 1;
    for (int i = 0; i < 8; i++) begin
      write_reg(device_address(100 + i), 32'h4000_0000 | 32'(i * 1111));
      check_reg(device_address(100 + i));
    end
    ctl_bready_mode = 0;
    ctl_rready_mode = 0;
  endtask

  // ---------------------------------------------------------------------
  // Translation and every rejection

  task automatic map_target(int index, int c, int hart, int file, int identity);
    map_route(index, c, hart, file, identity);
    prepare_target(c, hart, file, identity);
  endtask

  task automatic test_translate();
    int tag;
    int bits [10] = '{0, 1, 2, 3, 11, 12, 31, 32, 36, 63};
    int sizes [5] = '{0, 1, 3, 4, 7};
    logic [3:0] strobes [6] = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE, 4'hB};
    longint now;

    if (overlapped != "translate") file_structure();
    register_map_checks();
    set_doorbell(DOORBELL);
    program_device(1, 0, 64, 1);
    program_device(3, 100, 20, 1);
    program_device(7, 2000, 100, 1);
    program_device(9, 0, 10, 0);
    program_device(10, 0, 10, 2);
    program_device(11, 0, 10, 3);
    program_device(12, 300, 2048, 1);
    program_device(13, 40, 0, 1);
    program_device(255, 2047, 1, 1);

    for (int i = 0; i < 24; i++) map_target(i, i % 4, (i * 5) % 16, (i / 4) % 4, 1 + (i * 97) % 1023);
    for (int i = 24; i < 28; i++) map_target(i, i % 4, 15 - i % 4, (i + 1) % 4, 900 + i);
    for (int i = 0; i < 20; i++) begin
      if (i == 5) program_entry(100 + i, msi_entry(1'b0, 1'b1, 0, 0, 1, 0, 77));
      else if (i == 6) program_entry(100 + i, msi_entry(1'b1, 1'b1, 0, 1, 2, 1, 0));
      else if (i == 7) program_entry(100 + i, msi_entry(1'b1, 1'b0, 12'hABC, 2, 3, 1, 55));
      else map_target(100 + i, (i + 1) % 4, i % 16, 3 - i % 4, 500 + i);
    end
    write_reg(msi_lo_address(110), 32'hFFC0_0000 | 32'(msi_entry(1'b1, 1'b1, 0, 3, 6, 2, 345)));
    write_reg(msi_hi_address(110), 32'hFFFF_FFFF);
    prepare_target(3, 6, 2, 345);
    map_target(2000, 1, 4, 3, 1000);
    map_target(2047, 3, 15, 3, 1023);
    wait_quiet(8);

    // Good writes to every partition
    for (int i = 0; i < 24; i++) void'(msi(1, i));
    wait_quiet();
    check_reg(ADDR_FORM_COUNT);
    check_reg(ADDR_REJECT_COUNT);

    // Malformed writes, each followed by a good one
    foreach (bits[i]) begin
      void'(msi_push(DOORBELL ^ (64'd1 << bits[i]), 1, 32'd30 + 32'(i % 2)));
      void'(msi(1, i));
    end
    foreach (sizes[i]) begin
      void'(msi_push(DOORBELL, 1, 32'd1, 0, 0, sizes[i]));
      void'(msi(1, i + 10));
    end
    foreach (strobes[i]) begin
      void'(msi_push(DOORBELL, 1, 32'd2, 0, 0, 2, strobes[i]));
      void'(msi(1, i + 4));
    end
    void'(msi_push(DOORBELL, 1, 32'd3, 0, 0, 2, 4'hF, 1'b0));
    void'(msi(1, 20));
    void'(msi_push(DOORBELL, 1, 32'd1, 0, 3));
    void'(msi(1, 21));
    void'(msi_push(DOORBELL ^ 64'h10, 1, 32'd1, 0, 1, 0, 4'h3, 1'b0));
    void'(msi(1, 22));
    wait_quiet();
    check_reg(ADDR_FORM_COUNT);

    // Rejected by translation
    void'(msi(9, 1));
    void'(msi(10, 1));
    void'(msi(11, 1));
    void'(msi(2, 0));
    void'(msi(3, 20));
    void'(msi(3, 32'hFFFF_FFFF));
    void'(msi(3, 32'h0000_1003));
    void'(msi(3, 32'h8000_0002));
    void'(msi(3, 32'h0001_0002));
    void'(msi(7, 60));
    void'(msi(7, 99));
    void'(msi(7, 48));
    void'(msi(7, 47));
    void'(msi(7, 0));
    void'(msi(3, 5));
    void'(msi(3, 6));
    void'(msi(13, 0));
    void'(msi(12, 1748));
    void'(msi(12, 1747));
    void'(msi(12, 0));
    void'(msi(255, 0));
    void'(msi(255, 1));
    void'(msi(3, 7));
    void'(msi(3, 10));
    void'(msi(3, 19));
    void'(msi(3, 0));
    wait_quiet();
    check_reg(ADDR_REJECT_COUNT);
    check_reg(ADDR_FORM_COUNT);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_NOTICE_POP);

    // A burst, then W ahead of its AW, then a good write: each must deliver its own event
    now = cycle;
    tag = msi_push(DOORBELL, 1, 32'd24, now + 2, 1, 2, 4'hF, 1'b1, now + 2);
    w_queue[w_queue.size() - 1].not_before = now + 9;
    void'(msi_push(DOORBELL, 1, 32'd26, now + 30, 0, 2, 4'hF, 1'b1, now + 20));
    void'(msi(1, 27, now + 40));
    wait_quiet();
    if (msi_b_cycle[tag] <= msi_w_cycle[tag]) fail("burst answered before its last beat");
    for (int i = 24; i < 28; i++) void'(hart_push(i % 4, OP_READ, 15 - i % 4, (i + 1) % 4, SEL_PENDING + (900 + i) / 32));

    // A longer burst with gaps between beats
    now = cycle;
    tag = msi_push(DOORBELL, 1, 32'd24, now + 2, 3, 2, 4'hF, 1'b1, now + 2);
    for (int k = 0; k < 4; k++) w_queue[w_queue.size() - 4 + k].not_before = now + 2 + 3 * k;
    void'(msi(1, 25));
    wait_quiet();
    if (msi_b_cycle[tag] <= msi_w_cycle[tag]) fail("long burst answered before its last beat");
    check_reg(ADDR_FORM_COUNT);

    // Bursts of five to nine beats, each followed by a good write
    for (int len = 4; len <= 8; len++) begin
      tag = msi_push(DOORBELL, 1, 32'd20, 0, len);
      void'(msi(1, len));
    end
    wait_quiet();
    if (msi_b_cycle[tag] <= msi_w_cycle[tag]) fail("nine-beat burst answered before its last beat");
    check_reg(ADDR_FORM_COUNT);

    // The response queue fills and stops ingress
    b_ready_mode = 2;
    for (int i = 0; i < 12; i++) void'(msi(1, i));
    tick(80);
    if (msi_outstanding != RESPONSE_DEPTH) fail($sformatf("%0d writes outstanding with bready low, expected %0d", msi_outstanding, RESPONSE_DEPTH));
    if (s_awready !== 1'b0) fail("msi_awready high with the response queue full");
    b_ready_mode = 0;
    wait_quiet();

    // Mixed stream at full rate with random bready
    b_ready_mode = 1;
    now = cycle;
    for (int i = 0; i < 240; i++) begin
      int pick;
      pick = $urandom_range(0, 99);
      now = now + $urandom_range(0, 2);
      if (pick < 50) void'(msi(1, $urandom_range(0, 23), now));
      else if (pick < 58) void'(msi(3, $urandom_range(0, 25), now));
      else if (pick < 63) void'(msi(7, $urandom_range(40, 110), now));
      else if (pick < 68) void'(msi_push(DOORBELL ^ (64'd1 << $urandom_range(0, 63)), 1, 32'($urandom_range(0, 23)), now));
      else if (pick < 72) void'(msi_push(DOORBELL, 1, 32'($urandom_range(0, 23)), now, 0, $urandom_range(0, 1) ? 1 : 3));
      else if (pick < 76) void'(msi_push(DOORBELL, 1, 32'($urandom_range(0, 23)), now, 0, 2, 4'($urandom_range(0, 14))));
      else if (pick < 79) void'(msi_push(DOORBELL, 1, 32'($urandom_range(0, 23)), now, 0, 2, 4'hF, 1'b0));
      else if (pick < 86) void'(msi_push(DOORBELL, 1, 32'($urandom_range(0, 23)), now, $urandom_range(1, 4)));
      else if (pick < 92) void'(msi_push(DOORBELL, 1, 32'($urandom_range(0, 23)), now + 3, 0, 2, 4'hF, 1'b1, now));
      else void'(msi(3, 7, now));
    end
    wait_quiet();
    b_ready_mode = 0;
    check_reg(ADDR_FORM_COUNT);
    check_reg(ADDR_REJECT_COUNT);
    check_reg(ADDR_STATUS);
    while (model.notices.size() != 0) check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_NOTICE_POP);
    write_reg(ADDR_FORM_COUNT, 32'h0);
    write_reg(ADDR_REJECT_COUNT, 32'h0, 4'hE);
    check_reg(ADDR_FORM_COUNT);
    check_reg(ADDR_REJECT_COUNT);

    // Every delivered identity, claimed back
    for (int i = 0; i < 28; i++) drain_file(i % 4, i < 24 ? (i * 5) % 16 : 15 - i % 4, i < 24 ? (i / 4) % 4 : (i + 1) % 4);
    audit_file(0, 0, 0);
    audit_file(3, 6, 2);
  endtask

  // ---------------------------------------------------------------------
  // Notice queue, ingress stall and DRAINED

  task automatic test_notice();
    int tag, a_tag, b_tag, pop_tag;
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted, drained_cycle, b_land;
    bit drained_seen;
    msi_outcome_t b_new;
    logic [38:0] b_entry;

    set_doorbell(DOORBELL);
    program_device(1, 0, 128, 1);
    for (int i = 0; i < 32; i++) begin
      program_entry(i, msi_entry(1'b1, 1'b0, (i * 155 + 5) % 4096, i % 4, (i * 3) % 16, i % 4, 1 + (i * 41) % 1023));
    end
    program_entry(40, msi_entry(1'b1, 1'b0, 12'hFFF, 1, 7, 2, 1023));
    map_target(41, 2, 9, 1, 333);
    for (int i = 42; i < 50; i++) map_target(i, i % 4, i % 16, (i / 4) % 4, 600 + i);
    wait_quiet(8);

    // Two notices, a pop held by rready, then the rest
    void'(msi(1, 0));
    void'(msi(1, 1));
    wait_quiet(16);
    check_reg(ADDR_STATUS);
    ctl_rready_mode = 2;
    pop_tag = ctl_push(1'b0, ADDR_NOTICE_POP);
    tick(40);
    if (!ctl_resp_cycle.exists(pop_tag)) fail("NOTICE_POP not answered");
    if (s_hyp !== 1'b1) fail("hyp_irq fell before the pop's R handshake");
    ctl_rready_mode = 0;
    ctl_wait(pop_tag);
    tick(8);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_STATUS);
    tick(16);

    // Fill the queue
    for (int i = 0; i < NOTICE_DEPTH; i++) void'(msi(1, i));
    wait_quiet(16);
    check_reg(ADDR_STATUS);

    // A waits for room, B and more writes queue up behind it
    a_tag = msi(1, 40);
    tick(6);
    b_tag = msi(1, 41);
    for (int k = 0; k < 12; k++) void'(msi(1, 42 + k % 8));
    tick(90);
    accepted = aw_accept_count;
    tick(60);
    if (msi_b_cycle.exists(a_tag)) fail("a notice was pushed into a full queue");
    if (aw_accept_count != accepted || aw_queue.size() == 0) fail("ingress kept accepting behind a full notice queue");

    // Guest switch: B's entry becomes non-resident while B waits behind A
    b_entry = msi_entry(1'b1, 1'b0, 12'h0B0, 2, 9, 1, 333);
    alt_kind = 2;
    alt_index = 41;
    alt_value = b_entry;
    foreach (b_expect[i]) begin
      if (b_expect[i].outcome.table_index == 41 && !b_expect[i].uncertain) begin
        b_expect_t entry_expect;
        entry_expect = b_expect[i];
        entry_expect.alternative = entry_expect.outcome;
        entry_expect.alternative.kind = MSI_NOTICE;
        entry_expect.alternative.notice = b_entry[29:0];
        entry_expect.uncertain = 1'b1;
        hold_outcome(entry_expect.alternative);
        b_expect[i] = entry_expect;
      end
    end
    program_entry(41, b_entry);
    for (int k = 0; k < 4; k++) begin
      capture_reg(ADDR_STATUS, data, resp);
      if (data[1] !== 1'b0 || data[13:8] !== 6'd32) fail($sformatf("STATUS %0h while a write waits for the full queue", data));
    end

    // Pop until everything has landed; DRAINED only once B has
    drained_seen = 1'b0;
    drained_cycle = 0;
    notice_hold++;
    for (int round = 0; round < 3 && !drained_seen; round++) begin
      longint start;
      pop_tag = ctl_push(1'b0, ADDR_NOTICE_POP, '0, 4'hF, 1'b1);
      ctl_wait(pop_tag);
      if (ctl_data[pop_tag] !== {2'b10, model.notices[0]}) begin
        fail($sformatf("pop returned %0h, expected %0h", ctl_data[pop_tag], {2'b10, model.notices[0]}));
      end
      void'(model.notices.pop_front());
      start = cycle;
      while (cycle < start + 150) begin
        tag = ctl_push(1'b0, ADDR_STATUS, '0, 4'hF, 1'b1);
        ctl_wait(tag);
        if (ctl_data[tag][1]) begin
          drained_seen = 1'b1;
          drained_cycle = ctl_resp_cycle[tag];
          break;
        end
      end
    end
    while (b_expect.size() != 0 || aw_queue.size() != 0) tick();
    tick(MSI_SETTLE);
    notice_hold--;
    if (!drained_seen) fail("DRAINED never set after the waiting writes landed");
    if (!msi_b_cycle.exists(a_tag)) fail("A never pushed");

    // B landed either as a pending bit or as a notice, and DRAINED waited for it
    b_land = -1;
    if (s_irq[2][9 * FILES_PER_HART + 1] === 1'b1) begin
      b_land = rise_cycle[2][9 * FILES_PER_HART + 1];
      resolve_write(b_tag, 1'b0);
    end else begin
      b_land = msi_b_cycle[b_tag];
      resolve_write(b_tag, 1'b1);
    end
    $display("bench: B landed at cycle %0d as %s, DRAINED seen at %0d", b_land,
             s_irq[2][9 * FILES_PER_HART + 1] === 1'b1 ? "a pending bit" : "a notice", drained_cycle);
    if (b_land < 0 || b_land > drained_cycle + 4) begin
      fail($sformatf("DRAINED set (cycle %0d) before B landed (cycle %0d)", drained_cycle, b_land));
    end
    alt_kind = 0;
    wait_quiet();
    check_reg(ADDR_STATUS);
    while (model.notices.size() != 0) check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_STATUS);
    void'(hart_push(2, OP_READ, 9, 1, SEL_PENDING + 333 / 32));
    wait_quiet();

    // Push and pop meeting on an empty queue, at every offset
    for (int offset = -8; offset <= 8; offset++) begin
      longint base;
      notice_hold++;
      base = cycle + 10;
      tag = msi(1, 3, base + 12 + offset);
      pop_tag = ctl_push(1'b0, ADDR_NOTICE_POP, '0, 4'hF, 1'b1, base);
      wait_msi(tag);
      ctl_wait(pop_tag);
      tick(8);
      if (ctl_data[pop_tag][31]) begin
        if (ctl_data[pop_tag] !== {2'b10, model.notices[0]}) fail($sformatf("pop returned %0h", ctl_data[pop_tag]));
        void'(model.notices.pop_front());
      end else if (ctl_data[pop_tag] !== 32'h0) begin
        fail($sformatf("pop of an empty queue returned %0h", ctl_data[pop_tag]));
      end
      notice_hold--;
      notice_quiet = cycle + 6;
      check_reg(ADDR_STATUS);
      while (model.notices.size() != 0) check_reg(ADDR_NOTICE_POP);
    end

    for (int i = 41; i < 50; i++) drain_file(i % 4, i == 41 ? 9 : i % 16, i == 41 ? 1 : (i / 4) % 4);
  endtask

  // ---------------------------------------------------------------------
  // Claims and indirect accesses

  task automatic files_cluster(int c);
    int count;
    int sel_errors [8] = '{8'h03, 8'h04, 8'h10, 8'h3F, 8'h80, 8'hA0, 8'hC0, 8'hFF};
    int claim_ids [9] = '{1, 31, 32, 127, 128, 255, 256, 600, 1023};
    int thresholds [7] = '{0, 36, 37, 38, 1023, 1, 0};
    int hart, file, f;

    // Per-file registers and select errors
    count = 16;
    for (int i = 0; i < count; i++) begin
      f = (i * 4 + c * 5 + i / 4) % FILES;
      hart = f / FILES_PER_HART;
      file = f % FILES_PER_HART;
      void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'hFFFF_FFFF));
      void'(hart_push(c, OP_READ, hart, file, SEL_DELIVERY));
      void'(hart_push(c, OP_SET, hart, file, SEL_THRESHOLD, 32'h0000_02AA));
      void'(hart_push(c, OP_READ, hart, file, SEL_THRESHOLD));
      void'(hart_push(c, OP_CLEAR, hart, file, SEL_THRESHOLD, 32'h0000_00F0));
      void'(hart_push(c, OP_READ, hart, file, SEL_THRESHOLD));
      void'(hart_push(c, OP_SET, hart, file, SEL_THRESHOLD, 32'hFFFF_F001));
      void'(hart_push(c, OP_READ, hart, file, SEL_THRESHOLD));
      void'(hart_push(c, OP_CLEAR, hart, file, SEL_DELIVERY, 32'hFFFF_FFFE));
      void'(hart_push(c, OP_READ, hart, file, SEL_DELIVERY));
      void'(hart_push(c, OP_CLEAR, hart, file, SEL_DELIVERY, 32'h0000_0001));
      void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'hFFFF_FFFE));
      void'(hart_push(c, OP_READ, hart, file, SEL_DELIVERY));
      void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
      void'(hart_push(c, OP_SET, hart, file, SEL_TOPID, 32'h1));
      void'(hart_push(c, OP_CLEAR, hart, file, SEL_TOPID, 32'h1));
      void'(hart_push(c, OP_READ, hart, file, sel_errors[i % 8]));
      void'(hart_push(c, i % 2 ? OP_SET : OP_CLEAR, hart, file, sel_errors[(i + 3) % 8], 32'hFFFF_FFFF));
      void'(hart_push(c, OP_CLEAR, hart, file, SEL_THRESHOLD, 32'hFFFF_FFFF));
      void'(hart_push(c, OP_CLAIM, hart, file, sel_errors[i % 8]));
    end
    wait_cluster(c, 8);

    // Every pending and enable word of a few files
    for (int n = 0; n < (c == 0 ? 2 : 1); n++) begin
      f = (c == 0) ? (n * 27 + 5) % FILES : c * 13;
      hart = f / FILES_PER_HART;
      file = f % FILES_PER_HART;
      void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
      for (int k = 0; k < WORDS; k++) begin
        void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + k, 32'h8000_0001 << (k % 4) | 32'(k * 32'h0101_0101)));
        void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + k, 32'hFFFF_FFFF >> k));
      end
      audit_file(c, hart, file);
      for (int k = 0; k < WORDS; k++) begin
        void'(hart_push(c, OP_CLEAR, hart, file, SEL_PENDING + k, 32'h5555_5555 << (k % 2)));
        void'(hart_push(c, OP_CLEAR, hart, file, SEL_ENABLE + k, 32'h0F0F_0F0F));
      end
      audit_file(c, hart, file);
      tick(20);
      for (int k = 0; k < 6; k++) void'(hart_push(c, OP_CLAIM, hart, file));
      for (int k = 0; k < WORDS; k++) begin
        void'(hart_push(c, OP_CLEAR, hart, file, SEL_PENDING + k, 32'hFFFF_FFFF));
        void'(hart_push(c, OP_CLEAR, hart, file, SEL_ENABLE + k, 32'hFFFF_FFFF));
      end
      audit_file(c, hart, file);
      wait_cluster(c, 8);
    end

    // Claims come out lowest first and skip disabled identities
    hart = (c * 3 + 2) % HARTS;
    file = (c + 1) % FILES_PER_HART;
    foreach (claim_ids[i]) begin
      void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + claim_ids[i] / 32, 32'h1 << (claim_ids[i] % 32)));
      void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + claim_ids[i] / 32, 32'hFFFF_FFFF));
    end
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_ENABLE + 600 / 32, 32'h1 << (600 % 32)));
    void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
    tick(30);
    rsp_ready_mode[c] = 1;
    for (int i = 0; i < 10; i++) void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_READ, hart, file, SEL_PENDING + 600 / 32));
    wait_cluster(c, 8);
    rsp_ready_mode[c] = 0;

    // Line rule against threshold and delivery
    hart = (c * 7 + 1) % HARTS;
    file = c % FILES_PER_HART;
    f = hart * FILES_PER_HART + file;
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 1, 32'h1 << 5));
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + 1, 32'h1 << 5));
    void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
    foreach (thresholds[i]) begin
      void'(hart_push(c, OP_CLEAR, hart, file, SEL_THRESHOLD, 32'h3FF));
      void'(hart_push(c, OP_SET, hart, file, SEL_THRESHOLD, 32'(thresholds[i])));
      void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
      wait_cluster(c, HART_SETTLE + 6);
    end
    hart_do(c, OP_CLEAR, hart, file, SEL_DELIVERY, 32'h1);
    tick(HART_SETTLE + 6);
    hart_do(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1);
    tick(HART_SETTLE + 6);
    drain_file(c, hart, file);

    // Clearing the top identity's enable or pending bit moves the top on
    hart = (c * 5 + 4) % HARTS;
    file = (c + 2) % FILES_PER_HART;
    void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 0, (32'h1 << 5) | (32'h1 << 9)));
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + 0, (32'h1 << 5) | (32'h1 << 9)));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_ENABLE + 0, 32'h1 << 5));
    void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_READ, hart, file, SEL_PENDING + 0));
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_PENDING + 0, 32'hFFFF_FFFF));
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 0, 32'h1 << 5));
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 300 / 32, 32'h1 << (300 % 32)));
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + 0, 32'h1 << 5));
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + 300 / 32, 32'h1 << (300 % 32)));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_PENDING + 0, 32'h1 << 5));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 0, 32'h1 << 5));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_ENABLE + 0, 32'h1 << 5));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_READ, hart, file, SEL_PENDING + 0));
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_PENDING + 0, 32'hFFFF_FFFF));
    wait_cluster(c, HART_SETTLE + 6);

    // Identity 0 is never pending and never the top
    hart = (c * 9 + 6) % HARTS;
    file = 3 - c % FILES_PER_HART;
    void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + 0, 32'hFFFF_FFFF));
    void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 0, 32'h0000_0001));
    void'(hart_push(c, OP_READ, hart, file, SEL_PENDING + 0));
    void'(hart_push(c, OP_READ, hart, file, SEL_ENABLE + 0));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 0, 32'hFFFF_FFFF));
    void'(hart_push(c, OP_READ, hart, file, SEL_PENDING + 0));
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_CLAIM, hart, file));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_PENDING + 0, 32'hFFFF_FFFF));
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_ENABLE + 0, 32'hFFFF_FFFF));

    // A claim in the cycle after clearing the top's enable returns the next identity
    hart = (c * 11 + 7) % HARTS;
    file = (c + 3) % FILES_PER_HART;
    void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 1, 32'h3 << 8));
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + 1, 32'h3 << 8));
    wait_cluster(c, HART_SETTLE + 6);
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_ENABLE + 1, 32'h1 << 8));
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_READ, hart, file, SEL_PENDING + 1));
    void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
    void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + 2, 32'h1));
    void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + 2, 32'h1));
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_CLAIM, hart, file));
    void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
    wait_cluster(c, HART_SETTLE + 6);

    // Configuration map and hart port reach the same registers
    hart = (c * 13 + 8) % HARTS;
    file = (c + 1) % FILES_PER_HART;
    write_reg(cluster_address(c, cfg_file_word(hart, file, 0)), 32'hFFFF_FFFE);
    void'(hart_push(c, OP_READ, hart, file, SEL_DELIVERY));
    write_reg(cluster_address(c, cfg_file_word(hart, file, 0)), 32'h0000_0001);
    write_reg(cluster_address(c, cfg_file_word(hart, file, 1)), 32'hFFFF_FC25);
    hart_do(c, OP_READ, hart, file, SEL_THRESHOLD);
    hart_do(c, OP_READ, hart, file, SEL_DELIVERY);
    hart_do(c, OP_SET, hart, file, SEL_THRESHOLD, 32'h100);
    hart_do(c, OP_SET, hart, file, SEL_PENDING + 2, 32'h0000_0100);
    hart_do(c, OP_SET, hart, file, SEL_ENABLE + 2, 32'h0000_0100);
    tick(8);
    for (int r = 0; r < 4; r++) check_reg(cluster_address(c, cfg_file_word(hart, file, r)));
    write_reg(cluster_address(c, cfg_file_word(hart, file, 2)), 32'h0);
    write_reg(cluster_address(c, cfg_file_word(hart, file, 1)), 32'h0);
    tick(HART_SETTLE + 6);
    check_reg(cluster_address(c, cfg_file_word(hart, file, 1)));
    drain_file(c, hart, file);
    check_reg(cluster_address(c, cfg_file_word(hart, file, 2)));
  endtask

  // Control handshake to partition, less hart handshake to partition, in cycles
  int meet_delta;

  // Hart and control writes of one DELIVERY register meeting in one cycle
  task automatic delivery_meet();
    int c, hart, file, f;
    int hart_tag, ctl_tag;
    int hart_path, ctl_path, delta;
    bit covered [3];
    logic [31:0] data;
    longint predicted;

    c = 0;
    hart = 3;
    file = 2;
    f = hart * FILES_PER_HART + file;
    hart_do(c, OP_SET, hart, file, SEL_PENDING + 2, 32'h1 << 13);
    hart_do(c, OP_SET, hart, file, SEL_ENABLE + 2, 32'h1 << 13);
    cfg_write(c, hart, file, 0, 32'h0);
    tick(20);

    // Each path's latency from handshake to the line
    hart_tag = hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1);
    hart_wait(hart_tag);
    tick(20);
    hart_path = int'(rise_cycle[c][f] - req_cycle[hart_tag]);
    hart_do(c, OP_CLEAR, hart, file, SEL_DELIVERY, 32'h1);
    tick(20);
    ctl_tag = ctl_push(1'b1, cluster_address(c, cfg_file_word(hart, file, 0)), 32'h1);
    ctl_wait(ctl_tag);
    tick(20);
    ctl_path = int'(rise_cycle[c][f] - ctl_hs_cycle[ctl_tag]);
    delta = ctl_path - hart_path;
    meet_delta = delta;
    $display("bench: DELIVERY write reaches the line %0d cycles after a hart handshake, %0d after a control handshake",
             hart_path, ctl_path);
    if (hart_path <= 0 || ctl_path <= 0) fail("delivery latency calibration failed");

    // Sweep the hart's clear around the control write of 1
    for (int offset = delta - 3; offset <= delta + 3; offset++) begin
      int actual;
      bit expected;
      delay_file(c, f, 400);
      predicted = cycle + 12;
      while ((predicted - last_ctl_edge) % 2 != 0) predicted++;
      ctl_tag = ctl_push(1'b1, cluster_address(c, cfg_file_word(hart, file, 0)), 32'h1, 4'hF, 1'b1, predicted);
      hart_tag = hart_push(c, OP_CLEAR, hart, file, SEL_DELIVERY, 32'h1, 1'b1, predicted + 2 + offset - 1);
      ctl_wait(ctl_tag);
      hart_wait(hart_tag);
      tick(10);
      actual = int'(req_cycle[hart_tag] - ctl_hs_cycle[ctl_tag]);
      expected = (actual <= delta);
      hart_read(c, hart, file, SEL_DELIVERY, data);
      if (data[0] !== expected) begin
        fail($sformatf("hart clear %0d cycles after the control write (same cycle at %0d) left DELIVERY %0b",
                       actual, delta, data[0]));
      end
      if (actual >= delta - 1 && actual <= delta + 1) covered[actual - delta + 1] = 1'b1;
      model.clusters[c].file_of(hart, file).delivery = data[0];
      cfg_write(c, hart, file, 0, 32'h1);
      tick(4);
      delay_file(c, f, HART_SETTLE);
    end
    if (!(covered[0] && covered[1] && covered[2])) fail("the DELIVERY meeting sweep missed the same-cycle case");
    drain_file(c, hart, file);
  endtask

  // One control request and one hart request on the registers of one file,
  // the hart's taken at a chosen offset from the control handshake. The
  // partition serves the hart first when it is taken no later than the control
  // request, and a set or clear that follows a control write within a cycle
  // must see the written value, as must a read.
  typedef struct {
    bit          write;
    int          register;
    logic [31:0] wdata;
    int          op;
    int          sel;
    logic [31:0] mask;
    logic [9:0]  threshold;
    bit          delivery;
  } meet_case_t;

  task automatic register_meet_one(int c, int hart, int file, meet_case_t m, int offset, output int actual);
    int f, ctl_tag, hart_tag;
    bit hart_first, hart_error, cfg_error;
    bit [31:0] hart_data, cfg_data;
    logic [9:0] word;
    longint predicted;

    f = hart * FILES_PER_HART + file;
    word = cfg_file_word(hart, file, m.register);

    // Starting values
    void'(hart_push(c, OP_CLEAR, hart, file, SEL_THRESHOLD, 32'h3FF ^ 32'(m.threshold)));
    void'(hart_push(c, OP_SET, hart, file, SEL_THRESHOLD, 32'(m.threshold)));
    hart_do(c, m.delivery ? OP_SET : OP_CLEAR, hart, file, SEL_DELIVERY, 32'h1);

    delay_file(c, f, 400);
    predicted = cycle + 6;
    while ((predicted - last_ctl_edge) % 2 != 0) predicted++;
    ctl_tag = ctl_push(m.write, cluster_address(c, word), m.wdata, 4'hF, 1'b1, predicted);
    hart_tag = hart_push(c, m.op, hart, file, m.sel, m.mask, 1'b1, predicted + 2 + offset - 1);
    ctl_wait(ctl_tag);
    hart_wait(hart_tag);
    actual = int'(req_cycle[hart_tag] - ctl_hs_cycle[ctl_tag]);
    hart_first = actual <= meet_delta;

    model.clusters[c].meet(hart_first, m.op, hart, file, m.sel, m.mask, m.write, word, m.wdata,
                           hart_data, hart_error, cfg_data, cfg_error);
    if (rsp_value[hart_tag] !== hart_data || rsp_err[hart_tag] !== hart_error) begin
      fail($sformatf("hart op %0d sel %0h taken %0d cycles after a control %s of register %0d (the same partition cycle at %0d): data %0h, expected %0h",
                     m.op, m.sel, actual, m.write ? "write" : "read", m.register, meet_delta, rsp_value[hart_tag], hart_data));
    end
    if (ctl_resp[ctl_tag] !== (cfg_error ? RESP_SLVERR : RESP_OKAY) || (!m.write && ctl_data[ctl_tag] !== cfg_data)) begin
      fail($sformatf("control %s of register %0d with hart op %0d sel %0h taken %0d cycles after it (the same partition cycle at %0d): data %0h, expected %0h",
                     m.write ? "write" : "read", m.register, m.op, m.sel, actual, meet_delta, ctl_data[ctl_tag], cfg_data));
    end

    // Both ports read the result back, and the line follows it
    file_quiet[c][f] = cycle + 4;
    void'(ctl_push(1'b0, cluster_address(c, cfg_file_word(hart, file, 1))));
    void'(hart_push(c, OP_READ, hart, file, SEL_THRESHOLD));
    void'(hart_push(c, OP_READ, hart, file, SEL_DELIVERY));
    wait_quiet(0);
  endtask

  task automatic register_meet();
    int c, hart, file, actual;
    int covered;
    meet_case_t cases [5];

    c = 0;
    hart = 6;
    file = 1;
    hart_do(c, OP_SET, hart, file, SEL_PENDING + 300 / 32, 32'h1 << (300 % 32));
    hart_do(c, OP_SET, hart, file, SEL_ENABLE + 300 / 32, 32'h1 << (300 % 32));

    // Control write and hart set or clear of THRESHOLD, so that the stale
    // start value of the set or clear gives another line for identity 300
    cases[0] = '{write: 1'b1, register: 1, wdata: 32'h30A, op: OP_SET, sel: SEL_THRESHOLD, mask: 32'h041, threshold: 10'h0F0, delivery: 1'b1};
    cases[1] = '{write: 1'b1, register: 1, wdata: 32'h12C, op: OP_CLEAR, sel: SEL_THRESHOLD, mask: 32'h004, threshold: 10'h3FF, delivery: 1'b1};

    // Control read of THRESHOLD around a hart set of it
    cases[2] = '{write: 1'b0, register: 1, wdata: 32'h0, op: OP_SET, sel: SEL_THRESHOLD, mask: 32'h2A0, threshold: 10'h005, delivery: 1'b1};

    // Hart read of THRESHOLD around a control write of it
    cases[3] = '{write: 1'b1, register: 1, wdata: 32'h1E7, op: OP_READ, sel: SEL_THRESHOLD, mask: 32'h0, threshold: 10'h018, delivery: 1'b1};

    // Each write carries the other register along, so a control write of
    // DELIVERY next to a hart set of THRESHOLD must lose neither
    cases[4] = '{write: 1'b1, register: 0, wdata: 32'h1, op: OP_SET, sel: SEL_THRESHOLD, mask: 32'h0C3, threshold: 10'h100, delivery: 1'b0};

    foreach (cases[k]) begin
      covered = 0;
      for (int offset = meet_delta - 2; offset <= meet_delta + 3; offset++) begin
        register_meet_one(c, hart, file, cases[k], offset, actual);
        if (actual == meet_delta) covered |= 1;
        if (actual == meet_delta + 1) covered |= 2;
      end
      if (covered != 3) fail($sformatf("register meeting case %0d missed the same or the next cycle", k));
    end
    drain_file(c, hart, file);
  endtask

  // ---------------------------------------------------------------------
  // Every file of every cluster, one row at a time

  // Both identities of row r lie in word 4r+1 for an even row and 4r+2 for an
  // odd one, so a row takes one enable and one pending write. Between them they
  // set and clear index bits 4:0, and bits 6:5 take both values over the rows.
  function automatic int row_word(int row);
    return 4 * row + 1 + row % 2;
  endfunction

  function automatic int row_identity(int row, int which);
    return 32 * row_word(row) + (which == 0 ? 1 : 30);
  endfunction

  function automatic int every_identity(int c, int f);
    return row_identity((f + c) % ROW_COUNT, (f / ROW_COUNT + c) % 2);
  endfunction

  // One request to every file of a cluster in slot order, so none meets a busy file
  function automatic void file_pass(int c, int op, int sel = 0, logic [31:0] wdata = '0);
    for (int f = 0; f < FILES; f++) void'(hart_push(c, op, f / FILES_PER_HART, f % FILES_PER_HART, sel, wdata));
  endfunction

  task automatic wait_hart_idle(int c);
    while (req_queue[c].size() != 0 || rsp_expect[c].size() != 0) tick();
    tick(HART_SETTLE);
  endtask

  task automatic cfg_topids(int c);
    for (int k = 0; k < 4; k++) begin
      int f;
      f = (c * 21 + k * 37) % FILES;
      check_reg(cluster_address(c, cfg_file_word(f / FILES_PER_HART, f % FILES_PER_HART, 2)));
    end
  endtask

  task automatic rows_cluster(int c, int first_row, int last_row);
    if (first_row == 0) begin
      for (int f = 0; f < FILES; f++) begin
        if (model.clusters[c].files[f].top != 0) drain_file(c, f / FILES_PER_HART, f % FILES_PER_HART);
        if (model.clusters[c].files[f].threshold != 0) void'(hart_push(c, OP_CLEAR, f / FILES_PER_HART, f % FILES_PER_HART, SEL_THRESHOLD, 32'h3FF));
      end
      file_pass(c, OP_SET, SEL_DELIVERY, 32'h1);
    end

    // Both identities of a row with every other row empty, then two claims,
    // the second of which finds the high identity alone in its file
    for (int row = first_row; row <= last_row; row++) begin
      file_pass(c, OP_SET, SEL_ENABLE + row_word(row), 32'h4000_0002);
      file_pass(c, OP_SET, SEL_PENDING + row_word(row), 32'h4000_0002);
      file_pass(c, OP_CLAIM);
      file_pass(c, OP_CLAIM);
    end
    if (last_row == ROW_COUNT - 1) file_pass(c, OP_CLAIM);
    wait_hart_idle(c);
  endtask

  // One identity at a time at every bit position of a row in each bank, with
  // the rest of the file empty. Two files share each row, so that requests
  // alternate between files and none waits for a busy one.
  task automatic find_first_rows(int c);
    int harts [4];
    int first_word [4];
    for (int n = 0; n < 4; n++) begin
      harts[n] = (c * 5 + 3 + 4 * n) % HARTS;
      first_word[n] = (n < 2 ? 4 : 8) + 2 * (n % 2);
      void'(hart_push(c, OP_SET, harts[n], 0, SEL_ENABLE + first_word[n], 32'hFFFF_FFFF));
      void'(hart_push(c, OP_SET, harts[n], 0, SEL_ENABLE + first_word[n] + 1, 32'hFFFF_FFFF));
    end
    for (int b = 0; b < 64; b++) begin
      for (int n = 0; n < 4; n++) void'(hart_push(c, OP_SET, harts[n], 0, SEL_PENDING + first_word[n] + b / 32, 32'h1 << (b % 32)));
      for (int n = 0; n < 4; n++) void'(hart_push(c, OP_CLAIM, harts[n], 0));
    end
    for (int n = 0; n < 4; n++) begin
      void'(hart_push(c, OP_CLEAR, harts[n], 0, SEL_ENABLE + first_word[n], 32'hFFFF_FFFF));
      void'(hart_push(c, OP_CLEAR, harts[n], 0, SEL_ENABLE + first_word[n] + 1, 32'hFFFF_FFFF));
    end
  endtask

  // Every file keeps its own DELIVERY and THRESHOLD while the others are written
  task automatic file_registers(int c);
    for (int f = 0; f < FILES; f++) begin
      void'(hart_push(c, OP_SET, f / FILES_PER_HART, f % FILES_PER_HART, SEL_THRESHOLD, 32'(16 * f + c + 1)));
      if (f % 3 == c % 3) void'(hart_push(c, OP_CLEAR, f / FILES_PER_HART, f % FILES_PER_HART, SEL_DELIVERY, 32'h1));
    end
    file_pass(c, OP_READ, SEL_THRESHOLD);
    file_pass(c, OP_READ, SEL_DELIVERY);
  endtask

  task automatic file_structure_cluster(int c);
    find_first_rows(c);
    file_registers(c);
    wait_hart_idle(c);
  endtask

  task automatic file_structure();
    pulse_check_on = 1'b1;
    fork
      file_structure_cluster(0);
      file_structure_cluster(1);
      file_structure_cluster(2);
      file_structure_cluster(3);
    join
    pulse_check_on = 1'b0;
  endtask

  // Requests to one file are a pass apart and each leaves it busy until its
  // top identity is reloaded, so no line may rise for a single cycle meanwhile
  task automatic every_row(int first_row, int last_row);
    pulse_check_on = 1'b1;
    fork
      rows_cluster(0, first_row, last_row);
      rows_cluster(1, first_row, last_row);
      rows_cluster(2, first_row, last_row);
      rows_cluster(3, first_row, last_row);
    join
    pulse_check_on = 1'b0;
  endtask

  task automatic every_file_table();
    set_doorbell(DOORBELL);
    program_device(1, 512, CLUSTERS * FILES, 1);
    for (int n = 0; n < CLUSTERS * FILES; n++) begin
      map_route(512 + n, n % CLUSTERS, n / CLUSTERS / FILES_PER_HART, n / CLUSTERS % FILES_PER_HART,
                every_identity(n % CLUSTERS, n / CLUSTERS));
    end
  endtask

  // Empty file, delivery on, threshold 0 and the identity enabled
  task automatic ready_for_msi(int c);
    for (int f = 0; f < FILES; f++) begin
      int hart, file, identity;
      interrupt_file state;
      hart = f / FILES_PER_HART;
      file = f % FILES_PER_HART;
      identity = every_identity(c, f);
      state = model.clusters[c].files[f];
      if (state.top != 0) drain_file(c, hart, file);
      if (state.is_pending(identity)) void'(hart_push(c, OP_CLEAR, hart, file, SEL_PENDING + identity / 32, 32'h1 << (identity % 32)));
      if (!state.is_enabled(identity)) void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + identity / 32, 32'h1 << (identity % 32)));
      if (!state.delivery) void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
      if (state.threshold != 0) void'(hart_push(c, OP_CLEAR, hart, file, SEL_THRESHOLD, 32'h3FF));
    end
  endtask

  // One MSI to every file with its line timed
  task automatic every_file();
    int tags [CLUSTERS * FILES];
    int fastest, slowest;
    longint base;

    fork
      ready_for_msi(0);
      ready_for_msi(1);
      ready_for_msi(2);
      ready_for_msi(3);
    join
    wait_quiet(8);

    // Each partition takes one MSI every four cycles, so no MSI meets another
    base = cycle + 4;
    for (int n = 0; n < CLUSTERS * FILES; n++) tags[n] = msi(1, n, base + n);
    wait_quiet();
    fastest = 1000;
    slowest = 0;
    for (int n = 0; n < CLUSTERS * FILES; n++) begin
      int c, f, latency;
      c = n % CLUSTERS;
      f = n / CLUSTERS;
      latency = int'(rise_cycle[c][f] - msi_aw_cycle[tags[n]]);
      if (latency < MSI_TO_IRQ_FLOOR || latency > MSI_TO_IRQ_BOUND) begin
        fail($sformatf("cluster %0d hart %0d file %0d: line seen %0d cycles after its MSI", c, f / FILES_PER_HART, f % FILES_PER_HART, latency));
      end
      if (latency < fastest) fastest = latency;
      if (latency > slowest) slowest = latency;
    end
    $display("bench: one MSI to each of %0d files, seen on its line after %0d to %0d cycles", CLUSTERS * FILES, fastest, slowest);

    // TOPID through the configuration map, with a different identity in each file
    for (int c = 0; c < CLUSTERS; c++) cfg_topids(c);
    for (int c = 0; c < CLUSTERS; c++) file_pass(c, OP_CLAIM);
    wait_quiet(8);
  endtask

  // The MSI table for every file is written while the hart ports work
  task automatic test_files();
    fork
      every_file_table();
      begin
        every_row(overlapped == "files" ? ROW_COUNT / 2 : 0, ROW_COUNT - 1);
        fork
          files_cluster(0);
          files_cluster(1);
          files_cluster(2);
          files_cluster(3);
        join
        for (int c = 0; c < CLUSTERS; c++) begin
          audit_file(c, 15, 3);
          audit_file(c, c, 1);
        end
        wait_quiet(8);
      end
    join
    wait_quiet();
    every_file();
    delivery_meet();
    register_meet();
  endtask

  // ---------------------------------------------------------------------
  // MSIs racing claims and indirect writes

  task automatic race_setup();
    set_doorbell(DOORBELL);
    program_device(1, 0, 64, 1);
    for (int c = 0; c < CLUSTERS; c++) begin
      int hart, identity;
      hart = c * 3 + 1;
      identity = race_identity(c);
      map_route(c, c, hart, c, identity);
      map_route(4 + c, c, hart, c, identity + 5);
      void'(hart_push(c, OP_SET, hart, c, SEL_DELIVERY, 32'h1));
      void'(hart_push(c, OP_SET, hart, c, SEL_ENABLE + identity / 32, 32'hFFFF_FFFF));
      void'(hart_push(c, OP_SET, hart, c, SEL_ENABLE + (identity + 300) % 1024 / 32, 32'hFFFF_FFFF));
    end
    wait_quiet(8);
  endtask

  function automatic int race_identity(int c);
    case (c)
      0: return 7;
      1: return 200;
      2: return 450;
      default: return 900;
    endcase
  endfunction

  // R3: an MSI for the top identity at every offset around its claim
  task automatic claim_race(int c, int offset, output int actual, output bit again);
    int hart, x, y, claim_tag, msi_tag, f;
    logic [31:0] data;
    longint t0;
    hart = c * 3 + 1;
    x = race_identity(c);
    y = (offset % 2 == 0) ? x + 40 : x + 100;
    f = hart * FILES_PER_HART + c;
    void'(hart_push(c, OP_SET, hart, c, SEL_ENABLE + y / 32, 32'h1 << (y % 32)));
    void'(hart_push(c, OP_SET, hart, c, SEL_PENDING + x / 32, 32'h1 << (x % 32)));
    hart_do(c, OP_SET, hart, c, SEL_PENDING + y / 32, 32'h1 << (y % 32));

    // The earliest MSI goes out in the next cycle, once the file has settled
    delay_file(c, f, 1000);
    t0 = cycle + 13 + c;
    claim_tag = hart_push(c, OP_CLAIM, hart, c, 0, '0, 1'b1, t0 - 1);
    msi_tag = msi(1, c, t0 + offset - 1);
    hart_wait(claim_tag);
    wait_msi(msi_tag);
    tick(MSI_TO_IRQ_FLOOR);
    actual = int'(msi_aw_cycle[msi_tag] - req_cycle[claim_tag]);
    if (rsp_value[claim_tag] !== 32'(x)) fail($sformatf("cluster %0d: claim returned %0d, expected %0d", c, rsp_value[claim_tag], x));
    hart_read(c, hart, c, SEL_PENDING + x / 32, data);
    again = data[x % 32];

    // The model applied the MSI at its response; undo it when the claim absorbed it
    if (!again) model.clusters[c].file_of(hart, c).pending[x / 32][x % 32] = 1'b0;
    model.clusters[c].file_of(hart, c).reload();
    file_quiet[c][f] = cycle + HART_SETTLE;
    void'(hart_push(c, OP_READ, hart, c, SEL_TOPID));
    drain_file(c, hart, c);
  endtask

  task automatic claim_race_sweep(int c);
    int actual;
    bit again, seen_again;
    int first_again;
    seen_again = 1'b0;
    first_again = 99;
    for (int offset = -11; offset <= 6; offset++) begin
      claim_race(c, offset, actual, again);
      if (again && !seen_again) first_again = actual;
      if (!again && seen_again) fail($sformatf("cluster %0d: MSI %0d cycles after the claim was absorbed, an earlier one was not", c, actual));
      seen_again = seen_again || again;
      if (actual <= -11 && again) fail($sformatf("cluster %0d: MSI 11 cycles ahead of the claim was delivered again", c));
      if (actual >= 6 && !again) fail($sformatf("cluster %0d: MSI 6 cycles after the claim was lost", c));
    end
    $display("bench: cluster %0d MSIs from %0d cycles after the claim are delivered again", c, first_again);
  endtask

  // Second review: an indirect write or claim never loses another bit set by an MSI
  task automatic write_race(int c, int kind, int offset);
    int hart, x, j, op_tag, msi_tag, other;
    longint t0;
    hart = c * 3 + 1;
    x = race_identity(c);
    j = x + 5;
    other = x + 2;
    void'(hart_push(c, OP_CLEAR, hart, c, SEL_PENDING + x / 32, 32'hFFFF_FFFF));
    void'(hart_push(c, OP_SET, hart, c, SEL_PENDING + x / 32, 32'h1 << (x % 32)));
    hart_do(c, OP_READ, hart, c, SEL_TOPID);
    t0 = cycle + 12 + c;
    case (kind)
      0: op_tag = hart_push(c, OP_CLEAR, hart, c, SEL_PENDING + x / 32, 32'h1 << (x % 32), 1'b0, t0 - 1);
      1: op_tag = hart_push(c, OP_SET, hart, c, SEL_PENDING + x / 32, 32'h1 << (other % 32), 1'b0, t0 - 1);
      default: op_tag = hart_push(c, OP_CLAIM, hart, c, 0, '0, 1'b0, t0 - 1);
    endcase
    msi_tag = msi(1, 4 + c, t0 + offset - 1);
    hart_wait(op_tag);
    wait_msi(msi_tag);
    tick(MSI_TO_IRQ_FLOOR);
    void'(hart_push(c, OP_READ, hart, c, SEL_PENDING + x / 32));
    void'(hart_push(c, OP_READ, hart, c, SEL_TOPID));
    hart_do(c, OP_CLEAR, hart, c, SEL_PENDING + x / 32, 32'hFFFF_FFFF);
  endtask

  // Claims and MSIs in one bank of one partition take turns, so the claims keep
  // their rate while the MSI stream is limited by credits
  task automatic bank_share_setup();
    for (int p = 0; p < CLUSTERS; p++) begin
      map_route(8 + 2 * p, p, 8, 1, 148);
      map_route(9 + 2 * p, p, 8, 1, 20);
      for (int n = 0; n < 8; n++) begin
        for (int row = 0; row < 2; row++) begin
          void'(hart_push(p, OP_SET, 12 + n / 2, (n % 2) * 2, SEL_PENDING + 4 * row, 32'hE0));
          void'(hart_push(p, OP_SET, 12 + n / 2, (n % 2) * 2, SEL_ENABLE + 4 * row, 32'hE0));
        end
      end
    end
    wait_quiet(8);
  endtask

  task automatic bank_share(int p, int bank);
    int msi_tags [$];
    int claim_tags [$];
    longint first, last;
    int during;
    real msi_rate;

    for (int k = 0; k < 3; k++) begin
      for (int n = 0; n < 8; n++) claim_tags.push_back(hart_push(p, OP_CLAIM, 12 + n / 2, (n % 2) * 2));
    end
    for (int i = 0; i < 17; i++) msi_tags.push_back(msi(1, 8 + 2 * p + bank));
    wait_quiet(8);

    // Ingress buffers the AW handshakes, so the rate is taken from the write
    // responses, from the first MSI that waited for a credit to the last
    first = msi_b_cycle[msi_tags[9]];
    last = msi_b_cycle[msi_tags[16]];
    msi_rate = real'(last - first) / 7.0;
    during = 0;
    foreach (claim_tags[i]) begin
      if (rsp_cycle[claim_tags[i]] > first && rsp_cycle[claim_tags[i]] <= last) during++;
    end
    $display("bench: partition %0d bank %0d: %0.2f cycles per MSI, %0d claims answered in those %0d cycles",
             p, bank, msi_rate, during, last - first);
    if (msi_rate > CLUSTER_BOUND) fail($sformatf("partition %0d bank %0d: %0.2f cycles per MSI beside claims", p, bank, msi_rate));
    if (real'(during) < real'(last - first) / CLUSTER_BOUND - 2.0) begin
      fail($sformatf("partition %0d bank %0d: only %0d claims answered in %0d cycles of MSIs", p, bank, during, last - first));
    end
  endtask

  // Hart requests take every other turn of the bank that a burst of MSIs
  // needs, so each partition's MSI queue holds more than half its entries and
  // its pointers wrap. Eight MSI-table entries per partition set a pending bit
  // each, so a lost or repeated queue entry shows in the pending words.
  task automatic queue_depth();
    int identity;
    for (int p = 0; p < CLUSTERS; p++) begin
      for (int k = 0; k < 8; k++) begin
        identity = 130 + 13 * k;
        map_route(16 + 8 * p + k, p, 9, 1, identity);
        void'(hart_push(p, OP_SET, 9, 1, SEL_ENABLE + identity / 32, 32'h1 << (identity % 32)));
      end
      void'(hart_push(p, OP_SET, 9, 1, SEL_DELIVERY, 32'h1));
    end
    wait_quiet(8);

    // One partition at a time, because MSIs spread over all four would arrive
    // no faster than one bank drains them
    for (int p = 0; p < CLUSTERS; p++) begin
      for (int n = 0; n < 48; n++) void'(hart_push(p, OP_CLEAR, 12 + n % 4, (n / 4) % 2 * 2, SEL_PENDING + 0, 32'h1 << (n % 32)));
      for (int i = 0; i < 24; i++) void'(msi(1, 16 + 8 * p + i % 8));
      wait_quiet(0);
    end
    tick(MSI_SETTLE);
    for (int p = 0; p < CLUSTERS; p++) begin
      for (int k = 4; k < 7; k++) void'(hart_push(p, OP_READ, 9, 1, SEL_PENDING + k));
    end
    fork
      drain_file(0, 9, 1);
      drain_file(1, 9, 1);
      drain_file(2, 9, 1);
      drain_file(3, 9, 1);
    join
  endtask

  task automatic test_race();
    race_setup();
    fork
      claim_race_sweep(0);
      claim_race_sweep(1);
      claim_race_sweep(2);
      claim_race_sweep(3);
    join
    wait_quiet();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -10; offset <= 2; offset++) begin
        fork
          write_race(0, kind, offset);
          write_race(1, kind, offset);
          write_race(2, kind, offset);
          write_race(3, kind, offset);
        join
      end
    end
    wait_quiet(8);
    bank_share_setup();
    for (int p = 0; p < CLUSTERS; p++) begin
      bank_share(p, 0);
      bank_share(p, 1);
    end

    queue_depth();

    // Every credit has come back, so a table write leaves DRAINED set
    map_route(8, 0, 8, 1, 148);
    check_reg(ADDR_STATUS);
  endtask

  // ---------------------------------------------------------------------
  // Common set-up: 16 routes over all partitions and 4 notices

  task automatic basic_setup();
    set_doorbell(DOORBELL);
    program_device(1, 0, 64, 1);
    for (int i = 0; i < 16; i++) map_target(i, i % 4, (i * 7 + 2) % 16, (i / 4) % 4, 3 + i * 61);
    for (int i = 16; i < 20; i++) program_entry(i, msi_entry(1'b1, 1'b0, 12'h100 + i, i % 4, i % 16, 1, 40 + i));
    wait_quiet(8);
  endtask

  // Mark writes already in flight that read a table entry about to change
  function automatic void mark_alternative(int kind, int index, logic [38:0] value);
    alt_kind = kind;
    alt_index = index;
    alt_value = value;
    alt_seen_new = 1'b0;
    foreach (b_expect[i]) begin
      b_expect_t entry_expect;
      entry_expect = b_expect[i];
      if (!entry_expect.applied && !entry_expect.uncertain
          && ((kind == 2 && entry_expect.outcome.table_index == index) || (kind == 1 && entry_expect.outcome.device == index))) begin
        entry_expect.uncertain = 1'b1;
        entry_expect.alternative = entry_expect.outcome;
        if (kind == 2) begin
          entry_expect.alternative.kind = !value[38] ? MSI_REJECTED : value[37] ? MSI_ROUTED : MSI_NOTICE;
          entry_expect.alternative.identity = int'(value[9:0]);
          entry_expect.alternative.file = int'(value[11:10]);
          entry_expect.alternative.hart = int'(value[15:12]);
          entry_expect.alternative.cluster = int'(value[17:16]);
          entry_expect.alternative.notice = value[29:0];
        end else begin
          entry_expect.alternative.kind = (value[31:30] == 2'd1) ? entry_expect.outcome.kind : MSI_REJECTED;
        end
        entry_expect.uncertain = !same_outcome(entry_expect.outcome, entry_expect.alternative);
        if (entry_expect.uncertain) hold_outcome(entry_expect.alternative);
        b_expect[i] = entry_expect;
      end
    end
  endfunction

  task automatic wait_ready_after_reset(int held_tag);
    logic [31:0] status;
    logic [1:0] resp;
    longint start;
    start = cycle;
    forever begin
      capture_reg(ADDR_STATUS, status, resp);
      if (status[0]) break;
      if (cycle > start + SWEEP_CYCLES + 400) begin
        fail("STATUS.READY never set after a core reset");
        break;
      end
    end
    if (cycle < core_release_cycle + SWEEP_CYCLES) fail("STATUS.READY set before the sweep could end");
    model.ready = 1'b1;
    core_ready_seen = 1'b1;
    if (held_tag >= 0) begin
      hart_wait(held_tag);
      if (req_cycle[held_tag] <= core_release_cycle + PARTITION_SWEEP_CYCLES
          || req_cycle[held_tag] > core_release_cycle + PARTITION_SWEEP_CYCLES + 12) begin
        fail($sformatf("held hart request taken %0d cycles after reset release", req_cycle[held_tag] - core_release_cycle));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Core reset alone, in mid-traffic

  task automatic core_reset_round(int round);
    int ctl_tag, held_tag, wait_tag, status_tag;
    longint base;

    basic_setup();
    void'(msi(1, 16));
    void'(msi(1, 17 + round));
    hart_do(1, OP_SET, 14, 2, SEL_THRESHOLD, 32'h3);
    hart_do(2, OP_SET, 5, 3, SEL_PENDING + 4, 32'hF0);
    wait_quiet(8);

    // Traffic on every port
    base = cycle + 4;
    for (int i = 0; i < 60; i++) void'(msi(1, i % 16, base + i));
    for (int c = 0; c < CLUSTERS - 1; c++) begin
      for (int k = 0; k < 10; k++) void'(hart_push(c, k % 2 ? OP_READ : OP_CLAIM, 15, 3, SEL_TOPID));
    end
    tick(24);

    // A control request that needs the core side is in flight when the reset comes
    if (round == 0) ctl_tag = ctl_push(1'b0, cluster_address(1, cfg_file_word(14, 2, 1)));
    else ctl_tag = ctl_push(1'b1, msi_hi_address(3), 32'h0000_0040);
    while (!ctl_hs_cycle.exists(ctl_tag)) tick();
    tick(1);

    // A claim presented together with the reset must wait for the sweep
    held_tag = hart_push(3, OP_CLAIM, 2, 1, 0, '0, 1'b0, cycle + 1);
    want_rst_n = 1'b0;
    $display("bench: core reset from cycle %0d", cycle + 1);
    tick(2);
    status_tag = ctl_push(1'b0, ADDR_STATUS, '0, 4'hF, 1'b1);
    wait_tag = ctl_push(1'b0, cluster_address(1, cfg_file_word(14, 2, 1)));

    // Long enough that the partition read starts while the core side is still in reset
    tick(40);
    want_rst_n = 1'b1;
    ctl_wait(ctl_tag);
    if (ctl_resp[ctl_tag] !== RESP_SLVERR) fail("control request in flight at a core reset not answered with SLVERR");
    ctl_wait(status_tag);
    if (ctl_data[status_tag][0] !== 1'b0) fail("STATUS.READY set during a core reset");
    wait_ready_after_reset(held_tag);
    ctl_wait(wait_tag);
    if (ctl_resp_cycle[wait_tag] < core_release_cycle + SWEEP_CYCLES) fail("partition read answered before the sweep ended");
    wait_quiet();

    // Everything is back at its reset value
    check_reg(ADDR_STATUS);
    check_reg(ADDR_DOORBELL_LO);
    check_reg(ADDR_DOORBELL_HI);
    check_reg(ADDR_FORM_COUNT);
    check_reg(ADDR_REJECT_COUNT);
    check_reg(ADDR_NOTICE_POP);
    check_reg(device_address(1));
    check_reg(msi_lo_address(3));
    check_reg(msi_hi_address(3));
    check_reg(cluster_address(1, cfg_file_word(14, 2, 1)));
    for (int c = 0; c < CLUSTERS; c++) audit_file(c, (c * 7 + 2) % 16, c % 4);
    audit_file(2, 5, 3);
    wait_quiet(8);
  endtask

  // ---------------------------------------------------------------------
  // Register writes offered during a core reset

  // A full write of DOORBELL or a counter offered during a core reset is taken
  // into the slave and held there until the core side is up; the writes queued
  // behind it are offered once it is answered. The register written first
  // rotates over the trials, so each of the four is held once. Odd trials lead
  // with a partial-strobe write and a write of STATUS, which are answered
  // SLVERR during the reset.
  task automatic core_reset_write_trial(int trial);
    logic [19:0] order [4];
    logic [31:0] data [4];
    logic [31:0] low, high, value;
    logic [63:0] previous;
    int tags [4];
    int status_tag, partial_tag, read_only_tag, tag;
    int offset, hold, c, hart, identity;
    longint at;
    bit lead_errors;

    for (int k = 0; k < 4; k++) begin
      case ((trial + k) % 4)
        0: order[k] = ADDR_DOORBELL_LO;
        1: order[k] = ADDR_DOORBELL_HI;
        2: order[k] = ADDR_FORM_COUNT;
        default: order[k] = ADDR_REJECT_COUNT;
      endcase
    end
    low = $urandom;
    high = $urandom;
    for (int k = 0; k < 4; k++) begin
      if (order[k] == ADDR_DOORBELL_LO) data[k] = low;
      else if (order[k] == ADDR_DOORBELL_HI) data[k] = high;
      else data[k] = $urandom;
    end
    offset = $urandom_range(1, 6);
    hold = $urandom_range(20, 60);
    lead_errors = trial % 2;

    // A doorbell to be replaced, and both counters above zero
    previous = {$urandom, $urandom};
    set_doorbell(previous);
    program_device(7, 0, 0, 0);
    wait_quiet(8);
    void'(msi_push(previous ^ 64'h40, 7, 32'd0));
    void'(msi_push(previous, 7, 32'd1));
    void'(msi_push(previous, 7, 32'd2));
    wait_quiet(8);
    read_reg(ADDR_FORM_COUNT, value);
    if (value == 32'd0) fail("FORM_COUNT still 0 before the core reset");
    read_reg(ADDR_REJECT_COUNT, value);
    if (value == 32'd0) fail("REJECT_COUNT still 0 before the core reset");

    // Core reset, with the writes offered from offset cycles after it
    want_rst_n = 1'b0;
    tick();
    at = core_assert_cycle + offset;
    $display("bench: core reset at cycle %0d, register writes from +%0d, %0h first, release %0d cycles later",
             core_assert_cycle, offset, order[0], hold);
    if (lead_errors) begin
      partial_tag = ctl_push(1'b1, order[0], data[0], 4'(1 + $urandom_range(0, 13)), 1'b0, at);
      read_only_tag = ctl_push(1'b1, ADDR_STATUS, $urandom, 4'hF);
    end
    tags[0] = ctl_push(1'b1, order[0], data[0], 4'hF, 1'b0, at, $urandom_range(0, 2), $urandom_range(0, 2), 1'b1);
    status_tag = ctl_push(1'b0, ADDR_STATUS);
    for (int k = 1; k < 4; k++) tags[k] = ctl_push(1'b1, order[k], data[k]);

    // Release once the first register write is held
    while (!ctl_hs_cycle.exists(tags[0]) || cycle < at + hold) begin
      tick();
      if (cycle > at + 200) begin
        fail("register write offered during a core reset never taken");
        break;
      end
    end
    want_rst_n = 1'b1;
    tick();
    wait_ready_after_reset(-1);
    for (int k = 0; k < 4; k++) ctl_wait(tags[k]);
    ctl_wait(status_tag);

    // Errors are answered at once, during the reset
    if (lead_errors) begin
      int error_tags [2];
      error_tags = '{partial_tag, read_only_tag};
      foreach (error_tags[i]) begin
        tag = error_tags[i];
        ctl_wait(tag);
        if (ctl_resp[tag] !== RESP_SLVERR) fail("partial or read-only write during a core reset not answered SLVERR");
        if (ctl_resp_cycle[tag] >= core_release_cycle || ctl_resp_cycle[tag] > ctl_hs_cycle[tag] + 4) begin
          fail($sformatf("SLVERR write during a core reset answered %0d cycles after its handshake, %0d after the release",
                         ctl_resp_cycle[tag] - ctl_hs_cycle[tag], ctl_resp_cycle[tag] - core_release_cycle));
        end
      end
    end

    // The first write is held through the reset while STATUS is read
    if (!ctl_hs_cycle.exists(tags[0]) || ctl_hs_cycle[tags[0]] >= core_release_cycle) begin
      fail("first register write not taken during the core reset");
    end
    if (ctl_resp[status_tag] !== RESP_OKAY || ctl_data[status_tag][0] !== 1'b0) begin
      fail($sformatf("STATUS read during a core reset: rdata %0h rresp %0d", ctl_data[status_tag], ctl_resp[status_tag]));
    end
    if (ctl_resp_cycle[status_tag] >= core_release_cycle) fail("STATUS read behind a held write not answered during the core reset");
    for (int k = 0; k < 4; k++) begin
      if (ctl_resp[tags[k]] !== RESP_OKAY) fail($sformatf("write %0h offered during a core reset not answered OKAY", order[k]));
      if (ctl_resp_cycle[tags[k]] < core_release_cycle + CORE_UP_DELAY) begin
        fail($sformatf("write %0h offered during a core reset answered %0d cycles before the core side was up",
                       order[k], core_release_cycle + CORE_UP_DELAY - ctl_resp_cycle[tags[k]]));
      end
    end
    $display("bench: %0h taken %0d cycles after the core reset, STATUS answered at +%0d, write answered %0d cycles after the release",
             order[0], ctl_hs_cycle[tags[0]] - core_assert_cycle, ctl_resp_cycle[status_tag] - core_assert_cycle,
             ctl_resp_cycle[tags[0]] - core_release_cycle);

    // Each write took effect after the reset
    read_reg(ADDR_DOORBELL_LO, value);
    if (value !== low) fail($sformatf("DOORBELL_LO written during a core reset reads %0h, expected %0h", value, low));
    read_reg(ADDR_DOORBELL_HI, value);
    if (value !== high) fail($sformatf("DOORBELL_HI written during a core reset reads %0h, expected %0h", value, high));
    check_reg(ADDR_FORM_COUNT);
    check_reg(ADDR_REJECT_COUNT);

    // An MSI to the new doorbell is routed, one to the old one is malformed
    c = trial % CLUSTERS;
    hart = 3 + trial;
    identity = 200 + 37 * trial;
    program_device(2, 128, 4, 1);
    map_target(128, c, hart, 1, identity);
    wait_quiet(8);
    tag = msi_push({high, low}, 2, 32'd0);
    wait_msi(tag);
    if (msi_resp[tag] !== RESP_OKAY) fail("MSI to the doorbell written during a core reset not accepted");
    read_reg(ADDR_FORM_COUNT, value);
    if (value !== 32'd0) fail($sformatf("FORM_COUNT is %0d after an MSI to the doorbell written during a core reset", value));
    tag = msi_push(previous, 2, 32'd0);
    wait_msi(tag);
    if (msi_resp[tag] !== RESP_SLVERR) fail("MSI to the doorbell from before the core reset accepted");
    read_reg(ADDR_FORM_COUNT, value);
    if (value !== 32'd1) fail($sformatf("FORM_COUNT is %0d after one malformed MSI", value));
    wait_quiet(8);
  endtask

  task automatic core_reset_writes();
    for (int trial = 0; trial < 4; trial++) core_reset_write_trial(trial);
  endtask

  task automatic test_core_reset();
    core_reset_round(0);
    core_reset_writes();
    basic_setup();
    for (int i = 0; i < 16; i++) void'(msi(1, i));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------
  // Control reset alone, in mid-traffic

  task automatic test_ctl_reset();
    int pop_tag, hi_tag, read_tag, held_tag, tag;
    longint base, last_old, first_new, ready_cycle;
    logic [38:0] entry;

    basic_setup();
    void'(msi(1, 16));
    void'(msi(1, 17));
    wait_quiet();

    // A pop whose R handshake never happens pops nothing
    base = cycle + 4;
    for (int i = 0; i < 120; i++) void'(msi(1, i % 16, base + i));
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 12; k++) void'(hart_push(c, k % 3 == 0 ? OP_CLAIM : OP_READ, 15, 3, SEL_TOPID));
    end
    ctl_rready_mode = 2;
    pop_tag = ctl_push(1'b0, ADDR_NOTICE_POP);
    while (!ctl_resp_cycle.exists(pop_tag)) tick();
    tick(6);
    want_rst_ctl_n = 1'b0;
    tick(6);
    ctl_rready_mode = 0;
    want_rst_ctl_n = 1'b1;
    tick(2);
    if (!ctl_dropped.exists(pop_tag)) fail("pop in flight at a control reset was not dropped");
    check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_DOORBELL_LO);
    check_reg(ADDR_DOORBELL_HI);
    wait_quiet();
    check_reg(ADDR_NOTICE_POP);
    check_reg(ADDR_NOTICE_POP);

    // A request presented together with the reset is taken only afterwards
    while (last_ctl_edge == cycle) tick();
    held_tag = ctl_push(1'b0, device_address(1));
    want_rst_ctl_n = 1'b0;
    tick(8);
    want_rst_ctl_n = 1'b1;
    ctl_wait(held_tag);
    if (ctl_hs_cycle[held_tag] <= ctl_release_cycle) fail("request held across a control reset taken during the reset");
    while (last_ctl_edge == cycle) tick();
    held_tag = ctl_push(1'b1, ADDR_DOORBELL_HI, 32'h0C7B_0001);
    want_rst_ctl_n = 1'b0;
    tick(8);
    want_rst_ctl_n = 1'b1;
    ctl_wait(held_tag);
    if (ctl_hs_cycle[held_tag] <= ctl_release_cycle) fail("write held across a control reset taken during the reset");
    check_reg(ADDR_DOORBELL_HI);

    // A read taken while a write waits for bready is dropped by the reset, and
    // so is a write taken while a read waits for rready
    for (int round = 0; round < 2; round++) begin
      int first_tag, second_tag;
      if (round == 0) begin
        check_reg(ADDR_ID);
        ctl_bready_mode = 2;
        first_tag = ctl_push(1'b1, ADDR_DOORBELL_LO, 32'h0C7B_0002, 4'hF, 1'b0, 0, 0, 0, 1'b1);
        second_tag = ctl_push(1'b0, ADDR_DOORBELL_HI);
      end else begin
        write_reg(ADDR_DOORBELL_HI, 32'h0C7B_0003);
        ctl_rready_mode = 2;
        first_tag = ctl_push(1'b0, ADDR_DOORBELL_LO, '0, 4'hF, 1'b0, 0, 0, 0, 1'b1);
        second_tag = ctl_push(1'b1, ADDR_DOORBELL_LO, 32'h0C7B_0004);
      end
      while (!ctl_resp_cycle.exists(first_tag) || !ctl_hs_cycle.exists(second_tag)) tick();
      tick(6);
      want_rst_ctl_n = 1'b0;
      tick(6);
      ctl_bready_mode = 0;
      ctl_rready_mode = 0;
      want_rst_ctl_n = 1'b1;
      tick(2);
      if (!ctl_dropped.exists(first_tag) || !ctl_dropped.exists(second_tag)) fail("requests taken before a control reset were not dropped");
      tick(24);
      check_reg(ADDR_DOORBELL_LO);
      check_reg(ADDR_DOORBELL_HI);
    end
    set_doorbell(DOORBELL);

    // A table write delayed by full-rate ingress outlives a control reset
    map_target(20, 0, 9, 2, 77);
    wait_quiet(8);
    base = cycle + 4;
    for (int i = 0; i < 160; i++) void'(msi(1, (i % 4 == 0) ? 20 : i % 4, base + i));
    tick(40);
    entry = msi_entry(1'b0, 1'b1, 0, 0, 9, 2, 77);
    write_reg(msi_lo_address(20), entry[31:0]);
    mark_alternative(2, 20, entry);

    // A read taken with the write waits behind it and must not disturb the
    // write that the core side finishes after the reset
    check_reg(ADDR_ID);
    hi_tag = ctl_push(1'b1, msi_hi_address(20), {25'd0, entry[38:32]}, 4'hF, 1'b0, 0, 0, 0, 1'b1);
    read_tag = ctl_push(1'b0, msi_lo_address(21));
    while (!ctl_hs_cycle.exists(hi_tag)) tick();
    if (!ctl_hs_cycle.exists(read_tag)) fail("read not taken together with the table write");
    tick(2);
    want_rst_ctl_n = 1'b0;
    tick(4);
    want_rst_ctl_n = 1'b1;
    tag = ctl_push(1'b0, ADDR_ID);
    ctl_wait(tag);
    if (!ctl_dropped.exists(read_tag)) fail("read held at a control reset was not dropped");
    ready_cycle = ctl_hs_cycle[tag];
    wait_quiet();
    last_old = -1;
    first_new = -1;
    foreach (msi_final[t]) begin
      if (msi_final[t].table_index == 20 && msi_aw_cycle.exists(t) && msi_aw_cycle[t] > base) begin
        if (msi_final[t].kind == MSI_ROUTED && msi_aw_cycle[t] > last_old) last_old = msi_aw_cycle[t];
        if (msi_final[t].kind == MSI_REJECTED && (first_new < 0 || msi_aw_cycle[t] < first_new)) first_new = msi_aw_cycle[t];
      end
    end
    $display("bench: table write in flight at a control reset: last old read %0d, first new %0d, slave ready %0d",
             last_old, first_new, ready_cycle);
    if (first_new < 0) fail("table write taken before a control reset never completed");
    if (ready_cycle <= last_old) fail("control slave took a request before its old table write was done");
    alt_kind = 0;
    model.msi_table[20] = entry;
    check_reg(msi_lo_address(20));
    check_reg(msi_hi_address(20));
    check_reg(ADDR_REJECT_COUNT);
  endtask

  // ---------------------------------------------------------------------
  // Table writes against full-rate ingress

  task automatic full_rate_stream(int count, int first_entry, output longint stalls);
    longint base, stalls_before;
    stalls_before = aw_stall_cycles;
    base = cycle + 2;
    for (int i = 0; i < count; i++) void'(msi(1, first_entry + i % 4, base + i));
    while (aw_queue.size() != 0) tick();
    stalls = aw_stall_cycles - stalls_before;
  endtask

  task automatic test_tables();
    longint stalls_base, stalls, base;
    int tag, table_writes, slowest, latency_idle;
    logic [38:0] entry;

    set_doorbell(DOORBELL);
    program_device(1, 0, 64, 1);
    program_device(2, 16, 8, 1);
    for (int i = 0; i < 4; i++) map_target(i, i, 2 + i, i, 10 + 250 * i);
    for (int i = 4; i < 8; i++) map_target(i, i - 4, 6 + i, 3 - (i - 4), 20 + 200 * (i - 4));
    map_target(16, 1, 11, 1, 515);
    wait_quiet(8);

    // Idle latency of a table write
    tag = ctl_push(1'b1, device_address(100), device_entry(5, 6, 1));
    ctl_wait(tag);
    latency_idle = int'(ctl_resp_cycle[tag] - ctl_hs_cycle[tag]);

    // Ingress alone, then with table writes
    full_rate_stream(400, 0, stalls_base);
    wait_quiet(8);
    base = cycle;
    fork
      full_rate_stream(600, 0, stalls);
      begin
        tick(40);
        slowest = 0;
        table_writes = 0;
        for (int k = 0; k < 8; k++) begin
          tag = ctl_push(1'b1, device_address(100 + k), device_entry(k, 10 + k, 1));
          ctl_wait(tag);
          slowest = (ctl_resp_cycle[tag] - ctl_hs_cycle[tag] > slowest) ? int'(ctl_resp_cycle[tag] - ctl_hs_cycle[tag]) : slowest;
          write_reg(msi_lo_address(600 + k), 32'(msi_entry(1'b1, 1'b1, k, k % 4, k, 1, 100 + k)));
          tag = ctl_push(1'b1, msi_hi_address(600 + k), 32'h60);
          ctl_wait(tag);
          slowest = (ctl_resp_cycle[tag] - ctl_hs_cycle[tag] > slowest) ? int'(ctl_resp_cycle[tag] - ctl_hs_cycle[tag]) : slowest;
          table_writes += 2;
        end
      end
    join
    wait_quiet(8);
    $display("bench: table write %0d cycles idle, %0d at most under full-rate ingress; %0d ingress stalls for %0d table writes (%0d without)",
             latency_idle, slowest, stalls, table_writes, stalls_base);
    if (slowest > latency_idle + 16 + 2) fail("a table write waited more than 16 cycles for ingress");
    if (stalls > stalls_base + table_writes) fail("table writes took more than one ingress cycle each");
    if (stalls_base != 0) fail($sformatf("spread full-rate ingress stalled %0d times", stalls_base));
    for (int k = 0; k < 8; k++) begin
      check_reg(device_address(100 + k));
      check_reg(msi_lo_address(600 + k));
      check_reg(msi_hi_address(600 + k));
    end

    // An entry turned invalid mid-stream: every write before the change sees it valid
    entry = msi_entry(1'b0, 1'b1, 0, 0, 2, 0, 10);
    fork
      full_rate_stream(300, 0, stalls);
      begin
        tick(60);
        write_reg(msi_lo_address(0), entry[31:0]);
        mark_alternative(2, 0, entry);
        write_reg(msi_hi_address(0), {25'd0, entry[38:32]});
      end
    join
    wait_quiet(8);
    alt_kind = 0;
    if (!alt_seen_new) fail("no write saw the new entry");

    // And valid again with another identity
    entry = msi_entry(1'b1, 1'b1, 0, 0, 2, 0, 11);
    void'(hart_push(0, OP_SET, 2, 0, SEL_ENABLE + 0, 32'h1 << 11));
    fork
      full_rate_stream(300, 0, stalls);
      begin
        tick(60);
        write_reg(msi_lo_address(0), entry[31:0]);
        mark_alternative(2, 0, entry);
        write_reg(msi_hi_address(0), {25'd0, entry[38:32]});
      end
    join
    wait_quiet(8);
    alt_kind = 0;
    if (!alt_seen_new) fail("no write saw the valid entry again");

    // A staged low word alone changes nothing
    fork
      full_rate_stream(200, 0, stalls);
      begin
        tick(30);
        write_reg(msi_lo_address(1), 32'(msi_entry(1'b1, 1'b1, 0, 1, 3, 1, 999)));
      end
    join
    wait_quiet(8);
    void'(hart_push(1, OP_READ, 3, 1, SEL_PENDING + 999 / 32));
    void'(hart_push(1, OP_READ, 3, 1, SEL_PENDING + 260 / 32));
    write_reg(msi_hi_address(1), 32'h60);
    void'(msi(1, 1));
    wait_quiet();
    void'(hart_push(1, OP_READ, 3, 1, SEL_PENDING + 999 / 32));

    // A device turned off mid-stream
    fork
      begin
        base = cycle + 2;
        for (int i = 0; i < 200; i++) void'(msi(i % 2 ? 1 : 2, i % 2 ? i % 4 : 0, base + i));
        while (aw_queue.size() != 0) tick();
      end
      begin
        tick(50);
        mark_alternative(1, 2, {7'd0, device_entry(16, 8, 0)});
        write_reg(device_address(2), device_entry(16, 8, 0));
      end
    join
    wait_quiet(8);
    alt_kind = 0;
    if (!alt_seen_new) fail("no write saw the device turned off");
    check_reg(ADDR_REJECT_COUNT);
    for (int c = 0; c < CLUSTERS; c++) drain_file(c, 2 + c, c);
    drain_file(1, 11, 1);
  endtask

  // ---------------------------------------------------------------------
  // Latency

  // A claim with a second identity waiting, on the hart ports alone
  int worst_claim;

  task automatic claim_latency();
    int tag, c, hart, file, f, identity, second, latency;
    worst_claim = 0;
    for (int n = 0; n < 24; n++) begin
      c = (n + 1) % 4;
      hart = (n * 5 + 3) % 16;
      file = (n / 2) % 4;
      f = hart * FILES_PER_HART + file;
      identity = 128 * (n % 8) + 2 + n;
      case (n % 4)
        0: second = identity + 1;
        1: second = (identity + 256) % 1024;
        2: second = (identity + 128) % 1024;
        default: second = 1023;
      endcase
      if (second <= identity) second = 1023;
      void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + identity / 32, 32'h1 << (identity % 32)));
      void'(hart_push(c, OP_SET, hart, file, SEL_PENDING + second / 32, 32'h1 << (second % 32)));
      void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + identity / 32, 32'h1 << (identity % 32)));
      void'(hart_push(c, OP_SET, hart, file, SEL_ENABLE + second / 32, 32'h1 << (second % 32)));
      void'(hart_push(c, OP_SET, hart, file, SEL_DELIVERY, 32'h1));
      wait_hart_idle(c);
      if (s_irq[c][f] !== 1'b1) fail("line low before the claim");
      tag = hart_push(c, OP_CLAIM, hart, file);
      hart_wait(tag);
      tick(CLAIM_TO_TOP_BOUND);
      if (fall_cycle[c][f] <= req_cycle[tag] || fall_cycle[c][f] > req_cycle[tag] + 3) begin
        fail($sformatf("line did not drop for the claim (fell at %0d, claim at %0d)", fall_cycle[c][f], req_cycle[tag]));
      end else if (rise_cycle[c][f] <= fall_cycle[c][f]) begin
        fail("line did not return after the claim");
      end else begin
        latency = int'(rise_cycle[c][f] - req_cycle[tag]);
        if (latency > worst_claim) worst_claim = latency;
      end
      void'(hart_push(c, OP_READ, hart, file, SEL_TOPID));
      drain_file(c, hart, file);
    end
  endtask

  task automatic test_latency();
    int worst_msi, tag, c, hart, file, f, identity, latency;
    longint seen;

    set_doorbell(DOORBELL);
    program_device(1, 0, 64, 1);
    for (int n = 0; n < 32; n++) begin
      c = n % 4;
      hart = (n * 7 + n / 16) % 16;
      file = (n / 4) % 4;
      identity = 128 * (n % 8) + 1 + (n * 13) % 127;
      map_target(n, c, hart, file, identity);
    end
    wait_quiet(8);

    // An MSI to a quiet file
    worst_msi = 0;
    for (int n = 0; n < 24; n++) begin
      c = n % 4;
      hart = (n * 7 + n / 16) % 16;
      file = (n / 4) % 4;
      f = hart * FILES_PER_HART + file;
      tag = msi(1, n);
      wait_line(c, f, 1'b1, 40, seen);
      wait_msi(tag);
      latency = int'(seen - msi_aw_cycle[tag]);
      if (seen < 0) fail($sformatf("MSI %0d never raised its line", n));
      else if (latency < MSI_TO_IRQ_FLOOR) fail($sformatf("MSI %0d raised its line after %0d cycles, ahead of the pipeline", n, latency));
      else if (latency > worst_msi) worst_msi = latency;
      drain_file(c, hart, file);
    end

    if (overlapped != "latency") claim_latency();

    figure_int("msi_to_irq_cycles", worst_msi, MSI_TO_IRQ_BOUND);
    figure_int("claim_to_top_cycles", worst_claim, CLAIM_TO_TOP_BOUND);
  endtask

  // ---------------------------------------------------------------------
  // Random traffic that keeps MSIs and hart requests off each other's files


  function automatic bit file_free_for_msi(int c, int f);
    return hart_intent[c][f] == 0 && cycle >= hart_quiet[c][f];
  endfunction

  function automatic bit file_free_for_hart(int c, int f);
    return msi_intent[c][f] == 0 && cycle >= msi_quiet[c][f];
  endfunction

  function automatic int traffic_msi(int index, longint at = 0);
    logic [38:0] entry;
    int tag, f;
    entry = model.msi_table[index];
    f = int'(entry[15:12]) * FILES_PER_HART + int'(entry[11:10]);
    tag = msi(1, index, at);
    if (entry[37]) begin
      msi_intent[entry[17:16]][f]++;
      msi_target[tag] = int'(entry[17:16]) * FILES + f;
    end else begin
      notice_intent++;
      msi_target[tag] = -1;
    end
    return tag;
  endfunction

  function automatic void traffic_hart(int c, int f);
    int op, sel, pick;
    logic [31:0] mask;
    pick = $urandom_range(0, 99);
    op = OP_READ;
    sel = SEL_TOPID;
    mask = 32'h1 << $urandom_range(0, 31);
    if (pick < 40) op = OP_CLAIM;
    else if (pick < 55) sel = SEL_PENDING + $urandom_range(0, 31);
    else if (pick < 65) sel = SEL_ENABLE + $urandom_range(0, 31);
    else if (pick < 80) begin
      op = OP_SET;
      sel = SEL_PENDING + $urandom_range(0, 31);
    end else if (pick < 87) begin
      op = OP_CLEAR;
      sel = SEL_PENDING + $urandom_range(0, 31);
    end else if (pick < 94) begin
      op = OP_SET;
      sel = SEL_ENABLE + $urandom_range(0, 31);
      mask = 32'($urandom);
    end else if (pick < 97) begin
      op = OP_CLEAR;
      sel = SEL_ENABLE + $urandom_range(0, 31);
    end
    void'(hart_push(c, op, f / FILES_PER_HART, f % FILES_PER_HART, sel, mask));
  endfunction

  function automatic void traffic_ctl(int entries);
    int pick, c, f;
    pick = $urandom_range(0, 99);
    c = $urandom_range(0, 3);
    f = $urandom_range(0, FILES - 1);
    if (pick < 15) void'(ctl_push(1'b0, ADDR_STATUS));
    else if (pick < 22) void'(ctl_push(1'b0, device_address($urandom_range(0, 3))));
    else if (pick < 32) void'(ctl_push(1'b0, msi_lo_address($urandom_range(0, entries - 1))));
    else if (pick < 40) void'(ctl_push(1'b0, msi_hi_address($urandom_range(0, entries - 1))));
    else if (pick < 55) void'(ctl_push(1'b0, cluster_address(c, cfg_file_word(f / 4, f % 4, $urandom_range(0, 1)))));
    else if (pick < 70) void'(ctl_push(1'b1, cluster_address(c, cfg_file_word(f / 4, f % 4, 1)), $urandom_range(0, 1) ? 32'h0 : 32'($urandom_range(1, 1023))));
    else if (pick < 75) void'(ctl_push(1'b1, cluster_address(c, cfg_file_word(f / 4, f % 4, 0)), 32'($urandom_range(0, 1))));
    else if (pick < 85 && notice_intent == 0 && model.notices.size() != 0) void'(ctl_push(1'b0, ADDR_NOTICE_POP));
    else if (pick < 90) void'(ctl_push(1'b0, ADDR_REJECT_COUNT));
    else void'(ctl_push(1'b0, ADDR_ID));
  endfunction

  // Entries 0 to entries-1 of device 1 are in use
  task automatic traffic(int cycles, int msi_percent, int hart_percent, int ctl_percent, int entries);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if ($urandom_range(0, 99) < msi_percent && aw_queue.size() < 4) begin
        int index;
        logic [38:0] entry;
        index = $urandom_range(0, entries - 1);
        entry = model.msi_table[index];
        if (entry[37] ? file_free_for_msi(int'(entry[17:16]), int'(entry[15:12]) * FILES_PER_HART + int'(entry[11:10]))
                      : (model.notices.size() + notice_intent < 24 && !rd_active && ctl_queue.size() == 0)) begin
          void'(traffic_msi(index));
        end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if ($urandom_range(0, 99) < hart_percent && req_queue[c].size() < 3) begin
          int f;
          f = $urandom_range(0, FILES - 1);
          if (file_free_for_hart(c, f)) traffic_hart(c, f);
        end
      end
      if ($urandom_range(0, 99) < ctl_percent && ctl_queue.size() == 0 && !wr_active && !rd_active) traffic_ctl(entries);
      tick();
    end
  endtask

  task automatic traffic_setup(int entries);
    set_doorbell(DOORBELL);
    program_device(1, 0, 256, 1);
    for (int i = 0; i < entries; i++) begin
      int c, hart, file, identity;
      c = i % 4;
      hart = $urandom_range(0, 15);
      file = $urandom_range(0, 3);
      identity = $urandom_range(1, 1023);
      if (i % 9 == 8) program_entry(i, msi_entry(1'b1, 1'b0, $urandom_range(0, 4095), c, hart, file, identity));
      else map_target(i, c, hart, file, identity);
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 16; k++) begin
        void'(hart_push(c, OP_SET, $urandom_range(0, 15), $urandom_range(0, 3), SEL_ENABLE + $urandom_range(0, 31), 32'($urandom)));
        void'(hart_push(c, OP_SET, k, $urandom_range(0, 3), SEL_DELIVERY, 32'h1));
      end
    end
    wait_quiet(8);
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload: R1 on every partition, spread ingress, then mixed traffic

  task automatic one_bank_partition(int p, output real msi_rate, output real claim_rate);
    int msi_tags [$];
    int claim_tags [$];
    int first_limited;
    longint first, last;

    // Claims rotate over the 32 files of bank 0 so that no claim waits on a busy file
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 32; n++) claim_tags.push_back(hart_push(p, OP_CLAIM, n / 2, (n % 2) * 2));
    end
    for (int i = 0; i < 128; i++) msi_tags.push_back(msi(1, p * 16 + i % 16));
    wait_quiet(8);

    first_limited = -1;
    for (int i = 1; i < msi_tags.size(); i++) begin
      if (msi_aw_cycle[msi_tags[i]] - msi_aw_cycle[msi_tags[i - 1]] > 1) begin
        first_limited = i - 1;
        break;
      end
    end
    if (first_limited < 0) first_limited = 0;
    first = msi_aw_cycle[msi_tags[first_limited]];
    last = msi_aw_cycle[msi_tags[msi_tags.size() - 1]];
    msi_rate = real'(last - first) / real'(msi_tags.size() - 1 - first_limited);
    first = rsp_cycle[claim_tags[0]];
    last = rsp_cycle[claim_tags[claim_tags.size() - 1]];
    claim_rate = real'(last - first) / real'(claim_tags.size() - 1);
    $display("bench: partition %0d in one bank: %0.3f cycles per MSI, %0.3f per claim", p, msi_rate, claim_rate);
  endtask

  // Claim targets in files 0 and 2, and MSI targets in files 1 and 3
  task automatic workload_files();
    for (int part = 0; part < CLUSTERS; part++) begin
      for (int n = 0; n < 32; n++) begin
        for (int r = 0; r < 4; r++) begin
          int identity;
          identity = 256 * r + 1 + (n * 3 + part) % 100;
          void'(hart_push(part, OP_SET, n / 2, (n % 2) * 2, SEL_PENDING + identity / 32, 32'h1 << (identity % 32)));
          void'(hart_push(part, OP_SET, n / 2, (n % 2) * 2, SEL_ENABLE + identity / 32, 32'hFFFF_FFFF));
        end
        void'(hart_push(part, OP_SET, n / 2, (n % 2) * 2, SEL_DELIVERY, 32'h1));
        void'(hart_push(part, OP_SET, n / 2, 1 + (n % 2) * 2, SEL_ENABLE + 4 * (1 + 2 * ((n / 2) % 4)), 32'hFFFF_FFFF));
        void'(hart_push(part, OP_SET, n / 2, 1 + (n % 2) * 2, SEL_DELIVERY, 32'h1));
      end
    end
    for (int part = 0; part < CLUSTERS; part++) wait_hart_idle(part);
  endtask

  task automatic test_workload();
    real msi_rate, claim_rate, worst_msi, worst_claim, ingress;
    int tags [$];
    longint first, last;

    set_doorbell(DOORBELL);
    program_device(1, 0, 256, 1);

    // MSIs of partition p go to files 1 and 3 in odd rows, claims to files 0 and 2
    // in even rows: bank = row[0] ^ file[0] is 0 for both
    for (int p = 0; p < CLUSTERS; p++) begin
      for (int k = 0; k < 16; k++) begin
        map_route(p * 16 + k, p, k, (k % 2) ? 3 : 1, 128 * (1 + 2 * (k % 4)) + 3 + k * 5);
      end
    end
    if (overlapped != "workload") workload_files();
    wait_quiet(8);

    worst_msi = 0.0;
    worst_claim = 0.0;
    for (int p = 0; p < CLUSTERS; p++) begin
      one_bank_partition(p, msi_rate, claim_rate);
      if (msi_rate > worst_msi) worst_msi = msi_rate;
      if (claim_rate > worst_claim) worst_claim = claim_rate;
    end

    // Ingress spread over all partitions with bready held high
    first = cycle + 2;
    for (int i = 0; i < 400; i++) tags.push_back(msi(1, (i % 4) * 16 + (i / 4) % 16, first));
    wait_quiet(8);
    first = msi_aw_cycle[tags[0]];
    last = msi_aw_cycle[tags[tags.size() - 1]];
    ingress = real'(last - first) / real'(tags.size() - 1);

    figure_real("ingress_cycles_per_msi", ingress, INGRESS_BOUND);
    figure_real("cluster_cycles_per_msi", worst_msi, CLUSTER_BOUND);
    figure_real("cluster_cycles_per_claim", worst_claim, CLUSTER_BOUND);

    // Mixed traffic for activity
    for (int p = 0; p < CLUSTERS; p++) begin
      for (int n = 0; n < 32; n++) void'(hart_push(p, OP_SET, n / 2, (n % 2) * 2, SEL_PENDING + n, 32'h0101_0101 << (n % 8)));
    end
    wait_quiet(8);
    traffic(2000, 70, 30, 40, 64);
  endtask

  task automatic test_random();
    traffic_setup(72);
    for (int phase = 0; phase < 4; phase++) begin
      b_ready_mode = phase % 2;
      ctl_bready_mode = phase % 2;
      ctl_rready_mode = (phase / 2) % 2;
      for (int c = 0; c < CLUSTERS; c++) rsp_ready_mode[c] = (phase + c) % 2;
      traffic(1000, 60 - 10 * phase, 20 + 10 * phase, 30, 72);
    end
    b_ready_mode = 0;
    ctl_bready_mode = 0;
    ctl_rready_mode = 0;
    for (int c = 0; c < CLUSTERS; c++) rsp_ready_mode[c] = 0;
    wait_quiet();
    while (model.notices.size() != 0) check_reg(ADDR_NOTICE_POP);
    for (int c = 0; c < CLUSTERS; c++) begin
      audit_file(c, seed % 16, c);
      audit_file(c, (seed + 5) % 16, 3 - c);
    end
  endtask

  // ---------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "files";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 60000;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    void'($urandom(seed));
    @(cycle_start);
    startup();

    // A run may name several tests, separated by commas
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          $display("bench: test %s from cycle %0d", name, cycle);
          case (name)
            "translate": test_translate();
            "notice": test_notice();
            "files": test_files();
            "race": test_race();
            "core_reset": test_core_reset();
            "ctl_reset": test_ctl_reset();
            "tables": test_tables();
            "latency": test_latency();
            "workload": test_workload();
            "random": test_random();
            default: fail($sformatf("unknown test %s", name));
          endcase
          wait_quiet(8);
          name = "";
        end else begin
          name = {name, string'(test_name[i])};
        end
      end
    end
    finish_run();
  end


endmodule
