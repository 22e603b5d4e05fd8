// Store alignment

module lsu_store_align (
  input  logic         clk,
  input  logic         load,
  input  logic [3:0]   offset,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  output logic [255:0] window_data,
  output logic [31:0]  window_mask
);

  logic [255:0] shifted_data;
  logic [31:0] shifted_mask;

  // Rotate the store bytes up to their place in the two-bank window
  assign shifted_data = {128'b0, wdata} << {offset, 3'b000};
  assign shifted_mask = {16'b0, wstrb} << offset;

  // Hold the window until the last pass of the store has merged it. The next
  // store reaches AG no earlier than the cycle after that merge.
  always_ff @(posedge clk) begin
    if (load) begin
      window_data <= shifted_data;
      window_mask <= shifted_mask;
    end
  end

endmodule
