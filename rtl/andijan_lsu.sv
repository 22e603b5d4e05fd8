// Andijan-LSU top

module andijan_lsu import lsu_pkg::*; (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Issue request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_op,
  input  logic [31:0]  req_addr,
  input  logic [15:0]  req_wstrb,
  input  logic [127:0] req_wdata,
  input  logic [55:0]  req_index,
  input  logic [5:0]   req_tag,

  // Register-file response
  output logic         resp_valid,
  output logic [5:0]   resp_tag,
  output logic [127:0] resp_data,
  output logic         resp_error,

  // Cluster L2
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [27:0]  l2_req_addr,
  output logic [127:0] l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [127:0] l2_rsp_data,
  input  logic         l2_rsp_error,
  input  logic         l2_rst_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  // Chains are stitched after placement, so nothing reads scan_in yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // Resets
  logic rst;
  logic fabric_rst;

  // AG stage
  logic ag_lookup;
  logic [2:0] ag_op;
  logic [31:0] ag_addr;
  logic [55:0] ag_index;
  logic ag_second;
  logic [127:0] ag_wdata;
  logic [15:0] ag_wstrb;
  logic ag_store_first;
  logic [3:0] ag_group;
  logic [SET_BITS-1:0] lookup_set;

  // TC stage
  logic [SET_BITS-1:0] tc_set;
  logic [CACHE_TAG_BITS-1:0] tc_tag;
  logic [3:0] tc_banks;
  logic [7:0][6:0] tc_entry;
  logic tc_lookup;
  logic tc_hit;
  logic tc_hit_way;
  logic tc_miss;
  logic [2:0] tc_op;
  logic [3:0] tc_read;
  logic tc_gather;
  logic tc_victim_way;
  logic [1:0][CACHE_TAG_BITS-1:0] tc_way_tag;

  // DR, RO and RS stages
  logic dr_store_valid;
  logic dr_store;
  logic [1:0] dr_bank;
  logic dr_gather;
  logic [5:0] dr_tag;
  logic [255:0] store_data;
  logic [31:0] store_mask;
  logic [3:0][127:0] bank_rdata;
  logic [127:0] window_low;
  logic [3:0] ro_offset;
  logic ro_merge;
  logic ro_lcb_load;
  logic [127:0] lcb_data;
  logic [127:0] load_data;
  logic rs_load;
  logic [5:0] rs_tag;
  logic rs_error;

  // Gather buffer
  logic gb_wr_en;
  logic gb_wr_fail;
  logic [3:0] gb_wr_group;
  logic [127:0] gb_wr_data;
  logic [127:0] gb_rd_data;
  logic gb_rd_poison;

  // Miss unit
  logic replay_start;
  logic replay_fail;
  logic [31:0] miss_req_addr;
  logic pipe_idle;
  logic tag_access;
  logic tag_write;
  logic [SET_BITS-1:0] tag_set;
  logic [1:0][CACHE_TAG_BITS-1:0] tag_wdata;
  logic line_fill;
  logic line_clean;
  logic [SET_BITS-1:0] line_set;
  logic line_way;
  logic invalidate_all;
  logic [1:0] line_valid;
  logic [1:0] line_dirty;
  logic line_access;
  logic line_write;
  logic [3:0][127:0] line_wdata;

  // L2 port
  logic send;
  logic send_write;
  logic [L2_ADDR_BITS-1:0] send_addr;
  logic [127:0] send_data;
  logic send_free;
  logic beats_owed;
  logic refill_active;
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_error;

  // Registers and events
  logic csr_req;
  logic csr_write;
  logic [9:0] csr_word;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic csr_err;
  logic [31:0] csr_rdata;
  logic cmd_pending;
  logic cmd_clean;
  logic cmd_invalidate;
  logic cmd_done;
  logic ev_load;
  logic ev_load_miss;
  logic ev_cross_load;
  logic ev_store;
  logic ev_store_miss;
  logic ev_gather;
  logic ev_writeback;
  logic ev_stall;
  logic ev_l2_error;
  logic [31:0] ev_error_addr;
  logic ev_rsvd_op;

  assign scan_out = 9'b0;

  // Reset synchronizers
  lsu_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  lsu_reset_sync u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (hresetn),
    .rst   (fabric_rst)
  );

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
    .dr_store_valid (dr_store_valid),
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

  // Tags and line state
  lsu_tags u_tags (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lookup_en      (ag_lookup),
    .lookup_set     (lookup_set),
    .tc_lookup      (tc_lookup),
    .tc_set         (tc_set),
    .tc_tag         (tc_tag),
    .tc_hit         (tc_hit),
    .tc_hit_way     (tc_hit_way),
    .tc_victim_way  (tc_victim_way),
    .tc_way_tag     (tc_way_tag),
    .dr_store       (dr_store),
    .tag_access     (tag_access),
    .tag_write      (tag_write),
    .tag_set        (tag_set),
    .tag_wdata      (tag_wdata),
    .line_fill      (line_fill),
    .line_clean     (line_clean),
    .line_set       (line_set),
    .line_way       (line_way),
    .invalidate_all (invalidate_all),
    .line_valid     (line_valid),
    .line_dirty     (line_dirty)
  );

  // Data banks
  lsu_data u_data (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tc_lookup      (tc_lookup),
    .tc_banks       (tc_banks),
    .tc_read        (tc_read),
    .tc_set         (tc_set),
    .tc_way         (tc_hit_way),
    .dr_store_valid (dr_store_valid),
    .dr_write       (dr_store),
    .dr_bank        (dr_bank),
    .store_data     (store_data),
    .store_mask     (store_mask),
    .line_access    (line_access),
    .line_write     (line_write),
    .line_set       (line_set),
    .line_way       (line_way),
    .line_wdata     (line_wdata),
    .bank_rdata     (bank_rdata)
  );

  // Line-crossing buffer
  lsu_lcb u_lcb (
    .clk        (clk),
    .load       (ro_lcb_load),
    .first_half (window_low),
    .data       (lcb_data)
  );

  // Load and store alignment
  lsu_load_align u_load_align (
    .clk       (clk),
    .bank_data (bank_rdata),
    .dr_bank   (dr_bank),
    .ro_offset (ro_offset),
    .ro_merge  (ro_merge),
    .lcb_data  (lcb_data),
    .window_low (window_low),
    .load_data (load_data)
  );

  lsu_store_align u_store_align (
    .clk         (clk),
    .load        (ag_store_first),
    .offset      (ag_addr[3:0]),
    .wdata       (ag_wdata),
    .wstrb       (ag_wstrb),
    .window_data (store_data),
    .window_mask (store_mask)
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

  // Miss and command sequencer
  lsu_miss u_miss (
    .clk            (clk),
    .rst            (rst),
    .tc_miss        (tc_miss),
    .tc_op          (tc_op),
    .tc_set         (tc_set),
    .tc_tag         (tc_tag),
    .tc_victim_way  (tc_victim_way),
    .tc_way_tag     (tc_way_tag),
    .miss_req_addr  (miss_req_addr),
    .replay_start   (replay_start),
    .replay_fail    (replay_fail),
    .cmd_pending    (cmd_pending),
    .cmd_clean      (cmd_clean),
    .cmd_invalidate (cmd_invalidate),
    .pipe_idle      (pipe_idle),
    .cmd_done       (cmd_done),
    .tag_access     (tag_access),
    .tag_write      (tag_write),
    .tag_set        (tag_set),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tc_way_tag),
    .line_fill      (line_fill),
    .line_clean     (line_clean),
    .line_set       (line_set),
    .line_way       (line_way),
    .invalidate_all (invalidate_all),
    .line_valid     (line_valid),
    .line_dirty     (line_dirty),
    .line_access    (line_access),
    .line_write     (line_write),
    .line_wdata     (line_wdata),
    .bank_rdata     (bank_rdata),
    .send           (send),
    .send_write     (send_write),
    .send_addr      (send_addr),
    .send_data      (send_data),
    .send_free      (send_free),
    .beats_owed     (beats_owed),
    .refill_active  (refill_active),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_error     (beat_error),
    .ev_load_miss   (ev_load_miss),
    .ev_store_miss  (ev_store_miss),
    .ev_writeback   (ev_writeback),
    .ev_l2_error    (ev_l2_error),
    .ev_error_addr  (ev_error_addr)
  );

  // L2 port
  lsu_l2_port u_l2_port (
    .clk           (clk),
    .rst           (rst),
    .l2_rst_n      (l2_rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_error  (l2_rsp_error),
    .send          (send),
    .send_write    (send_write),
    .send_addr     (send_addr),
    .send_data     (send_data),
    .send_free     (send_free),
    .beats_owed    (beats_owed),
    .refill_active (refill_active),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_error    (beat_error)
  );

  // AHB-Lite slave on hclk
  lsu_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_word      (csr_word),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_err       (csr_err),
    .csr_rdata     (csr_rdata)
  );

  // Control and status registers
  lsu_csr u_csr (
    .clk            (clk),
    .rst            (rst),
    .fabric_rst     (fabric_rst),
    .ahb_req        (csr_req),
    .ahb_write      (csr_write),
    .ahb_word       (csr_word),
    .ahb_wdata      (csr_wdata),
    .ahb_ack        (csr_ack),
    .ahb_err        (csr_err),
    .ahb_rdata      (csr_rdata),
    .cmd_pending    (cmd_pending),
    .cmd_clean      (cmd_clean),
    .cmd_invalidate (cmd_invalidate),
    .cmd_done       (cmd_done),
    .ev_load        (ev_load),
    .ev_load_miss   (ev_load_miss),
    .ev_cross_load  (ev_cross_load),
    .ev_store       (ev_store),
    .ev_store_miss  (ev_store_miss),
    .ev_gather      (ev_gather),
    .ev_writeback   (ev_writeback),
    .ev_stall       (ev_stall),
    .ev_l2_error    (ev_l2_error),
    .ev_error_addr  (ev_error_addr),
    .ev_rsvd_op     (ev_rsvd_op)
  );

endmodule
