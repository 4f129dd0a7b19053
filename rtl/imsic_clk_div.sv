// Control clock: the core clock gated on alternate cycles, so every edge of
// ctl_clk is a core edge. The phase register restarts only while both domains
// are in reset, so a reset of one domain alone keeps ctl_clk and its phase.
// While both are in reset the gate stays open, so the control side's
// registers see edges and take their reset even when both resets end
// together; phase, and with it clk_div_phase, is held at 0 meanwhile.
module imsic_clk_div (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic scan_en,
  output logic ctl_clk,
  output logic phase
);

  logic both_in_reset;

  assign both_in_reset = !core_rst_n && !ctl_rst_n;

  always_ff @(posedge clk) begin
    if (both_in_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  imsic_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase || both_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

endmodule
