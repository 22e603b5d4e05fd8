// Reset synchronizer

module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // Sample the inverted reset twice, so that rst rises at the second edge
  // that sees rst_n low and falls at the second edge that sees it high.
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst <= meta;
  end

endmodule
