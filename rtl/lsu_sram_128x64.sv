// Tag RAM wrapper, 128 x 64

module lsu_sram_128x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic read_valid;
  logic ram_clk;

  // Gate the macro clock in cycles without an access, because the macro's
  // view charges every clock edge
  lsu_ram_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (enable)
  );

  // Pass read data only in the cycle after an enabled read, because rd_out is
  // undefined after a cycle in which the macro was not enabled
  always_ff @(posedge clk) begin
    read_valid <= enable & ~write;
  end

  assign rdata = read_valid ? macro_rdata : 64'b0;

  // An access never meets a closed gate
  always_ff @(posedge clk) begin
    if (enable) begin
      assert (clock_enable | scan_en);
    end
  end

endmodule
