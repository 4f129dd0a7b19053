// Behavioural models of the kit's SRAM macros for the project's own Icarus runs.
// A write replaces the row, and read data is unknown after a cycle without a read,
// as on the macro.

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end
endmodule

module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [38:0] rd_out;
  input [10:0] addr_in;
  input we_in;
  input [38:0] wd_in;
  input clk;
  input ce_in;

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end
endmodule

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end
endmodule
