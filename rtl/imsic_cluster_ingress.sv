// MSI input register, MSI queue and credit return. The queue is bypassed when
// it is empty, so an MSI can reach its bank in the cycle after the pin
// register. The top sends only against its 8 credits, and a credit comes back
// only after the MSI has left the queue, so the queue never overflows.
module imsic_cluster_ingress
  import imsic_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       msi_valid,
  input  logic [3:0] msi_hart,
  input  logic [1:0] msi_file,
  input  logic [9:0] msi_id,
  output logic       msi_credit,

  output logic       head_valid,
  output logic [3:0] head_hart,
  output logic [1:0] head_file,
  output logic [9:0] head_id,
  input  logic       pop,

  input  logic       written
);

  localparam int DEPTH = MSI_CREDITS;
  localparam int POINTER = $clog2(DEPTH);

  logic                    input_valid;
  logic [15:0]             input_msi;
  logic [DEPTH-1:0][15:0]  entry;
  logic [POINTER-1:0]      write_pointer;
  logic [POINTER-1:0]      read_pointer;
  logic [POINTER:0]        count;
  logic                    empty;
  logic                    push;
  logic                    drain;
  logic [15:0]             head;

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= msi_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_msi <= {msi_hart, msi_file, msi_id};
  end

  // Queue
  assign empty = count == '0;
  assign push = input_valid && !(empty && pop);
  assign drain = !empty && pop;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored;

    imsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= input_msi;
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER'(1);
      end
      if (drain) begin
        read_pointer <= read_pointer + POINTER'(1);
      end
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(drain);
    end
  end

  // Head, from the pin register while the queue is empty
  assign head = empty ? input_msi : entry[read_pointer];
  assign head_valid = !empty || input_valid;
  assign head_hart = head[15:12];
  assign head_file = head[11:10];
  assign head_id = head[9:0];

  // Credit return at pending write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msi_credit <= 1'b0;
    end else begin
      msi_credit <= written;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !drain && count == (POINTER + 1)'(DEPTH)));
    end
  end

endmodule
