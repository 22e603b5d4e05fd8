// Cache tags and line state

module lsu_tags import lsu_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // AG lookup
  input  logic                      lookup_en,
  input  logic [SET_BITS-1:0]       lookup_set,

  // TC compare
  input  logic                      tc_lookup,
  input  logic [SET_BITS-1:0]       tc_set,
  input  logic [CACHE_TAG_BITS-1:0] tc_tag,
  output logic                      tc_hit,
  output logic                      tc_hit_way,
  output logic                      tc_victim_way,
  output logic [1:0][CACHE_TAG_BITS-1:0] tc_way_tag,

  // DR store
  input  logic                      dr_store,

  // Miss unit access
  input  logic                      tag_access,
  input  logic                      tag_write,
  input  logic [SET_BITS-1:0]       tag_set,
  input  logic [1:0][CACHE_TAG_BITS-1:0] tag_wdata,
  input  logic                      line_fill,
  input  logic                      line_clean,
  input  logic [SET_BITS-1:0]       line_set,
  input  logic                      line_way,
  input  logic                      invalidate_all,
  output logic [1:0]                line_valid,
  output logic [1:0]                line_dirty
);

  logic [SETS-1:0][1:0] valid;
  logic [SETS-1:0][1:0] dirty;
  logic [SETS-1:0] lru;
  logic [SET_BITS-1:0] dr_set;
  logic dr_way;
  logic [63:0] ram_wdata;
  // Bits 63:51 and 31:19 of the tag word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] way_match;
  logic [1:0] set_valid;

  // Tag RAM, one word per set with way 0 in bits 18:0 and way 1 in bits 50:32
  assign ram_wdata = {13'b0, tag_wdata[1], 13'b0, tag_wdata[0]};

  // Clock the tag RAM only when it is enabled, since both enables come from registers
  lsu_sram_128x64 u_tag_ram (
    .clk          (clk),
    .clock_enable (tag_access | lookup_en),
    .scan_en      (scan_en),
    .enable       (tag_access | lookup_en),
    .write        (tag_access & tag_write),
    .addr         (tag_access ? tag_set : lookup_set),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata)
  );

  assign tc_way_tag[0] = ram_rdata[18:0];
  assign tc_way_tag[1] = ram_rdata[50:32];

  // Compare both ways in the cycle after the read
  assign set_valid = valid[tc_set];
  assign way_match[0] = set_valid[0] & (tc_way_tag[0] == tc_tag);
  assign way_match[1] = set_valid[1] & (tc_way_tag[1] == tc_tag);
  assign tc_hit = |way_match;
  assign tc_hit_way = way_match[1];

  // Take an invalid way first, way 0 before way 1, else the older way
  always_comb begin
    if (!set_valid[0]) begin
      tc_victim_way = 1'b0;
    end else if (!set_valid[1]) begin
      tc_victim_way = 1'b1;
    end else begin
      tc_victim_way = lru[tc_set];
    end
  end

  // Keep the hit line's place for the store's DR cycle
  always_ff @(posedge clk) begin
    dr_set <= tc_set;
    dr_way <= tc_hit_way;
  end

  // Update valid, dirty and LRU bits, one set at a time
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic store_here;
    logic fill_here;
    logic clean_here;
    logic hit_here;

    assign store_here = dr_store && (dr_set == SET_BITS'(s));
    assign fill_here = line_fill && (line_set == SET_BITS'(s));
    assign clean_here = line_clean && (line_set == SET_BITS'(s));
    assign hit_here = tc_lookup && tc_hit && (tc_set == SET_BITS'(s));

    for (genvar w = 0; w < 2; w++) begin : g_way
      always_ff @(posedge clk) begin
        if (rst || invalidate_all) begin
          valid[s][w] <= 1'b0;
          dirty[s][w] <= 1'b0;
        end else if (line_way == 1'(w) && (fill_here || clean_here)) begin
          valid[s][w] <= valid[s][w] | fill_here;
          dirty[s][w] <= 1'b0;
        end else if (store_here && dr_way == 1'(w)) begin
          dirty[s][w] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lru[s] <= 1'b0;
      end else if (fill_here) begin
        lru[s] <= ~line_way;
      end else if (hit_here) begin
        lru[s] <= ~tc_hit_way;
      end
    end
  end

  assign line_valid = valid[line_set];
  assign line_dirty = dirty[line_set];

  // The miss unit owns the tag port only while no lookup runs
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tag_access && lookup_en));
    end
  end

endmodule
