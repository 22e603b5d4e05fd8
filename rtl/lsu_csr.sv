// Control and status registers

module lsu_csr import lsu_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_rst,
  input  logic        ahb_req,
  input  logic        ahb_write,
  input  logic [9:0]  ahb_word,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_ack,
  output logic        ahb_err,
  output logic [31:0] ahb_rdata,
  output logic        cmd_pending,
  output logic        cmd_clean,
  output logic        cmd_invalidate,
  input  logic        cmd_done,
  input  logic        ev_load,
  input  logic        ev_load_miss,
  input  logic        ev_cross_load,
  input  logic        ev_store,
  input  logic        ev_store_miss,
  input  logic        ev_gather,
  input  logic        ev_writeback,
  input  logic        ev_stall,
  input  logic        ev_l2_error,
  input  logic [31:0] ev_error_addr,
  input  logic        ev_rsvd_op
);

  localparam int COUNTERS = 8;

  // Register words
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ERROR_ADDR = 10'd3;
  localparam logic [9:0] WORD_COUNTER = 10'd4;

  logic request;
  logic accept;
  logic write;
  logic l2_error;
  logic l2_clear;
  logic rsvd_op;
  logic [31:0] error_addr;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0] count_event;
  logic [31:0] read_value;

  // Synchronize the request
  lsu_sync u_req_sync (
    .clk (clk),
    .d   (ahb_req),
    .q   (request)
  );

  // Acknowledge each request once, four-phase
  // The acknowledge follows the synchronized request and is reset by the
  // fabric reset only, so a request is answered even while rst is asserted.
  assign accept = request & ~ahb_ack & ~fabric_rst;
  assign write = accept & ahb_write & ~rst;

  always_ff @(posedge clk) begin
    if (fabric_rst) begin
      ahb_ack <= 1'b0;
    end else begin
      ahb_ack <= request;
    end
  end

  // Capture the answer with the acknowledge
  always_ff @(posedge clk) begin
    if (accept) begin
      ahb_err <= rst;
      ahb_rdata <= read_value;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (ahb_word == WORD_ID) begin
      read_value = {ID_MAGIC, ID_VERSION, 8'(GATHER_ENTRIES)};
    end
    if (ahb_word == WORD_STATUS) begin
      read_value = {29'd0, rsvd_op, l2_error, cmd_pending};
    end
    if (ahb_word == WORD_ERROR_ADDR) begin
      read_value = error_addr;
    end
    for (int n = 0; n < COUNTERS; n++) begin
      if (ahb_word == WORD_COUNTER + 10'(n)) begin
        read_value = counter[n];
      end
    end
  end

  // Start a command, ignoring CTRL writes while one is pending
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_pending <= 1'b0;
      cmd_clean <= 1'b0;
      cmd_invalidate <= 1'b0;
    end else if (cmd_pending) begin
      if (cmd_done) begin
        cmd_pending <= 1'b0;
        cmd_clean <= 1'b0;
        cmd_invalidate <= 1'b0;
      end
    end else if (write & (ahb_word == WORD_CTRL) & (ahb_wdata[1:0] != 2'b00)) begin
      cmd_pending <= 1'b1;
      cmd_clean <= ahb_wdata[1];
      cmd_invalidate <= ahb_wdata[0];
    end
  end

  // Hold the sticky status bits
  // An event in the cycle of a write-one-to-clear wins, to avoid losing it.
  assign l2_clear = write & (ahb_word == WORD_STATUS) & ahb_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_error <= 1'b0;
      rsvd_op <= 1'b0;
    end else begin
      if (ev_l2_error) begin
        l2_error <= 1'b1;
      end else if (l2_clear) begin
        l2_error <= 1'b0;
      end
      if (ev_rsvd_op) begin
        rsvd_op <= 1'b1;
      end else if (write & (ahb_word == WORD_STATUS) & ahb_wdata[2]) begin
        rsvd_op <= 1'b0;
      end
    end
  end

  // Record the address of the first L2 error since L2_ERR last read 0 (release 1.2). An error loads the address
  // while L2_ERR is clear, or in the cycle of the STATUS write that clears L2_ERR: there the set wins, so the error
  // is the first after the clear, and an enable of the error with L2_ERR clear alone would keep the old address.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_addr <= '0;
    end else if (ev_l2_error & (~l2_error | l2_clear)) begin
      error_addr <= ev_error_addr;
    end
  end

  // Count events, a write loads the counter
  assign count_event = {ev_stall, ev_writeback, ev_gather, ev_store_miss, ev_store, ev_cross_load, ev_load_miss, ev_load};

  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (rst) begin
        counter[n] <= '0;
      end else if (write & (ahb_word == WORD_COUNTER + 10'(n))) begin
        counter[n] <= ahb_wdata;
      end else if (count_event[n]) begin
        counter[n] <= counter[n] + 32'd1;
      end
    end
  end

endmodule
