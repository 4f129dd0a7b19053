// Each cycle we offer the head of the MSI queue and the hart port's operation
// to the bank they address, and when both want the same free bank the one that
// did not go last goes first. After reset a sweep owns both banks for 256
// cycles and writes every row to zero. A file is busy from the hart request's
// arrival until its top identity has been reloaded.
module imsic_sched
  import imsic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  msi_valid,
  input  logic [3:0]            msi_hart,
  input  logic [1:0]            msi_file,
  input  logic [9:0]            msi_id,
  output logic                  msi_pop,

  input  logic                  hart_op_valid,
  input  bank_op_t              hart_op,
  output logic                  hart_op_grant,

  input  logic                  hart_hold,
  input  logic [5:0]            hart_slot,
  output logic                  hart_slot_in_flight,

  input  logic [1:0]            bank_free,
  input  logic [1:0]            bank_active_busy,
  input  logic [1:0][5:0]       bank_active_slot,
  input  logic [1:0]            bank_changed_busy,
  input  logic [1:0][5:0]       bank_changed_slot,
  output logic [1:0]            issue_valid,
  output bank_op_t [1:0]        issue_op,

  output logic [SLOTS-1:0]      busy,
  output logic                  sweep_done
);

  logic            sweeping;
  logic [7:0]      sweep_address;
  bank_op_t        msi_op;
  logic            msi_bank;
  logic            hart_bank;
  logic [1:0]      msi_want;
  logic [1:0]      hart_want;
  logic [1:0]      grant_msi;
  logic [1:0]      grant_hart;
  logic [1:0]      last_msi;
  bank_op_t [1:0]  sweep_op;

  // Clearing sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
      end
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
      end
      sweep_done <= !sweeping;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_sweep_op
    always_comb begin
      sweep_op[bank] = '0;
      sweep_op[bank].sweep = 1'b1;
      sweep_op[bank].write_pending = 1'b1;
      sweep_op[bank].write_enable = 1'b1;
      sweep_op[bank].hart = sweep_address[7:4];
      sweep_op[bank].file = sweep_address[3:2];
      sweep_op[bank].row = {sweep_address[1:0], sweep_address[2] ^ 1'(bank)};
    end
  end

  // MSI as a set of one pending bit
  always_comb begin
    msi_op = '0;
    msi_op.write_pending = 1'b1;
    msi_op.set = 1'b1;
    msi_op.single = 1'b1;
    msi_op.index = msi_id[6:0];
    msi_op.from_msi = 1'b1;
    msi_op.hart = msi_hart;
    msi_op.file = msi_file;
    msi_op.row = msi_id[9:7];
  end

  assign msi_bank = msi_id[7] ^ msi_file[0];
  assign hart_bank = hart_op.row[0] ^ hart_op.file[0];

  // Arbitration per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_arbiter
    assign msi_want[bank] = msi_valid && !sweeping && bank_free[bank] && (msi_bank == 1'(bank));
    assign hart_want[bank] = hart_op_valid && !sweeping && bank_free[bank] && (hart_bank == 1'(bank));
    assign grant_hart[bank] = hart_want[bank] && (!msi_want[bank] || last_msi[bank]);
    assign grant_msi[bank] = msi_want[bank] && !grant_hart[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_msi[bank] <= 1'b0;
      end else if (grant_msi[bank] || grant_hart[bank]) begin
        last_msi[bank] <= grant_msi[bank];
      end
    end

    assign issue_valid[bank] = sweeping || grant_msi[bank] || grant_hart[bank];
    assign issue_op[bank] = sweeping ? sweep_op[bank] : (grant_hart[bank] ? hart_op : msi_op);
  end

  assign msi_pop = |grant_msi;
  assign hart_op_grant = |grant_hart;

  // Busy files
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy[slot] = hart_hold && (hart_slot == 6'(slot));
      for (int bank = 0; bank < 2; bank++) begin
        busy[slot] = busy[slot] || (bank_active_busy[bank] && (bank_active_slot[bank] == 6'(slot)));
        busy[slot] = busy[slot] || (bank_changed_busy[bank] && (bank_changed_slot[bank] == 6'(slot)));
      end
    end
  end

  always_comb begin
    hart_slot_in_flight = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      hart_slot_in_flight = hart_slot_in_flight || (bank_active_busy[bank] && (bank_active_slot[bank] == hart_slot));
      hart_slot_in_flight = hart_slot_in_flight || (bank_changed_busy[bank] && (bank_changed_slot[bank] == hart_slot));
    end
  end

endmodule
