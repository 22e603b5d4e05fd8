// Gather buffer

module lsu_gather_buf import lsu_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            rd_en,
  // The top index and group bits are unused at 64 entries.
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

  logic [16*GATHER_ENTRIES-1:0] storage;
  logic [GATHER_GROUPS-1:0] poison;
  logic [GROUP_BITS-1:0] write_group;
  logic [127:0] read_word;
  logic [7:0] read_poison;

  assign write_group = wr_group[GROUP_BITS-1:0];

  // Store a group of eight entries behind its own clock gate
  for (genvar g = 0; g < GATHER_GROUPS; g++) begin : g_group
    logic write;
    logic group_clk;
    logic [127:0] entries;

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

    assign storage[128*g +: 128] = entries;
  end

  // Set poison on a failed fill, clear it on any good write
  always_ff @(posedge clk) begin
    if (rst) begin
      poison <= '0;
    end else if (wr_en) begin
      poison[write_group] <= wr_fail;
    end
  end

  // Read ports
  // Each port decodes its entry and group one-hot and selects through an
  // AND-OR tree, entry within every group first, then the group. This maps to
  // AOI22 and AOI222 cells, about half the area of a binary MUX2 tree.
  for (genvar k = 0; k < 8; k++) begin : g_port
    logic [7:0] entry_select;
    logic [GATHER_GROUPS-1:0] group_select;
    logic [16*GATHER_GROUPS-1:0] group_word;
    logic [15:0] word;

    assign entry_select = 8'(1) << rd_entry[k][2:0];
    assign group_select = GATHER_GROUPS'(1) << rd_entry[k][ENTRY_BITS-1:3];

    for (genvar g = 0; g < GATHER_GROUPS; g++) begin : g_group
      logic [15:0] selected;

      always_comb begin
        selected = '0;
        for (int i = 0; i < 8; i++) begin
          selected = selected | (storage[128*g+16*i +: 16] & {16{entry_select[i]}});
        end
      end

      assign group_word[16*g +: 16] = selected & {16{group_select[g]}};
    end

    always_comb begin
      word = '0;
      for (int g = 0; g < GATHER_GROUPS; g++) begin
        word = word | group_word[16*g +: 16];
      end
    end

    assign read_word[16*k +: 16] = word;
    assign read_poison[k] = |(poison & group_select);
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
