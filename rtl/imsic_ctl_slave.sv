// AXI4-Lite control slave on ctl_clk. It holds one read and one write at the
// channel registers and serves them one at a time. ID, STATUS, DOORBELL and the
// counters are answered from core-side state at once, except that a write of
// DOORBELL or a counter waits while the core side is in reset. Table and
// partition accesses go to the core side as a request that the core answers
// later.
module imsic_ctl_slave
  import imsic_pkg::*;
(
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  // Bits 1:0 of both addresses are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] ctl_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  output logic [1:0]  ctl_bresp,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] ctl_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,

  input  logic        core_up,
  input  logic        core_busy,
  input  logic        core_rsp_valid,
  input  logic [31:0] core_rsp_data,
  input  logic        core_rsp_error,
  output logic        core_request,
  output logic        core_write,
  output logic [19:2] core_addr,
  output logic [31:0] core_wdata,
  output logic        doorbell_lo_write,
  output logic        doorbell_hi_write,
  output logic        form_clear,
  output logic        reject_clear,
  output logic        notice_pop,

  input  logic        ready,
  input  logic        drained,
  input  logic        notice_valid,
  input  logic [5:0]  notice_count,
  input  logic [29:0] notice_entry,
  input  logic [63:0] doorbell,
  input  logic [31:0] form_count,
  input  logic [31:0] reject_count
);

  localparam logic [31:0] ID_VALUE = 32'h494D_5300 + 32'(GUEST_FILES);

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_STATUS = 3'd1;
  localparam logic [2:0] WORD_DOORBELL_LO = 3'd2;
  localparam logic [2:0] WORD_DOORBELL_HI = 3'd3;
  localparam logic [2:0] WORD_NOTICE_POP = 3'd4;
  localparam logic [2:0] WORD_FORM_COUNT = 3'd5;
  localparam logic [2:0] WORD_REJECT_COUNT = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND
  } state_e;

  state_e      state;

  logic        arready_q;
  logic        awready_q;
  logic        wready_q;
  logic        ar_take;
  logic        aw_take;
  logic        w_take;
  logic        ar_held;
  logic [19:2] ar_addr;
  logic        aw_held;
  logic [19:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_strobe_full;
  logic        ar_held_next;
  logic        aw_held_next;
  logic        w_held_next;
  logic        last_was_write;

  logic [2:0]  aw_word;
  logic        write_waits;
  logic        pick_write;
  logic        pick_read;
  logic        start;
  logic [19:2] addr;
  logic [2:0]  word;
  logic        in_registers;
  logic        in_core_range;
  logic        register_read_ok;
  logic        register_write_ok;
  logic        access_error;
  logic [31:0] status;
  logic [31:0] register_rdata;

  logic        respond_write;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        pop_armed;
  logic        issue_strobe;
  logic        write_strobe;
  logic [2:0]  write_word;
  logic        pop_strobe;
  logic        core_strobe;
  logic        b_take;
  logic        r_take;

  // channel registers
  assign ctl_arready = arready_q && rst_n;
  assign ctl_awready = awready_q && rst_n;
  assign ctl_wready = wready_q && rst_n;
  assign ar_take = ctl_arvalid && arready_q;
  assign aw_take = ctl_awvalid && awready_q;
  assign w_take = ctl_wvalid && wready_q;

  always_ff @(posedge ctl_clk) begin
    if (ar_take) begin
      ar_addr <= ctl_araddr[19:2];
    end
    if (aw_take) begin
      aw_addr <= ctl_awaddr[19:2];
    end
    if (w_take) begin
      w_data <= ctl_wdata;
      w_strobe_full <= (ctl_wstrb == 4'hF);
    end
  end

  // A full write of DOORBELL or a counter, registers of the core side, is
  // held in the channel registers while the core side is in reset, and
  // starts once it is out of reset. Reads are served meanwhile.
  assign aw_word = aw_addr[4:2];
  assign write_waits = !core_up && w_strobe_full && (aw_addr[19:5] == 15'd0) &&
                       ((aw_word == WORD_DOORBELL_LO) || (aw_word == WORD_DOORBELL_HI) ||
                        (aw_word == WORD_FORM_COUNT) || (aw_word == WORD_REJECT_COUNT));

  // arbitration, the channel that did not go last goes first
  assign pick_write = aw_held && w_held && !write_waits && (!ar_held || !last_was_write);
  assign pick_read = ar_held && !pick_write;
  assign start = (state == IDLE) && (pick_write || pick_read);
  assign addr = pick_write ? aw_addr : ar_addr;

  // address decode
  assign word = addr[4:2];
  assign in_registers = (addr[19:5] == 15'd0);
  assign in_core_range = (addr[19:10] == 10'b0000100000) || (addr[19:14] == 6'b000100) || (addr[19:14] == 6'b010000);
  assign register_read_ok = in_registers && (word != 3'd7);
  assign register_write_ok = in_registers && ((word == WORD_DOORBELL_LO) || (word == WORD_DOORBELL_HI) || (word == WORD_FORM_COUNT) || (word == WORD_REJECT_COUNT));
  assign access_error = pick_write ? !(w_strobe_full && (register_write_ok || in_core_range)) : !(register_read_ok || in_core_range);

  assign status = {18'd0, notice_count, 5'd0, notice_valid, drained, ready};

  always_comb begin
    case (word)
      WORD_ID: register_rdata = ID_VALUE;
      WORD_STATUS: register_rdata = status;
      WORD_DOORBELL_LO: register_rdata = doorbell[31:0];
      WORD_DOORBELL_HI: register_rdata = doorbell[63:32];
      WORD_NOTICE_POP: register_rdata = notice_valid ? {2'b10, notice_entry} : 32'd0;
      WORD_FORM_COUNT: register_rdata = form_count;
      WORD_REJECT_COUNT: register_rdata = reject_count;
      default: register_rdata = 32'd0;
    endcase
  end

  // held requests and readies
  // The readies stay low while the core side has a request, which after a
  // control reset keeps the new slave off until the old request is done.
  assign ar_held_next = (ar_held && !(start && pick_read)) || ar_take;
  assign aw_held_next = (aw_held && !(start && pick_write)) || aw_take;
  assign w_held_next = (w_held && !(start && pick_write)) || w_take;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      last_was_write <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      arready_q <= !ar_held_next && !core_busy;
      awready_q <= !aw_held_next && !core_busy;
      wready_q <= !w_held_next && !core_busy;
      if (start) begin
        last_was_write <= pick_write;
      end
    end
  end

  // request to the core side
  // These registers are kept through a control reset, because the core side
  // finishes a request it has taken.
  always_ff @(posedge ctl_clk) begin
    if (start) begin
      core_write <= pick_write;
      core_addr <= addr;
      core_wdata <= w_data;
    end
  end

  // request state
  assign b_take = ctl_bvalid && ctl_bready;
  assign r_take = ctl_rvalid && ctl_rready;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      respond_write <= 1'b0;
      respond_error <= 1'b0;
      respond_data <= 32'd0;
      pop_armed <= 1'b0;
      issue_strobe <= 1'b0;
      write_strobe <= 1'b0;
      write_word <= 3'd0;
      pop_strobe <= 1'b0;
      ctl_bvalid <= 1'b0;
      ctl_rvalid <= 1'b0;
    end else begin
      issue_strobe <= 1'b0;
      write_strobe <= 1'b0;
      pop_strobe <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            respond_write <= pick_write;
            respond_error <= access_error;
            respond_data <= 32'd0;
            pop_armed <= 1'b0;
            if (access_error) begin
              state <= RESPOND;
              ctl_bvalid <= pick_write;
              ctl_rvalid <= !pick_write;
            end else if (in_core_range && core_up) begin
              issue_strobe <= 1'b1;
              state <= WAIT;
            end else if (in_core_range) begin
              state <= ISSUE;
            end else if (pick_write) begin
              write_strobe <= 1'b1;
              write_word <= word;
              state <= RESPOND;
              ctl_bvalid <= 1'b1;
            end else begin
              respond_data <= register_rdata;
              pop_armed <= (word == WORD_NOTICE_POP) && notice_valid;
              state <= RESPOND;
              ctl_rvalid <= 1'b1;
            end
          end
        end
        ISSUE: begin
          if (core_up) begin
            issue_strobe <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_up || core_rsp_valid) begin
            respond_error <= !core_up || core_rsp_error;
            respond_data <= (core_up && !core_write) ? core_rsp_data : 32'd0;
            state <= RESPOND;
            ctl_bvalid <= respond_write;
            ctl_rvalid <= !respond_write;
          end
        end
        RESPOND: begin
          if (b_take || r_take) begin
            pop_strobe <= r_take && pop_armed;
            state <= IDLE;
            ctl_bvalid <= 1'b0;
            ctl_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ctl_bresp = respond_error ? RESP_SLVERR : RESP_OKAY;
  assign ctl_rresp = respond_error ? RESP_SLVERR : RESP_OKAY;
  assign ctl_rdata = respond_data;

  // strobes into the core side
  // A ctl_clk register holds for two core cycles, and the first of them is
  // the one with phase low. While both resets are asserted ctl_clk stops
  // before this slave is reset, so a strobe can be left high. It is masked
  // by core_up in the one core cycle after release that precedes the first
  // ctl_clk edge.
  assign core_strobe = !phase && core_up;
  assign core_request = issue_strobe && core_strobe;
  assign doorbell_lo_write = write_strobe && (write_word == WORD_DOORBELL_LO) && core_strobe;
  assign doorbell_hi_write = write_strobe && (write_word == WORD_DOORBELL_HI) && core_strobe;
  assign form_clear = write_strobe && (write_word == WORD_FORM_COUNT) && core_strobe;
  assign reject_clear = write_strobe && (write_word == WORD_REJECT_COUNT) && core_strobe;
  assign notice_pop = pop_strobe && core_strobe;

endmodule
