// Response register

module lsu_resp (
  input  logic         clk,
  input  logic         rst,
  input  logic         load_valid,
  input  logic [5:0]   load_tag,
  input  logic [127:0] load_data,
  input  logic         load_error,
  input  logic         gather_valid,
  input  logic [5:0]   gather_tag,
  input  logic [127:0] gather_data,
  input  logic         gather_error,
  output logic         resp_valid,
  output logic [5:0]   resp_tag,
  output logic [127:0] resp_data,
  output logic         resp_error
);

  logic valid_q;
  logic [5:0] tag_q;
  logic [127:0] data_q;
  logic error_q;

  // Select the answering operation, zero in idle cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load_valid | gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      tag_q <= load_tag;
      data_q <= load_error ? 128'b0 : load_data;
      error_q <= load_error;
    end else if (gather_valid) begin
      tag_q <= gather_tag;
      data_q <= gather_data;
      error_q <= gather_error;
    end else begin
      tag_q <= 6'b0;
      data_q <= 128'b0;
      error_q <= 1'b0;
    end
  end

  // Close the port at the edge at which the core reset asserts
  assign resp_valid = valid_q & ~rst;
  assign resp_tag = rst ? 6'b0 : tag_q;
  assign resp_data = rst ? 128'b0 : data_q;
  assign resp_error = error_q & ~rst;

  // One response per cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_valid && gather_valid));
    end
  end

endmodule
