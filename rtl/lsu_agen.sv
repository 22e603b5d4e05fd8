// Address generation

module lsu_agen import lsu_pkg::*; (
  input  logic                      clk,

  // AG stage request
  input  logic [2:0]                ag_op,
  input  logic [31:0]               ag_addr,
  input  logic [55:0]               ag_index,
  input  logic                      ag_second,

  // Tag RAM read address
  output logic [SET_BITS-1:0]       lookup_set,

  // Gather-buffer group of a GB_WRITE or GB_FILL
  output logic [3:0]                ag_group,

  // TC stage, registered
  output logic [SET_BITS-1:0]       tc_set,
  output logic [CACHE_TAG_BITS-1:0] tc_tag,
  output logic [3:0]                tc_banks,
  output logic [7:0][6:0]           tc_entry
);

  logic [25:0] line;
  logic [1:0] first_bank;
  logic spans_two_banks;
  logic [3:0] banks;
  logic [6:0] base;
  logic [7:0][6:0] entry;

  // Line of this pass: line B of a crossing access is the next line, wrapping at 2^32
  assign line = ag_addr[31:6] + {25'b0, ag_second};
  assign lookup_set = line[6:0];

  // Banks touched by this pass
  assign first_bank = ag_addr[5:4];
  assign spans_two_banks = (ag_addr[3:0] != 4'd0) && (ag_op != OP_GB_FILL);

  always_comb begin
    if (ag_second) begin
      banks = 4'b0001;
    end else begin
      banks = 4'b0001 << first_bank;
      if (spans_two_banks && first_bank != 2'd3) begin
        banks = banks | (4'b0010 << first_bank);
      end
    end
  end

  // Group index, reduced modulo the group count
  assign ag_group = ag_index[6:3] & 4'(GATHER_GROUPS - 1);

  // Gather entries, reduced modulo the entry count
  assign base = ag_addr[7:1];

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic [6:0] offset;
    logic [6:0] stride_offset;

    // k times index 0 modulo 128, built from shifts
    assign stride_offset = ((k & 1) != 0 ? ag_index[6:0] : 7'd0)
                         + ((k & 2) != 0 ? {ag_index[5:0], 1'b0} : 7'd0)
                         + ((k & 4) != 0 ? {ag_index[4:0], 2'b00} : 7'd0);
    assign offset = (ag_op == OP_GATHER_STRIDE) ? stride_offset : ag_index[7*k +: 7];
    assign entry[k] = (base + offset) & 7'(GATHER_ENTRIES - 1);
  end

  always_ff @(posedge clk) begin
    tc_set <= line[6:0];
    tc_tag <= line[25:7];
    tc_banks <= banks;
    tc_entry <= entry;
  end

endmodule
