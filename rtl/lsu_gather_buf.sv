// Gather buffer

module lsu_gather_buf import lsu_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            rd_en,
  // The top index and group bits are unused when GATHER_ENTRIES is below 128.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][6:0] rd_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0]    rd_data,
  output logic            rd_poison,
  input  logic            wr_en,
  input  logic            wr_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]      wr_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]    wr_data
);

  localparam int ENTRY_BITS = $clog2(GATHER_ENTRIES);
  localparam int GROUP_BITS = ENTRY_BITS - 3;

  logic [GATHER_GROUPS-1:0][7:0][15:0] storage;
  logic [GATHER_GROUPS-1:0] poison;
  logic [GROUP_BITS-1:0] write_group;

  assign write_group = wr_group[GROUP_BITS-1:0];

  // Store a group of eight entries behind its own clock gate
  for (genvar g = 0; g < GATHER_GROUPS; g++) begin : g_group
    logic write;
    logic group_clk;
    logic [7:0][15:0] entries;

    assign write = wr_en & ~wr_fail & (write_group == GROUP_BITS'(g));

    lsu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      entries <= wr_data;
    end

    assign storage[g] = entries;
  end

  // Set poison on a failed fill, clear it on any good write
  always_ff @(posedge clk) begin
    if (rst) begin
      poison <= '0;
    end else if (wr_en) begin
      poison[write_group] <= wr_fail;
    end
  end

  // Decode the entry and the group of every read port
  logic [7:0][7:0] entry_select;
  logic [7:0][GATHER_GROUPS-1:0] group_select;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry_select[k] = 8'(1) << rd_entry[k][2:0];
      group_select[k] = GATHER_GROUPS'(1) << rd_entry[k][ENTRY_BITS-1:3];
    end
  end

  // Select the entry within every group, then the group
  // An AND-OR tree on one-hot selects maps to AOI22 and AOI222 cells, about
  // half the area of a binary MUX2 tree in this library.
  logic [7:0][GATHER_GROUPS-1:0][15:0] group_word;
  logic [7:0][15:0] read_word;
  logic [7:0] read_poison;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_word[k] = '0;
      for (int g = 0; g < GATHER_GROUPS; g++) begin
        group_word[k][g] = '0;
        for (int i = 0; i < 8; i++) begin
          group_word[k][g] = group_word[k][g] | (storage[g][i] & {16{entry_select[k][i]}});
        end
        read_word[k] = read_word[k] | (group_word[k][g] & {16{group_select[k][g]}});
      end
      read_poison[k] = |(poison & group_select[k]);
    end
  end

  // Register the read in TC
  logic read_clk;

  lsu_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_word;
    rd_poison <= |read_poison;
  end

endmodule
