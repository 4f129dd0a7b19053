// Notice queue for MSIs of guests that are not resident
module imsic_notice_queue
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [29:0] push_entry,
  input  logic        pop,

  output logic        head_valid,
  output logic [29:0] head_entry,
  output logic [5:0]  count,
  output logic        full,
  output logic        hyp_irq
);

  logic [29:0] entries [NOTICE_DEPTH];
  logic [NOTICE_DEPTH-1:0] entry_gate_clk;
  logic [NOTICE_DEPTH-1:0] entry_load;
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic        pop_taken;
  logic [5:0]  count_next;
  logic [4:0]  read_ptr_following;

  // entries
  for (genvar i = 0; i < NOTICE_DEPTH; i++) begin : g_entry
    assign entry_load[i] = push && (write_ptr == 5'(i));

    imsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_gate_clk[i])
    );

    logic [29:0] stored;

    always_ff @(posedge entry_gate_clk[i]) begin
      stored <= push_entry;
    end

    assign entries[i] = stored;
  end

  assign hyp_irq = head_valid;

  // pointers and flags
  // A pop of an empty queue is dropped, because a core reset can empty the
  // queue between the read and its R handshake.
  assign pop_taken = pop && head_valid;
  assign count_next = count + {5'd0, push} - {5'd0, pop_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      count <= 6'd0;
      full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop_taken) begin
        read_ptr <= read_ptr + 5'd1;
      end
      count <= count_next;
      full <= (count_next == 6'(NOTICE_DEPTH));
      head_valid <= (count_next != 6'd0);
    end
  end

  // head register
  // The oldest entry is kept in its own register, so that the control read
  // does not go through the 32-way select.
  assign read_ptr_following = read_ptr + 5'd1;

  always_ff @(posedge clk) begin
    if (push && (!head_valid || (pop_taken && (count == 6'd1)))) begin
      head_entry <= push_entry;
    end else if (pop_taken) begin
      head_entry <= entries[read_ptr_following];
    end
  end

endmodule
