// Data banks

module lsu_data import lsu_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // TC lookup, and read of the hit way
  input  logic                  tc_lookup,
  input  logic [3:0]            tc_banks,
  input  logic [3:0]            tc_read,
  input  logic [SET_BITS-1:0]   tc_set,
  input  logic                  tc_way,

  // DR store merge and write
  input  logic                  dr_store_valid,
  input  logic                  dr_write,
  input  logic [1:0]            dr_bank,
  input  logic [255:0]          store_data,
  input  logic [31:0]           store_mask,

  // Miss unit access to a whole line
  input  logic                  line_access,
  input  logic                  line_write,
  input  logic [SET_BITS-1:0]   line_set,
  input  logic                  line_way,
  input  logic [3:0][127:0]     line_wdata,

  output logic [3:0][127:0]     bank_rdata
);

  logic [BANK_ADDR_BITS-1:0] dr_addr;
  logic [3:0] dr_banks;

  // Keep the store's line and banks for its write in DR
  always_ff @(posedge clk) begin
    dr_addr <= {tc_set, tc_way};
    dr_banks <= tc_read;
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic store_write;
    logic upper_half;
    logic [127:0] half_data;
    logic [15:0] half_mask;
    logic [127:0] merged;
    logic clock_enable;
    logic enable;
    logic write;
    logic [BANK_ADDR_BITS-1:0] addr;
    logic [127:0] wdata;

    // Merge the store bytes of this bank's half of the window into the read data
    assign store_write = dr_write & dr_banks[k];
    assign upper_half = (dr_bank != 2'(k));

    assign half_data = upper_half ? store_data[255:128] : store_data[127:0];
    assign half_mask = upper_half ? store_mask[31:16] : store_mask[15:0];

    for (genvar b = 0; b < 16; b++) begin : g_byte
      assign merged[8*b +: 8] = half_mask[b] ? half_data[8*b +: 8] : bank_rdata[k][8*b +: 8];
    end

    // Choose the port owner: miss unit, store write, then TC read
    always_comb begin
      if (line_access) begin
        enable = 1'b1;
        write = line_write;
        addr = {line_set, line_way};
        wdata = line_wdata[k];
      end else if (store_write) begin
        enable = 1'b1;
        write = 1'b1;
        addr = dr_addr;
        wdata = merged;
      end else begin
        enable = tc_read[k];
        write = 1'b0;
        addr = {tc_set, tc_way};
        wdata = merged;
      end
    end

    // Open the pair's clocks for a TC lookup of the bank, a store held in DR
    // and a miss unit line access. Each term comes from registers, because
    // the store write and the TC read wait for the tag compare, which ends
    // the worst path. A lookup that misses or a cancelled store clocks the
    // bank once.
    assign clock_enable = line_access | (dr_store_valid & dr_banks[k]) | (tc_lookup & tc_banks[k]);

    lsu_sram_256x64 u_lo (
      .clk          (clk),
      .clock_enable (clock_enable),
      .scan_en      (scan_en),
      .enable       (enable),
      .write        (write),
      .addr         (addr),
      .wdata        (wdata[63:0]),
      .rdata        (bank_rdata[k][63:0])
    );

    lsu_sram_256x64 u_hi (
      .clk          (clk),
      .clock_enable (clock_enable),
      .scan_en      (scan_en),
      .enable       (enable),
      .write        (write),
      .addr         (addr),
      .wdata        (wdata[127:64]),
      .rdata        (bank_rdata[k][127:64])
    );

    // A store write never meets a TC read or a miss unit access of its bank
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(store_write && (tc_read[k] || line_access)));
        assert (!(line_access && tc_read[k]));
      end
    end
  end

endmodule
