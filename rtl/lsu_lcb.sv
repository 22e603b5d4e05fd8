// Line-crossing buffer

module lsu_lcb (
  input  logic         clk,
  input  logic         load,
  input  logic [127:0] first_half,
  output logic [127:0] data
);

  // Keep line A's last bank until line B reaches the rotate stage
  always_ff @(posedge clk) begin
    if (load) begin
      data <= first_half;
    end
  end

endmodule
