// Tag RAM wrapper, 128 x 64

module lsu_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic read_valid;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Pass read data only in the cycle after an enabled read, because rd_out is
  // undefined after a cycle in which the macro was not enabled
  always_ff @(posedge clk) begin
    read_valid <= enable & ~write;
  end

  assign rdata = read_valid ? macro_rdata : 64'b0;

endmodule
