// RAM clock gates in scan shift

`timescale 1ns/1ps

module ram_gate_scan_tb;

  logic clk = 1'b0;
  logic clock_enable = 1'b0;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic write = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] bank_rdata;
  logic [63:0] tag_rdata;
  int bank_edges = 0;
  int tag_edges = 0;
  int errors = 0;

  lsu_sram_256x64 u_bank (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .enable       (enable),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (bank_rdata)
  );

  lsu_sram_128x64 u_tag (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .enable       (enable),
    .write        (write),
    .addr         (addr[6:0]),
    .wdata        (wdata),
    .rdata        (tag_rdata)
  );

  always #0.5555 clk = ~clk;

  // Count the edges that reach each RAM's clock pin
  always @(posedge u_bank.ram_clk) bank_edges++;
  always @(posedge u_tag.ram_clk) tag_edges++;

  // Hold the inputs for a number of cycles and compare the RAM clock edges with the expected count
  task automatic expect_edges(string what, int cycles, int expected);
    int bank_before;
    int tag_before;
    bank_before = bank_edges;
    tag_before = tag_edges;
    repeat (cycles) @(negedge clk);
    if (bank_edges - bank_before != expected || tag_edges - tag_before != expected) begin
      $display("ram_gate_scan: FAIL %s: %0d bank and %0d tag RAM clock edges in %0d cycles, expected %0d", what,
               bank_edges - bank_before, tag_edges - tag_before, cycles, expected);
      errors++;
    end else
      $display("ram_gate_scan: %s: %0d RAM clock edges in %0d cycles", what, expected, cycles);
  endtask

  initial begin
    repeat (2) @(negedge clk);

    // Check the gate in functional mode
    expect_edges("enable and scan_en low", 8, 0);
    clock_enable = 1'b1;
    expect_edges("enable high", 8, 8);

    // Check that scan_en alone opens the gate
    clock_enable = 1'b0;
    scan_en = 1'b1;
    expect_edges("scan_en high, enable low", 8, 8);

    // Write in shift with the enable low, then read the word back in functional mode
    enable = 1'b1;
    write = 1'b1;
    addr = 8'h35;
    wdata = 64'hC0DE_5CA7_0F1E_D00D;
    @(negedge clk);
    scan_en = 1'b0;
    clock_enable = 1'b1;
    write = 1'b0;
    @(negedge clk);
    enable = 1'b0;
    clock_enable = 1'b0;
    if (bank_rdata !== wdata || tag_rdata !== wdata) begin
      $display("ram_gate_scan: FAIL write during shift: read back %016h (bank) and %016h (tag), expected %016h",
               bank_rdata, tag_rdata, wdata);
      errors++;
    end else
      $display("ram_gate_scan: write during shift read back as %016h", bank_rdata);

    if (errors != 0)
      $display("ram_gate_scan: FAIL (%0d checks)", errors);
    else
      $display("ram_gate_scan: PASS");
    $finish;
  end

endmodule
