// Issue, gather and response path

module gather_path import lsu_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Issue request
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [2:0]                req_op,
  input  logic [31:0]               req_addr,
  input  logic [15:0]               req_wstrb,
  input  logic [127:0]              req_wdata,
  input  logic [55:0]               req_index,
  input  logic [5:0]                req_tag,

  // Command sequencer and events
  input  logic                      cmd_pending,
  output logic                      pipe_idle,
  input  logic                      replay_start,
  input  logic                      replay_fail,
  output logic [31:0]               miss_req_addr,
  output logic                      ev_load,
  output logic                      ev_cross_load,
  output logic                      ev_store,
  output logic                      ev_gather,
  output logic                      ev_stall,
  output logic                      ev_rsvd_op,

  // Tag lookup and store window
  output logic                      ag_lookup,
  output logic [2:0]                ag_op,
  output logic [31:0]               ag_addr,
  output logic                      ag_second,
  output logic [127:0]              ag_wdata,
  output logic [15:0]               ag_wstrb,
  output logic                      ag_store_first,
  output logic [SET_BITS-1:0]       lookup_set,
  output logic [SET_BITS-1:0]       tc_set,
  output logic [CACHE_TAG_BITS-1:0] tc_tag,
  input  logic                      tc_hit,
  output logic                      tc_lookup,
  output logic                      tc_miss,
  output logic [2:0]                tc_op,
  output logic [3:0]                tc_read,

  // Data banks and load alignment
  output logic                      dr_store,
  output logic [1:0]                dr_bank,
  output logic [3:0]                ro_offset,
  output logic                      ro_merge,
  output logic                      ro_lcb_load,
  input  logic [127:0]              window_low,
  input  logic [127:0]              load_data,

  // Register-file response
  output logic                      resp_valid,
  output logic [5:0]                resp_tag,
  output logic [127:0]              resp_data,
  output logic                      resp_error
);

  logic [55:0] ag_index;
  logic [3:0] ag_group;
  logic [3:0] tc_banks;
  logic [7:0][6:0] tc_entry;
  logic tc_gather;
  logic dr_gather;
  logic [5:0] dr_tag;
  logic rs_load;
  logic [5:0] rs_tag;
  logic rs_error;
  logic gb_wr_en;
  logic gb_wr_fail;
  logic [3:0] gb_wr_group;
  logic [127:0] gb_wr_data;
  logic [127:0] gb_rd_data;
  logic gb_rd_poison;

  // Issue and pipeline control
  lsu_issue u_issue (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wstrb      (req_wstrb),
    .req_wdata      (req_wdata),
    .req_index      (req_index),
    .req_tag        (req_tag),
    .cmd_pending    (cmd_pending),
    .pipe_idle      (pipe_idle),
    .ag_lookup      (ag_lookup),
    .ag_op          (ag_op),
    .ag_addr        (ag_addr),
    .ag_index       (ag_index),
    .ag_second      (ag_second),
    .ag_wdata       (ag_wdata),
    .ag_wstrb       (ag_wstrb),
    .ag_store_first (ag_store_first),
    .ag_group       (ag_group),
    .tc_hit         (tc_hit),
    .tc_banks       (tc_banks),
    .tc_lookup      (tc_lookup),
    .tc_miss        (tc_miss),
    .tc_op          (tc_op),
    .tc_read        (tc_read),
    .tc_gather      (tc_gather),
    .dr_store       (dr_store),
    .dr_bank        (dr_bank),
    .dr_gather      (dr_gather),
    .dr_tag         (dr_tag),
    .ro_offset      (ro_offset),
    .ro_merge       (ro_merge),
    .ro_lcb_load    (ro_lcb_load),
    .rs_load        (rs_load),
    .rs_tag         (rs_tag),
    .rs_error       (rs_error),
    .fill_data      (window_low),
    .gb_wr_en       (gb_wr_en),
    .gb_wr_fail     (gb_wr_fail),
    .gb_wr_group    (gb_wr_group),
    .gb_wr_data     (gb_wr_data),
    .replay_start   (replay_start),
    .replay_fail    (replay_fail),
    .miss_req_addr  (miss_req_addr),
    .ev_load        (ev_load),
    .ev_cross_load  (ev_cross_load),
    .ev_store       (ev_store),
    .ev_gather      (ev_gather),
    .ev_stall       (ev_stall),
    .ev_rsvd_op     (ev_rsvd_op)
  );

  // Address generation
  lsu_agen u_agen (
    .clk        (clk),
    .ag_op      (ag_op),
    .ag_addr    (ag_addr),
    .ag_index   (ag_index),
    .ag_second  (ag_second),
    .lookup_set (lookup_set),
    .ag_group   (ag_group),
    .tc_set     (tc_set),
    .tc_tag     (tc_tag),
    .tc_banks   (tc_banks),
    .tc_entry   (tc_entry)
  );

  // Gather buffer
  lsu_gather_buf u_gather_buf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rd_en     (tc_gather),
    .rd_entry  (tc_entry),
    .rd_data   (gb_rd_data),
    .rd_poison (gb_rd_poison),
    .wr_en     (gb_wr_en),
    .wr_fail   (gb_wr_fail),
    .wr_group  (gb_wr_group),
    .wr_data   (gb_wr_data)
  );

  // Response
  lsu_resp u_resp (
    .clk          (clk),
    .rst          (rst),
    .load_valid   (rs_load),
    .load_tag     (rs_tag),
    .load_data    (load_data),
    .load_error   (rs_error),
    .gather_valid (dr_gather),
    .gather_tag   (dr_tag),
    .gather_data  (gb_rd_data),
    .gather_error (gb_rd_poison),
    .resp_valid   (resp_valid),
    .resp_tag     (resp_tag),
    .resp_data    (resp_data),
    .resp_error   (resp_error)
  );

endmodule
