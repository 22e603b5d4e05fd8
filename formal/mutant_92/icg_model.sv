// Integrated clock gate model

// Stands in for the kit's ICGx1_ASAP7_75t_R in formal runs. The enable is
// latched while the clock is low, as in the cell's Liberty function
// (latch_posedge_precontrol).
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
