// Issue stage and pipeline control

module lsu_issue import lsu_pkg::*; (
  input  logic            clk,
  input  logic            rst,

  // Request port
  input  logic            req_valid,
  output logic            req_ready,
  input  logic [2:0]      req_op,
  input  logic [31:0]     req_addr,
  input  logic [15:0]     req_wstrb,
  input  logic [127:0]    req_wdata,
  input  logic [55:0]     req_index,
  input  logic [5:0]      req_tag,

  // CSR command
  input  logic            cmd_pending,
  output logic            pipe_idle,

  // AG stage
  output logic            ag_lookup,
  output logic [2:0]      ag_op,
  output logic [31:0]     ag_addr,
  output logic [55:0]     ag_index,
  output logic            ag_second,
  output logic [127:0]    ag_wdata,
  output logic [15:0]     ag_wstrb,
  output logic            ag_store_first,
  input  logic [3:0]      ag_group,

  // TC stage
  input  logic            tc_hit,
  input  logic [3:0]      tc_banks,
  output logic            tc_lookup,
  output logic            tc_miss,
  output logic [2:0]      tc_op,
  output logic [3:0]      tc_read,
  output logic            tc_gather,

  // DR stage
  output logic            dr_store_valid,
  output logic            dr_store,
  output logic [1:0]      dr_bank,
  output logic            dr_gather,
  output logic [5:0]      dr_tag,

  // RO stage
  output logic [3:0]      ro_offset,
  output logic            ro_merge,
  output logic            ro_lcb_load,

  // RS stage
  output logic            rs_load,
  output logic [5:0]      rs_tag,
  output logic            rs_error,

  // Gather-buffer write
  input  logic [127:0]    fill_data,
  output logic            gb_wr_en,
  output logic            gb_wr_fail,
  output logic [3:0]      gb_wr_group,
  output logic [127:0]    gb_wr_data,

  // Replay after a miss
  input  logic            replay_start,
  input  logic            replay_fail,
  output logic [31:0]     miss_req_addr,

  // Events
  output logic            ev_load,
  output logic            ev_cross_load,
  output logic            ev_store,
  output logic            ev_gather,
  output logic            ev_stall,
  output logic            ev_rsvd_op
);

  typedef struct packed {
    logic [2:0]   op;
    logic [31:0]  addr;
    logic [15:0]  wstrb;
    logic [127:0] wdata;
    logic [6:0]   index0;
    logic [5:0]   tag;
  } record_t;

  function automatic logic is_cache(input logic [2:0] op);
    return (op == OP_LOAD) || (op == OP_STORE) || (op == OP_GB_FILL);
  endfunction

  function automatic logic is_gather(input logic [2:0] op);
    return (op == OP_GATHER) || (op == OP_GATHER_STRIDE);
  endfunction

  function automatic logic crosses(input logic [2:0] op, input logic [5:0] offset);
    return ((op == OP_LOAD) || (op == OP_STORE)) && (offset > 6'd48);
  endfunction

  // Replay history: the last three cache operations issued
  record_t [2:0] history;
  logic [1:0] write_slot;
  logic [1:0] replay_slot;
  logic [1:0] replay_left;
  logic miss_active;
  logic replaying;
  logic fail_next;

  // Issue state
  logic [1:0] hold;
  logic [2:0] fill_recent;
  logic [6:4] load_answer;

  // Selected operation
  logic accept;
  logic replay_issue;
  logic issue;
  record_t issue_record;
  logic [55:0] issue_index;
  logic issue_cross;
  logic [1:0] issue_slot;
  logic issue_squash;
  logic gather_request;
  logic buffer_request;

  // AG stage
  logic ag_valid;
  logic [15:0] ag_wstrb_q;
  logic [5:0] ag_tag;
  logic ag_fail;
  logic ag_cross;
  logic [1:0] ag_slot;

  // TC stage
  logic tc_valid;
  logic [5:0] tc_tag;
  logic tc_fail;
  logic tc_second;
  logic tc_cross;
  logic [1:0] tc_slot;
  logic [5:0] tc_offset;
  logic [3:0] tc_group;

  // DR stage
  logic dr_valid;
  logic [2:0] dr_op;
  logic dr_fail;
  logic dr_second;
  logic dr_cross;
  logic [5:0] dr_offset;
  logic [3:0] dr_group;

  // RO stage
  logic ro_valid;
  logic [2:0] ro_op;
  logic [5:0] ro_tag;
  logic ro_fail;
  logic ro_second;
  logic ro_cross;
  logic [3:0] ro_group;
  logic ro_fill;
  logic ag_buffer_write;

  // Select a replay ahead of a new request
  assign replay_issue = replaying & (hold == 2'd0);
  assign accept = req_valid & req_ready;
  assign issue = accept | replay_issue;

  always_comb begin
    if (replay_issue) begin
      issue_record = history[replay_slot];
      issue_index = {49'b0, history[replay_slot].index0};
      issue_slot = replay_slot;
    end else begin
      issue_record.op = req_op;
      issue_record.addr = req_addr;
      issue_record.wstrb = req_wstrb;
      issue_record.wdata = req_wdata;
      issue_record.index0 = req_index[6:0];
      issue_record.tag = req_tag;
      issue_index = req_index;
      issue_slot = write_slot;
    end
  end

  assign issue_cross = crosses(issue_record.op, issue_record.addr[5:0]);

  // Hold acceptance for the extra issue cycles, a taken response cycle, an
  // unwritten GB_FILL, a miss or a command
  assign gather_request = is_gather(req_op);
  assign buffer_request = gather_request | (req_op == OP_GB_WRITE);
  assign req_ready = ~rst & ~miss_active & ~cmd_pending & (hold == 2'd0)
                   & ~(gather_request & load_answer[4])
                   & ~(buffer_request & (fill_recent != 3'b000));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 2'd0;
      fill_recent <= 3'b000;
      load_answer <= 3'b000;
    end else begin
      if (issue) begin
        if (issue_record.op == OP_STORE) begin
          hold <= issue_cross ? 2'd2 : 2'd1;
        end else begin
          hold <= issue_cross ? 2'd1 : 2'd0;
        end
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      fill_recent <= {fill_recent[1:0], issue & (issue_record.op == OP_GB_FILL)};
      load_answer[4] <= load_answer[5];
      load_answer[5] <= load_answer[6] | (issue & (issue_record.op == OP_LOAD) & ~issue_cross);
      load_answer[6] <= issue & (issue_record.op == OP_LOAD) & issue_cross;
    end
  end

  // Find a miss in TC
  assign tc_lookup = tc_valid & is_cache(tc_op) & ~tc_fail;
  assign tc_miss = tc_lookup & ~tc_hit;
  assign tc_read = tc_banks & {4{tc_lookup & tc_hit}};
  assign tc_gather = tc_valid & is_gather(tc_op);

  // Younger cache operations in AG and at the issue port are squashed on a miss
  assign issue_squash = tc_miss & is_cache(issue_record.op);

  // Keep every issued cache operation for a possible replay
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
    end else if (accept && is_cache(req_op)) begin
      write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && is_cache(req_op)) begin
      history[write_slot] <= issue_record;
    end
  end

  // Replay the missing operation and every younger cache operation in order
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_active <= 1'b0;
      replaying <= 1'b0;
      fail_next <= 1'b0;
      replay_slot <= 2'd0;
      replay_left <= 2'd0;
    end else if (tc_miss) begin
      miss_active <= 1'b1;
      replaying <= 1'b0;
      replay_slot <= tc_slot;
      replay_left <= 2'd1
                   + {1'b0, ag_valid & is_cache(ag_op) & ~ag_second}
                   + {1'b0, issue & is_cache(issue_record.op)}
                   + (replay_left - {1'b0, replay_issue});
    end else if (replay_start) begin
      replaying <= 1'b1;
      fail_next <= replay_fail;
    end else if (replay_issue) begin
      replay_slot <= (replay_slot == 2'd2) ? 2'd0 : replay_slot + 2'd1;
      replay_left <= replay_left - 2'd1;
      fail_next <= 1'b0;
      if (replay_left == 2'd1) begin
        replaying <= 1'b0;
        miss_active <= 1'b0;
      end
    end
  end

  assign miss_req_addr = history[replay_slot].addr;

  // AG stage: a new operation, or the second pass of a crossing one
  always_ff @(posedge clk) begin
    if (rst) begin
      ag_valid <= 1'b0;
    end else if (issue) begin
      ag_valid <= (issue_record.op != OP_RESERVED_6) && (issue_record.op != OP_RESERVED_7) && !issue_squash;
    end else if (ag_valid && ag_cross && !ag_second) begin
      ag_valid <= ~tc_miss;
    end else begin
      ag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ag_op <= issue_record.op;
      ag_addr <= issue_record.addr;
      ag_wstrb_q <= issue_record.wstrb;
      ag_wdata <= issue_record.wdata;
      ag_index <= issue_index;
      ag_tag <= issue_record.tag;
      ag_fail <= replay_issue & fail_next;
      ag_cross <= issue_cross;
      ag_slot <= issue_slot;
      ag_second <= 1'b0;
    end else if (ag_cross && !ag_second) begin
      ag_second <= 1'b1;
    end
  end

  assign ag_wstrb = ag_wstrb_q;
  assign ag_lookup = ag_valid & is_cache(ag_op) & ~ag_fail;
  assign ag_store_first = ag_valid & (ag_op == OP_STORE) & ~ag_second;
  assign ag_buffer_write = ag_valid & (ag_op == OP_GB_WRITE);

  // TC stage
  always_ff @(posedge clk) begin
    if (rst) begin
      tc_valid <= 1'b0;
    end else begin
      tc_valid <= ag_valid & (ag_op != OP_GB_WRITE) & ~(tc_miss & is_cache(ag_op));
    end
  end

  always_ff @(posedge clk) begin
    tc_op <= ag_op;
    tc_tag <= ag_tag;
    tc_fail <= ag_fail;
    tc_second <= ag_second;
    tc_cross <= ag_cross;
    tc_slot <= ag_slot;
    tc_offset <= ag_addr[5:0];
    tc_group <= ag_group;
  end

  // DR stage: hits, failed replays and gathers go on
  always_ff @(posedge clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= tc_valid & (~is_cache(tc_op) | tc_fail | tc_hit);
    end
  end

  always_ff @(posedge clk) begin
    dr_op <= tc_op;
    dr_tag <= tc_tag;
    dr_fail <= tc_fail;
    dr_second <= tc_second;
    dr_cross <= tc_cross;
    dr_offset <= tc_offset;
    dr_group <= tc_group;
  end

  // Drop the first pass of a crossing store when its second pass misses, so
  // that a store never writes half its bytes
  assign dr_store_valid = dr_valid & (dr_op == OP_STORE) & ~dr_fail;
  assign dr_store = dr_store_valid & ~(tc_miss & dr_cross & ~dr_second);
  assign dr_bank = dr_offset[5:4];
  assign dr_gather = dr_valid & is_gather(dr_op);

  // RO stage
  always_ff @(posedge clk) begin
    if (rst) begin
      ro_valid <= 1'b0;
    end else begin
      ro_valid <= dr_valid & ((dr_op == OP_LOAD) | (dr_op == OP_GB_FILL));
    end
  end

  always_ff @(posedge clk) begin
    ro_op <= dr_op;
    ro_tag <= dr_tag;
    ro_fail <= dr_fail;
    ro_second <= dr_second;
    ro_cross <= dr_cross;
    ro_offset <= dr_offset[3:0];
    ro_group <= dr_group;
  end

  assign ro_merge = ro_cross & ro_second;
  assign ro_lcb_load = ro_valid & (ro_op == OP_LOAD) & ro_cross & ~ro_second;
  assign ro_fill = ro_valid & (ro_op == OP_GB_FILL);

  // RS stage: the load answers from its last pass
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_load <= 1'b0;
    end else begin
      rs_load <= ro_valid & (ro_op == OP_LOAD) & (~ro_cross | ro_second);
    end
  end

  always_ff @(posedge clk) begin
    rs_tag <= ro_tag;
    rs_error <= ro_fail;
  end

  // Gather-buffer write: GB_WRITE at the end of AG, GB_FILL at the end of RO
  assign gb_wr_en = ag_buffer_write | ro_fill;
  assign gb_wr_fail = ro_fill & ro_fail;
  assign gb_wr_group = ag_buffer_write ? ag_group : ro_group;
  assign gb_wr_data = ag_buffer_write ? ag_wdata : fill_data;

  assign pipe_idle = ~miss_active & (hold == 2'd0) & ~ag_valid & ~tc_valid & ~dr_valid & ~ro_valid & ~rs_load;

  // Events, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_load <= 1'b0;
      ev_cross_load <= 1'b0;
      ev_store <= 1'b0;
      ev_gather <= 1'b0;
      ev_stall <= 1'b0;
      ev_rsvd_op <= 1'b0;
    end else begin
      ev_load <= accept & (req_op == OP_LOAD);
      ev_cross_load <= accept & (req_op == OP_LOAD) & crosses(req_op, req_addr[5:0]);
      ev_store <= accept & (req_op == OP_STORE);
      ev_gather <= accept & gather_request;
      ev_stall <= req_valid & ~req_ready;
      ev_rsvd_op <= accept & ((req_op == OP_RESERVED_6) | (req_op == OP_RESERVED_7));
    end
  end

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ag_buffer_write && ro_fill));
      assert (!(accept && replay_issue));
    end
  end

endmodule
