// Scan shift of a placed or routed netlist, driven and judged by scripts/scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;
  parameter int CHAINS = 6;
  parameter int CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];

  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
`ifdef SCAN_CTL_RESET
    .rst_ctl_n(rst_n),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  string stimulus;
  string response;
  integer file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)) begin
      $display("SCAN TB ERROR no +stimulus or +response");
      $finish;
    end
    $readmemb(stimulus, pattern);
    file = $fopen(response, "w");
    if (file == 0) begin
      $display("SCAN TB ERROR cannot write %s", response);
      $finish;
    end

    // Bit t enters on edge t and is read back 2 ns after each edge
    scan_in = pattern[0];
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);
      #2;
      $fdisplay(file, "%b", scan_out);
      if (t + 1 < CYCLES) begin
        scan_in = pattern[t + 1];
      end
    end
    $fclose(file);
    $display("SCAN TB DONE %0d cycles", CYCLES);
    $finish;
  end
endmodule
