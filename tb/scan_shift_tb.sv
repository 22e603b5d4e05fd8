// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  logic req_valid = 1'b0;
  logic [2:0] req_op = '0;
  logic [31:0] req_addr = '0;
  logic [15:0] req_wstrb = '0;
  logic [127:0] req_wdata = '0;
  logic [55:0] req_index = '0;
  logic [5:0] req_tag = '0;
  logic l2_req_ready = 1'b0;
  logic l2_rsp_valid = 1'b0;
  logic [127:0] l2_rsp_data = '0;
  logic l2_rsp_error = 1'b0;
  logic l2_rst_n = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;

  wire req_ready;
  wire resp_valid;
  wire [5:0] resp_tag;
  wire [127:0] resp_data;
  wire resp_error;
  wire l2_req_valid;
  wire l2_req_write;
  wire [27:0] l2_req_addr;
  wire [127:0] l2_req_data;
  wire l2_rsp_ready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  andijan_lsu dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH];
  int errors [CHAINS];
  int checked [CHAINS];
  int cycles;
  int shift_done;

  // Run both clocks at the shift period, hclk a quarter period behind clk
  always #5.0 clk = ~clk;
  initial begin
    #2.5;
    forever #5.0 hclk = ~hclk;
  end

  // Read the chains that the trace found
  initial begin
    int longest;
    integer seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no inversion given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + 128;
    if (cycles > MAX_LENGTH) begin
      $display("SCAN FAIL: chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end

    // Draw a pattern longer than the longest chain
    seed = 20251;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) pattern[chain][bit_index] = $random(seed) & 1;
      $display("scan: chain %0d, %0d flops, %s, %0d shift cycles", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", cycles);
    end
  end

  // Compare one chain's output with the pattern it was given, then drive its next bit
  task automatic step(int chain, int cycle);
    if (cycle >= length[chain]) begin
      logic expected;
      expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 3)
          $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
      end
    end
    scan_in[chain] = pattern[chain][cycle];
  endtask

  // Shift the clk chains on the falling edge of clk
  initial begin
    #1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) step(chain, cycle);
      if (cycle % 200 == 0) $display("scan: clk cycle %0d of %0d", cycle, cycles);
    end
    shift_done++;
  end

  // Shift the hclk chain on the falling edge of hclk
  initial begin
    #1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge hclk);
      step(CORE_CHAINS, cycle);
    end
    shift_done++;
  end

  // Report each chain once both clocks have shifted
  initial begin
    int failed;
    wait (shift_done == 2);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d bits compared, %0d wrong", chain, checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed != 0) $display("SCAN FAIL: %0d chains did not shift", failed);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
