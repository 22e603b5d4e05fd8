// Load alignment

module lsu_load_align (
  input  logic                clk,
  input  logic [3:0][127:0]   bank_data,
  input  logic [1:0]          dr_bank,
  input  logic [3:0]          ro_offset,
  input  logic                ro_merge,
  input  logic [127:0]        lcb_data,
  output logic [127:0]        window_low,
  output logic [127:0]        load_data
);

  logic [1:0][127:0] window;
  logic [1:0] next_bank;
  logic [255:0] rotate_in;
  logic [127:0] rotated;

  // Select the two adjacent banks of the window
  assign next_bank = dr_bank + 2'd1;

  always_ff @(posedge clk) begin
    window[0] <= bank_data[dr_bank];
    window[1] <= bank_data[next_bank];
  end

  assign window_low = window[0];

  // Take the first half of a crossing load from the line-crossing buffer
  assign rotate_in = {window[1], ro_merge ? lcb_data : window[0]};

  // Rotate the addressed 16 bytes down to byte 0
  assign rotated = rotate_in[{1'b0, ro_offset, 3'b000} +: 128];

  always_ff @(posedge clk) begin
    load_data <= rotated;
  end

endmodule
