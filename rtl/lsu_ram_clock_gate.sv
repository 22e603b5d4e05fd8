// RAM clock gate

module lsu_ram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // One RAM clock pin (about 25 fF) is past ICGx1's drive within the clock-pin slew limit, so the gate is the
  // strongest the kit has. The flow places it at the RAM's clock pin and taps its clock from the tree.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
