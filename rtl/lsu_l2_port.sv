// L2 port

module lsu_l2_port import lsu_pkg::*; (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    l2_rst_n,

  // L2 request channel
  output logic                    l2_req_valid,
  input  logic                    l2_req_ready,
  output logic                    l2_req_write,
  output logic [L2_ADDR_BITS-1:0] l2_req_addr,
  output logic [127:0]            l2_req_data,

  // L2 read-beat channel
  input  logic                    l2_rsp_valid,
  output logic                    l2_rsp_ready,
  input  logic [127:0]            l2_rsp_data,
  input  logic                    l2_rsp_error,

  // Miss unit side
  input  logic                    send,
  input  logic                    send_write,
  input  logic [L2_ADDR_BITS-1:0] send_addr,
  input  logic [127:0]            send_data,
  output logic                    send_free,
  output logic                    beats_owed,
  input  logic                    refill_active,
  output logic                    beat_valid,
  output logic [127:0]            beat_data,
  output logic                    beat_error
);

  logic valid_q;
  logic write_q;
  logic [L2_ADDR_BITS-1:0] addr_q;
  logic [127:0] data_q;
  logic handshake;
  logic read_accepted;
  logic beat_accepted;
  logic [2:0] owed;

  // Hold one request until the L2 takes it
  assign handshake = l2_req_valid & l2_req_ready;
  assign send_free = ~valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (send) begin
      valid_q <= 1'b1;
    end else if (handshake) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      write_q <= send_write;
      addr_q <= send_addr;
      data_q <= send_write ? send_data : 128'b0;
    end
  end

  // Drop the request at the edge at which the core reset asserts, and drive
  // zero while no request is valid
  assign l2_req_valid = valid_q & ~rst;
  assign l2_req_write = write_q & l2_req_valid;
  assign l2_req_addr = l2_req_valid ? addr_q : '0;
  assign l2_req_data = l2_req_valid ? data_q : 128'b0;

  // Take beats except while the L2 side of the port is in reset
  always_ff @(posedge clk) begin
    l2_rsp_ready <= l2_rst_n;
  end

  // Count the beats still owed. A read taken at the edge at which the core
  // reset asserts is a real handshake, so the count takes it. Neither the
  // core nor the fabric reset clears the count, because the L2 still answers
  // the reads it has taken. Only a reset of the L2 side drops them.
  assign read_accepted = handshake & ~write_q;
  assign beat_accepted = l2_rsp_valid & l2_rsp_ready;

  always_ff @(posedge clk) begin
    if (!l2_rst_n) begin
      owed <= 3'd0;
    end else if (read_accepted) begin
      owed <= 3'd4;
    end else if (beat_accepted && owed != 3'd0) begin
      owed <= owed - 3'd1;
    end
  end

  assign beats_owed = (owed != 3'd0);

  // Pass a beat on only while a refill waits for it, otherwise drop it
  assign beat_valid = beat_accepted & beats_owed & refill_active;
  assign beat_data = l2_rsp_data;
  assign beat_error = l2_rsp_error;

  // No read is sent while beats are owed
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_accepted && beats_owed));
    end
  end

endmodule
