// State of one interrupt file: eight row summaries, the top identity, the
// delivery and threshold registers and the registered line. Each row summary is
// loaded by one fixed bank, and the top identity is reloaded from the summaries
// in the cycle after any of them changes. Summaries and top identity have no
// reset because the clearing sweep loads every one of them, and the line stays
// low meanwhile because delivery is reset. The line register itself has no
// reset: its output is forced low by the synchronized reset, as the ready
// outputs are, so the line is low from the first cycle of an asserted reset
// whatever the register powered up with.
module imsic_file_state
  import imsic_pkg::*;
#(
  parameter logic PARITY = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [ROWS-1:0]      summary_load,
  input  logic [1:0]           bank_found,
  input  logic [1:0][6:0]      bank_index,
  input  logic                 top_load,

  input  logic                 register_load,
  input  logic                 delivery_in,
  input  logic [9:0]           threshold_in,

  input  logic                 busy,

  output logic [9:0]           top_id,
  output logic                 delivery,
  output logic [9:0]           threshold,
  output logic                 line
);

  logic [ROWS-1:0]       row_found;
  logic [ROWS-1:0][6:0]  row_index;
  logic [3:0]            pair_found;
  logic [3:0][7:0]       pair_index;
  logic [1:0]            quad_found;
  logic [1:0][8:0]       quad_index;
  logic [9:0]            top_next;
  logic                  top_clk;
  logic                  register_clk;
  logic                  line_q;

  // Row summaries
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int BANK = (row % 2) ^ int'(PARITY);
    logic row_clk;

    imsic_clock_gate u_gate (
      .clk         (clk),
      .enable      (summary_load[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_found[row] <= bank_found[BANK];
      row_index[row] <= bank_index[BANK];
    end
  end

  // Lowest valid row, as a tree of pairs
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_found[pair] = row_found[2*pair] || row_found[2*pair + 1];
    assign pair_index[pair] = row_found[2*pair] ? {1'b0, row_index[2*pair]} : {1'b1, row_index[2*pair + 1]};
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_found[quad] = pair_found[2*quad] || pair_found[2*quad + 1];
    assign quad_index[quad] = pair_found[2*quad] ? {1'b0, pair_index[2*quad]} : {1'b1, pair_index[2*quad + 1]};
  end

  assign top_next = quad_found[0] ? {1'b0, quad_index[0]} : (quad_found[1] ? {1'b1, quad_index[1]} : 10'd0);

  // Top identity
  imsic_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_load),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_id <= top_next;
  end

  // Delivery and threshold, written whole and cleared through the load port at reset
  imsic_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_load),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    delivery <= delivery_in;
    threshold <= threshold_in;
  end

  // Line, forced low by the synchronized reset after its register
  always_ff @(posedge clk) begin
    line_q <= (top_id != 10'd0) && !busy && delivery && (threshold == 10'd0 || top_id < threshold);
  end

  assign line = line_q && rst_n;

endmodule
