// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real HCLK_HALF = 1.6665;
  localparam int IDLE_CYCLES = 400;
  localparam int LINE_BEATS = 4;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  logic req_valid = 1'b0;
  logic [2:0] req_op = '0;
  logic [31:0] req_addr = '0;
  logic [15:0] req_wstrb = '0;
  logic [127:0] req_wdata = '0;
  logic [55:0] req_index = '0;
  logic [5:0] req_tag = '0;
  logic l2_req_ready = 1'b1;
  logic l2_rsp_valid = 1'b0;
  logic [127:0] l2_rsp_data = '0;
  logic l2_rsp_error = 1'b0;
  logic l2_rst_n = 1'b0;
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

  bit checking;
  int unknown;
  int checks;
  int responses;
  int accepted;
  int l2_reads;
  int l2_writes;
  int beats_due;
  int beat_delay;
  int beat_count;

  // Run clk at 900 MHz and hclk at 300 MHz, out of phase with each other
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #0.37;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Report a control output that is not 0 or 1
  task automatic expect_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $display("four_state: %t %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("req_ready", req_ready);
      expect_known("resp_valid", resp_valid);
      expect_known("l2_req_valid", l2_req_valid);
      expect_known("l2_rsp_ready", l2_rsp_ready);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // Count responses
  always @(posedge clk) begin
    if (checking && resp_valid === 1'b1) responses++;
  end

  // Answer L2 reads with four beats two cycles after the request, and take every write
  always @(posedge clk) begin
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      if (l2_req_write === 1'b1) begin
        l2_writes++;
      end else begin
        l2_reads++;
        beats_due += LINE_BEATS;
      end
    end
    if (l2_rsp_valid && l2_rsp_ready === 1'b1) begin
      beats_due--;
      beat_count++;
    end
  end

  always @(negedge clk) begin
    if (beats_due > 0 && !l2_rsp_valid) beat_delay++;
    else if (beats_due == 0) beat_delay = 0;
    l2_rsp_valid <= beats_due > 0 && beat_delay >= 2;
    l2_rsp_data <= {4{beat_count + 32'h5A00_0000}};
  end

  // Present one request from a falling edge until it is accepted
  task automatic issue(input logic [2:0] op, input logic [31:0] addr, input logic [5:0] tag);
    int waited;
    @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_addr = addr;
    req_tag = tag;
    req_wstrb = 16'hFFFF;
    req_wdata = {4{addr}};
    req_index = {8{7'(tag)}};
    waited = 0;
    #0.05;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      #0.05;
      waited++;
      if (waited > 2000) begin
        $display("four_state: request %0d (op %0d) never accepted", tag, op);
        break;
      end
    end
    if (req_ready === 1'b1) accepted++;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // Run one AHB read of a register
  task automatic ahb_read(input logic [11:0] addr);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
    $display("four_state: AHB read 0x%03h gave 0x%08h, hresp %b", addr, ahb_hrdata, ahb_hresp);
  endtask

  initial begin
    $display("four_state: core, fabric and L2 resets asserted");
    repeat (8) @(posedge hclk);

    // Release the fabric reset after an hclk edge, then the core reset after a clk edge
    @(negedge hclk);
    hresetn = 1'b1;
    $display("four_state: %t hresetn released", $realtime);
    repeat (2) @(negedge clk);
    l2_rst_n = 1'b1;
    $display("four_state: %t l2_rst_n released", $realtime);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    $display("four_state: %t rst_n released", $realtime);

    // The core domain leaves reset at the second clk edge that samples rst_n high
    repeat (2) @(posedge clk);
    checking = 1'b1;
    $display("four_state: %t core domain out of reset, checking from here", $realtime);

    // Stay idle
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("four_state: %0d idle cycles done, %0d unknown so far", IDLE_CYCLES, unknown);

    // Send a few requests: a missing load, a hit, a store, a gather buffer write and two gathers
    issue(3'd0, 32'h0000_0140, 6'd1);
    issue(3'd0, 32'h0000_0148, 6'd2);
    issue(3'd1, 32'h0000_0150, 6'd3);
    issue(3'd4, 32'h0000_0000, 6'd4);
    issue(3'd2, 32'h0000_0002, 6'd5);
    issue(3'd3, 32'h0000_0010, 6'd6);
    issue(3'd0, 32'h0000_107C, 6'd7);
    ahb_read(12'h000);
    ahb_read(12'h008);
    repeat (200) @(negedge clk);

    $display("four_state: %0d requests accepted, %0d responses, %0d L2 reads, %0d L2 writes", accepted, responses,
             l2_reads, l2_writes);
    $display("four_state: %0d samples, %0d unknown", checks, unknown);
    if (unknown != 0 || checks == 0) $display("FOUR_STATE FAIL");
    else if (accepted != 7 || responses != 5) $display("FOUR_STATE FAIL: requests or responses went missing");
    else $display("FOUR_STATE PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("FOUR_STATE FAIL: watchdog");
    $finish;
  end

endmodule
