// One bank of pending and enable rows. An operation reads both rows at one
// address, and in the next cycle we apply its set or clear mask, write the
// changed row back and load that row's summary from a find-first over the new
// pending AND enable row. The bank is busy in the write-back cycle, so the next
// read always sees the row already written and no forwarding is needed.
module imsic_bank
  import imsic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  bank_op_t    issue_op,
  output logic        free,

  output logic        summary_load,
  output logic [3:0]  summary_hart,
  output logic [1:0]  summary_file,
  output logic [2:0]  summary_row,
  output logic        summary_found,
  output logic [6:0]  summary_index,

  output logic        active_busy,
  output logic [5:0]  active_slot,
  output logic        changed_valid,
  output logic        changed_busy,
  output logic [5:0]  changed_slot,

  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        msi_written
);

  logic            active_valid;
  bank_op_t        active;
  logic            active_clk;
  logic            active_writes;
  logic [7:0]      issue_address;
  logic [7:0]      active_address;
  logic [7:0]      address;
  logic [127:0]    pending_data;
  logic [127:0]    enable_data;
  logic [127:0]    bit_mask;
  logic [127:0]    word_mask;
  logic [127:0]    mask;
  logic [127:0]    pending_set;
  logic [127:0]    pending_clear;
  logic [127:0]    enable_set;
  logic [127:0]    enable_clear;
  logic [127:0]    pending_next;
  logic [127:0]    enable_next;
  logic            identity_zero_row;

  // Read stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else begin
      active_valid <= issue_valid;
    end
  end

  imsic_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= issue_op;
  end

  assign active_writes = active_valid && (active.write_pending || active.write_enable);
  assign free = !active_writes;

  // Macros, read at issue and written back one cycle later
  assign issue_address = {issue_op.hart, issue_op.file, issue_op.row[2:1]};
  assign active_address = {active.hart, active.file, active.row[2:1]};
  assign address = active_writes ? active_address : issue_address;

  imsic_sram_256x128 u_pending (
    .clk    (clk),
    .enable ((issue_valid && !issue_op.sweep) || (active_valid && active.write_pending)),
    .write  (active_valid && active.write_pending),
    .addr   (address),
    .wdata  (pending_next),
    .rdata  (pending_data)
  );

  imsic_sram_256x128 u_enable (
    .clk    (clk),
    .enable ((issue_valid && !issue_op.sweep) || (active_valid && active.write_enable)),
    .write  (active_valid && active.write_enable),
    .addr   (address),
    .wdata  (enable_next),
    .rdata  (enable_data)
  );

  // Masks, decoded from the stage register while the macros are read
  always_comb begin
    bit_mask = '0;
    bit_mask[active.index] = 1'b1;
  end

  assign word_mask = {96'b0, active.mask} << {active.word, 5'b0};
  assign mask = active.sweep ? '1 : (active.single ? bit_mask : word_mask);

  assign pending_set = (active.write_pending && active.set) ? mask : '0;
  assign pending_clear = (active.write_pending && !active.set) ? mask : '0;
  assign enable_set = (active.write_enable && active.set) ? mask : '0;
  assign enable_clear = (active.write_enable && !active.set) ? mask : '0;

  // Identity 0 is never pending, so bit 0 of row 0 is cleared in every write-back
  assign identity_zero_row = active.row == 3'd0;

  // Merge
  always_comb begin
    pending_next = (pending_data & ~pending_clear) | pending_set;
    enable_next = (enable_data & ~enable_clear) | enable_set;
    if (identity_zero_row) begin
      pending_next[0] = 1'b0;
    end
  end

  // Row summary
  imsic_find_first #(
    .WIDTH (128)
  ) u_find_first (
    .bits  (pending_next & enable_next),
    .found (summary_found),
    .index (summary_index)
  );

  assign summary_load = active_writes;
  assign summary_hart = active.hart;
  assign summary_file = active.file;
  assign summary_row = active.row;

  // Tags for busy and top-identity reload
  assign active_busy = active_valid && active.hold_busy;
  assign active_slot = {active.hart, active.file};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_valid <= 1'b0;
      changed_busy <= 1'b0;
    end else begin
      changed_valid <= active_writes;
      changed_busy <= active_busy;
    end
  end

  always_ff @(posedge clk) begin
    changed_slot <= active_slot;
  end

  // Indirect read
  assign read_valid = active_valid && active.read_back;
  assign read_data = active.read_enable ? enable_data[{active.word, 5'b0} +: 32] : pending_data[{active.word, 5'b0} +: 32];

  assign msi_written = active_valid && active.from_msi;

endmodule
