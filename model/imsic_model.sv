// Reference model of imsic_top at the level of transactions
package imsic_model_pkg;

  localparam int GUEST_FILES = 3;
  localparam int CLUSTERS = 4;
  localparam int HARTS = 16;
  localparam int FILES_PER_HART = 4;
  localparam int FILES = HARTS * FILES_PER_HART;
  localparam int WORDS = 32;
  localparam int DEVICES = 256;
  localparam int MSI_ENTRIES = 2048;
  localparam int NOTICE_DEPTH = 32;
  localparam int RESPONSE_DEPTH = 8;
  localparam int SWEEP_CYCLES = 2048;
  localparam int PARTITION_SWEEP_CYCLES = 256;

  localparam logic [31:0] ID_VALUE = 32'h494D_5300 + GUEST_FILES;

  // Control-port map
  localparam logic [19:0] ADDR_ID           = 20'h00000;
  localparam logic [19:0] ADDR_STATUS       = 20'h00004;
  localparam logic [19:0] ADDR_DOORBELL_LO  = 20'h00008;
  localparam logic [19:0] ADDR_DOORBELL_HI  = 20'h0000C;
  localparam logic [19:0] ADDR_NOTICE_POP   = 20'h00010;
  localparam logic [19:0] ADDR_FORM_COUNT   = 20'h00014;
  localparam logic [19:0] ADDR_REJECT_COUNT = 20'h00018;
  localparam logic [19:0] ADDR_DEVICE       = 20'h08000;
  localparam logic [19:0] ADDR_MSI          = 20'h10000;
  localparam logic [19:0] ADDR_CLUSTER      = 20'h40000;

  // Hart operations and selects
  localparam int OP_CLAIM = 0;
  localparam int OP_READ  = 1;
  localparam int OP_SET   = 2;
  localparam int OP_CLEAR = 3;

  localparam int SEL_DELIVERY  = 8'h00;
  localparam int SEL_THRESHOLD = 8'h01;
  localparam int SEL_TOPID     = 8'h02;
  localparam int SEL_PENDING   = 8'h40;
  localparam int SEL_ENABLE    = 8'h60;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum int {
    MSI_MALFORMED,
    MSI_REJECTED,
    MSI_ROUTED,
    MSI_NOTICE
  } msi_kind_e;

  typedef struct {
    msi_kind_e   kind;
    int          device;
    int          table_index;
    int          cluster;
    int          hart;
    int          file;
    int          identity;
    logic [29:0] notice;
  } msi_outcome_t;

  // Address helpers
  function automatic logic [19:0] device_address(int device);
    return ADDR_DEVICE + 20'(4 * device);
  endfunction

  function automatic logic [19:0] msi_lo_address(int index);
    return ADDR_MSI + 20'(8 * index);
  endfunction

  function automatic logic [19:0] msi_hi_address(int index);
    return ADDR_MSI + 20'(8 * index + 4);
  endfunction

  function automatic logic [9:0] cfg_file_word(int hart, int file, int register);
    return {2'b00, 4'(hart), 2'(file), 2'(register)};
  endfunction

  function automatic logic [19:0] cluster_address(int cluster, logic [9:0] word);
    return ADDR_CLUSTER + 20'(32'h1000 * cluster) + 20'({word, 2'b00});
  endfunction

  function automatic logic [31:0] device_entry(int base, int size, int mode);
    return {2'(mode), 7'd0, 12'(size), 11'(base)};
  endfunction

  function automatic logic [38:0] msi_entry(bit valid, bit resident, int guest, int cluster,
                                            int hart, int file, int identity);
    return {valid, resident, 7'd0, 12'(guest), 2'(cluster), 4'(hart), 2'(file), 10'(identity)};
  endfunction

  // One interrupt file
  class interrupt_file;
    bit [31:0] pending[WORDS];
    bit [31:0] enable[WORDS];
    bit        delivery;
    bit [9:0]  threshold;
    int        top;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (pending[k]) begin
        pending[k] = '0;
        enable[k] = '0;
      end
      delivery = 1'b0;
      threshold = '0;
      top = 0;
    endfunction

    function void reload();
      top = 0;
      for (int k = 0; k < WORDS; k++) begin
        bit [31:0] both;
        both = pending[k] & enable[k];
        if (both != 0) begin
          for (int b = 0; b < 32; b++) begin
            if (both[b]) begin
              top = 32 * k + b;
              return;
            end
          end
        end
      end
    endfunction

    function bit is_pending(int identity);
      return pending[identity / 32][identity % 32];
    endfunction

    function bit is_enabled(int identity);
      return enable[identity / 32][identity % 32];
    endfunction

    function void set_pending(int identity);
      if (identity == 0) return;
      pending[identity / 32][identity % 32] = 1'b1;
      reload();
    endfunction

    function bit line();
      return top != 0 && delivery && (threshold == 0 || int'(threshold) > top);
    endfunction

    function int claim();
      int identity;
      identity = top;
      if (identity != 0) begin
        pending[identity / 32][identity % 32] = 1'b0;
        reload();
      end
      return identity;
    endfunction

    // Indirect access; returns the error flag
    function bit indirect(int op, int sel, bit [31:0] wdata, output bit [31:0] data);
      data = '0;
      if (op == OP_CLAIM) begin
        data = 32'(claim());
        return 1'b0;
      end

      if (sel == SEL_DELIVERY) begin
        if (op == OP_READ) data = {31'd0, delivery};
        else if (op == OP_SET) delivery = delivery | wdata[0];
        else delivery = delivery & ~wdata[0];
        return 1'b0;
      end

      if (sel == SEL_THRESHOLD) begin
        if (op == OP_READ) data = {22'd0, threshold};
        else if (op == OP_SET) threshold = threshold | wdata[9:0];
        else threshold = threshold & ~wdata[9:0];
        return 1'b0;
      end

      if (sel == SEL_TOPID) begin
        if (op == OP_READ) begin
          data = 32'(top);
          return 1'b0;
        end
        return 1'b1;
      end

      if (sel >= SEL_PENDING && sel < SEL_PENDING + WORDS) begin
        int k;
        k = sel - SEL_PENDING;
        if (op == OP_READ) begin
          data = pending[k];
        end else begin
          if (op == OP_SET) pending[k] = pending[k] | wdata;
          else pending[k] = pending[k] & ~wdata;
          pending[0][0] = 1'b0;
          reload();
        end
        return 1'b0;
      end

      if (sel >= SEL_ENABLE && sel < SEL_ENABLE + WORDS) begin
        int k;
        k = sel - SEL_ENABLE;
        if (op == OP_READ) begin
          data = enable[k];
        end else begin
          if (op == OP_SET) enable[k] = enable[k] | wdata;
          else enable[k] = enable[k] & ~wdata;
          reload();
        end
        return 1'b0;
      end

      return 1'b1;
    endfunction
  endclass

  // One partition: its files and configuration map
  class cluster_model;
    interrupt_file files[FILES];

    function new();
      foreach (files[i]) files[i] = new();
    endfunction

    function void clear();
      foreach (files[i]) files[i].clear();
    endfunction

    function interrupt_file file_of(int hart, int file);
      return files[FILES_PER_HART * hart + file];
    endfunction

    function bit hart_access(int op, int hart, int file, int sel, bit [31:0] wdata,
                             output bit [31:0] data);
      data = '0;
      if (file > GUEST_FILES) return 1'b1;
      return file_of(hart, file).indirect(op, sel, wdata, data);
    endfunction

    function bit cfg_access(bit write, logic [9:0] word, bit [31:0] wdata, output bit [31:0] data);
      interrupt_file target;
      data = '0;
      if (word[9:8] != 2'b00) return 1'b1;
      if (int'(word[3:2]) > GUEST_FILES) return 1'b1;
      target = file_of(int'(word[7:4]), int'(word[3:2]));
      case (word[1:0])
        2'd0: begin
          if (write) target.delivery = wdata[0];
          else data = {31'd0, target.delivery};
          return 1'b0;
        end
        2'd1: begin
          if (write) target.threshold = wdata[9:0];
          else data = {22'd0, target.threshold};
          return 1'b0;
        end
        2'd2: begin
          if (write) return 1'b1;
          data = 32'(target.top);
          return 1'b0;
        end
        default: return 1'b1;
      endcase
    endfunction

    // A hart request and a control request on one file's registers, in the
    // order in which the partition serves them. The hart goes first when it is
    // taken no later than the control request, so a control write keeps its value.
    function void meet(bit hart_first, int op, int hart, int file, int sel, bit [31:0] mask,
                       bit write, logic [9:0] word, bit [31:0] wdata,
                       output bit [31:0] hart_data, output bit hart_error,
                       output bit [31:0] cfg_data, output bit cfg_error);
      if (hart_first) begin
        hart_error = hart_access(op, hart, file, sel, mask, hart_data);
        cfg_error = cfg_access(write, word, wdata, cfg_data);
      end else begin
        cfg_error = cfg_access(write, word, wdata, cfg_data);
        hart_error = hart_access(op, hart, file, sel, mask, hart_data);
      end
    endfunction

    function bit [63:0] lines();
      bit [63:0] value;
      foreach (files[i]) value[i] = files[i].line();
      return value;
    endfunction
  endclass

  // The whole block
  class imsic_model;
    bit [31:0]   device_table[DEVICES];
    bit [38:0]   msi_table[MSI_ENTRIES];
    bit [31:0]   staging;
    bit [63:0]   doorbell;
    bit [31:0]   form_count;
    bit [31:0]   reject_count;
    bit [29:0]   notices[$];
    bit          ready;
    bit          drained;
    bit          core_up;
    cluster_model clusters[CLUSTERS];

    function new();
      foreach (clusters[c]) clusters[c] = new();
      core_reset();
    endfunction

    function void core_reset();
      staging = '0;
      foreach (device_table[d]) device_table[d] = '0;
      foreach (msi_table[i]) msi_table[i] = '0;
      doorbell = '0;
      form_count = '0;
      reject_count = '0;
      notices.delete();
      ready = 1'b0;
      drained = 1'b1;
      core_up = 1'b0;
      foreach (clusters[c]) clusters[c].clear();
    endfunction

    function void count_form();
      if (form_count != 32'hFFFF_FFFF) form_count++;
    endfunction

    function void count_reject();
      if (reject_count != 32'hFFFF_FFFF) reject_count++;
    endfunction

    // Classify a complete write; no state changes here
    function msi_outcome_t translate(logic [63:0] awaddr, int awlen, int awsize, int awuser,
                                     logic [31:0] wdata, logic [3:0] wstrb, logic wlast);
      msi_outcome_t outcome;
      bit [31:0] device;
      bit [38:0] entry;
      longint index;

      outcome.kind = MSI_MALFORMED;
      outcome.device = awuser;
      outcome.table_index = -1;
      outcome.cluster = 0;
      outcome.hart = 0;
      outcome.file = 0;
      outcome.identity = 0;
      outcome.notice = '0;

      if (awaddr != doorbell || awlen != 0 || awsize != 2 || wstrb != 4'hF || wlast !== 1'b1) begin
        return outcome;
      end

      outcome.kind = MSI_REJECTED;
      device = device_table[awuser];
      if (device[31:30] != 2'd1) return outcome;
      if (longint'(wdata) >= longint'(device[22:11])) return outcome;
      index = longint'(device[10:0]) + longint'(wdata);
      if (index > MSI_ENTRIES - 1) return outcome;
      outcome.table_index = int'(index);
      entry = msi_table[index];
      if (!entry[38]) return outcome;
      if (entry[9:0] == 0) return outcome;
      if (int'(entry[11:10]) > GUEST_FILES) return outcome;

      outcome.cluster = int'(entry[17:16]);
      outcome.hart = int'(entry[15:12]);
      outcome.file = int'(entry[11:10]);
      outcome.identity = int'(entry[9:0]);
      outcome.notice = entry[29:0];
      outcome.kind = entry[37] ? MSI_ROUTED : MSI_NOTICE;
      return outcome;
    endfunction

    // Apply an outcome once the write has been answered
    function void apply(msi_outcome_t outcome);
      case (outcome.kind)
        MSI_MALFORMED: count_form();
        MSI_REJECTED: count_reject();
        MSI_ROUTED: clusters[outcome.cluster].file_of(outcome.hart, outcome.file).set_pending(outcome.identity);
        MSI_NOTICE: notices.push_back(outcome.notice);
      endcase
    endfunction

    static function logic [1:0] response_of(msi_outcome_t outcome);
      return (outcome.kind == MSI_ROUTED || outcome.kind == MSI_NOTICE) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    function bit [31:0] status();
      return {18'd0, 6'(notices.size()), 5'd0, notices.size() != 0, drained, ready};
    endfunction

    // A full write of DOORBELL or a counter is held in the slave while the
    // core side is in reset. It takes effect and is answered once the core
    // side is up, so no answer to it is due before then.
    static function bit waits_for_core_up(logic [19:0] address, logic [3:0] wstrb);
      logic [19:0] word;
      word = {address[19:2], 2'b00};
      return wstrb == 4'hF && (word == ADDR_DOORBELL_LO || word == ADDR_DOORBELL_HI
                               || word == ADDR_FORM_COUNT || word == ADDR_REJECT_COUNT);
    endfunction

    function bit write_answer_due(logic [19:0] address, logic [3:0] wstrb);
      return core_up || !waits_for_core_up(address, wstrb);
    endfunction

    // Control-port write; returns the response
    function logic [1:0] ctl_write(logic [19:0] address, logic [31:0] wdata, logic [3:0] wstrb);
      logic [19:0] word;
      word = {address[19:2], 2'b00};
      if (wstrb != 4'hF) return RESP_SLVERR;

      case (word)
        ADDR_ID, ADDR_STATUS, ADDR_NOTICE_POP: return RESP_SLVERR;
        ADDR_DOORBELL_LO: begin
          doorbell[31:0] = wdata;
          return RESP_OKAY;
        end
        ADDR_DOORBELL_HI: begin
          doorbell[63:32] = wdata;
          return RESP_OKAY;
        end
        ADDR_FORM_COUNT: begin
          form_count = '0;
          return RESP_OKAY;
        end
        ADDR_REJECT_COUNT: begin
          reject_count = '0;
          return RESP_OKAY;
        end
        default: ;
      endcase

      if (word >= ADDR_DEVICE && word < ADDR_DEVICE + 4 * DEVICES) begin
        device_table[(word - ADDR_DEVICE) / 4] = wdata & 32'hC07F_FFFF;
        return RESP_OKAY;
      end

      if (word >= ADDR_MSI && word < ADDR_MSI + 8 * MSI_ENTRIES) begin
        int index;
        index = (word - ADDR_MSI) / 8;
        if (word[2] == 1'b0) begin
          staging = wdata;
        end else begin
          msi_table[index] = {wdata[6:0], staging} & 39'h60_3FFF_FFFF;
        end
        return RESP_OKAY;
      end

      if (word >= ADDR_CLUSTER && word < ADDR_CLUSTER + 20'h4000) begin
        bit [31:0] unused;
        int cluster;
        cluster = (word - ADDR_CLUSTER) / 20'h1000;
        if (clusters[cluster].cfg_access(1'b1, word[11:2], wdata, unused)) return RESP_SLVERR;
        return RESP_OKAY;
      end

      return RESP_SLVERR;
    endfunction

    // Control-port read without its side effect; the pop is applied at the R handshake
    function logic [1:0] ctl_read(logic [19:0] address, output logic [31:0] data);
      logic [19:0] word;
      word = {address[19:2], 2'b00};
      data = '0;

      case (word)
        ADDR_ID: begin
          data = ID_VALUE;
          return RESP_OKAY;
        end
        ADDR_STATUS: begin
          data = status();
          return RESP_OKAY;
        end
        ADDR_DOORBELL_LO: begin
          data = doorbell[31:0];
          return RESP_OKAY;
        end
        ADDR_DOORBELL_HI: begin
          data = doorbell[63:32];
          return RESP_OKAY;
        end
        ADDR_NOTICE_POP: begin
          if (notices.size() != 0) data = {1'b1, 1'b0, notices[0]};
          return RESP_OKAY;
        end
        ADDR_FORM_COUNT: begin
          data = form_count;
          return RESP_OKAY;
        end
        ADDR_REJECT_COUNT: begin
          data = reject_count;
          return RESP_OKAY;
        end
        default: ;
      endcase

      if (word >= ADDR_DEVICE && word < ADDR_DEVICE + 4 * DEVICES) begin
        data = device_table[(word - ADDR_DEVICE) / 4];
        return RESP_OKAY;
      end

      if (word >= ADDR_MSI && word < ADDR_MSI + 8 * MSI_ENTRIES) begin
        bit [38:0] entry;
        entry = msi_table[(word - ADDR_MSI) / 8];
        if (word[2] == 1'b0) data = entry[31:0];
        else data = {25'd0, entry[38:32]};
        return RESP_OKAY;
      end

      if (word >= ADDR_CLUSTER && word < ADDR_CLUSTER + 20'h4000) begin
        int cluster;
        cluster = (word - ADDR_CLUSTER) / 20'h1000;
        if (clusters[cluster].cfg_access(1'b0, word[11:2], '0, data)) begin
          data = '0;
          return RESP_SLVERR;
        end
        return RESP_OKAY;
      end

      return RESP_SLVERR;
    endfunction

    function void ctl_read_done(logic [19:0] address);
      if ({address[19:2], 2'b00} == ADDR_NOTICE_POP && notices.size() != 0) begin
        void'(notices.pop_front());
      end
    endfunction

    // An access that needs the core side waits for the sweep
    static function bit needs_core(logic [19:0] address);
      logic [19:0] word;
      word = {address[19:2], 2'b00};
      return (word >= ADDR_DEVICE && word < ADDR_DEVICE + 4 * DEVICES)
          || (word >= ADDR_MSI && word < ADDR_MSI + 8 * MSI_ENTRIES)
          || (word >= ADDR_CLUSTER && word < ADDR_CLUSTER + 20'h4000);
    endfunction
  endclass

endpackage
