// Miss and command sequencer

module lsu_miss import lsu_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,

  // Miss found in TC
  input  logic                      tc_miss,
  input  logic [2:0]                tc_op,
  input  logic [SET_BITS-1:0]       tc_set,
  input  logic [CACHE_TAG_BITS-1:0] tc_tag,
  input  logic                      tc_victim_way,
  input  logic [1:0][CACHE_TAG_BITS-1:0] tc_way_tag,
  input  logic [31:0]               miss_req_addr,

  // Replay of the missing operation
  output logic                      replay_start,
  output logic                      replay_fail,

  // CSR commands
  input  logic                      cmd_pending,
  input  logic                      cmd_clean,
  input  logic                      cmd_invalidate,
  input  logic                      pipe_idle,
  output logic                      cmd_done,

  // Tags and line state
  output logic                      tag_access,
  output logic                      tag_write,
  output logic [SET_BITS-1:0]       tag_set,
  output logic [1:0][CACHE_TAG_BITS-1:0] tag_wdata,
  input  logic [1:0][CACHE_TAG_BITS-1:0] tag_rdata,
  output logic                      line_fill,
  output logic                      line_clean,
  output logic [SET_BITS-1:0]       line_set,
  output logic                      line_way,
  output logic                      invalidate_all,
  input  logic [1:0]                line_valid,
  input  logic [1:0]                line_dirty,

  // Data banks
  output logic                      line_access,
  output logic                      line_write,
  output logic [3:0][127:0]         line_wdata,
  input  logic [3:0][127:0]         bank_rdata,

  // L2 port
  output logic                      send,
  output logic                      send_write,
  output logic [L2_ADDR_BITS-1:0]   send_addr,
  output logic [127:0]              send_data,
  input  logic                      send_free,
  input  logic                      beats_owed,
  output logic                      refill_active,
  input  logic                      beat_valid,
  input  logic [127:0]              beat_data,
  input  logic                      beat_error,

  // Events
  output logic                      ev_load_miss,
  output logic                      ev_store_miss,
  output logic                      ev_writeback,
  output logic                      ev_l2_error,
  output logic [31:0]               ev_error_addr
);

  typedef enum logic [3:0] {
    IDLE,
    VICTIM,
    WB_READ,
    WB_CAPTURE,
    WB_SEND,
    READ_SEND,
    BEATS,
    FILL,
    CLEAN_SET,
    CLEAN_TAG,
    INVALIDATE,
    DONE,
    DONE_WAIT
  } state_e;

  state_e state;
  logic cleaning;
  logic [SET_BITS-1:0] set_q;
  logic way_q;
  logic [CACHE_TAG_BITS-1:0] miss_tag;
  logic [1:0][CACHE_TAG_BITS-1:0] way_tag;
  logic [1:0] chunk;
  logic refill_error;
  logic [3:0][127:0] line_buffer;
  logic [1:0] dirty_lines;
  logic last_set;

  assign dirty_lines = line_valid & line_dirty;
  assign last_set = (set_q == SET_BITS'(SETS - 1));

  // Sequence misses, write-backs and commands
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cleaning <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tc_miss) begin
            state <= VICTIM;
            cleaning <= 1'b0;
          end else if (cmd_pending && pipe_idle) begin
            cleaning <= cmd_clean;
            if (cmd_clean) begin
              state <= CLEAN_SET;
            end else if (cmd_invalidate) begin
              state <= INVALIDATE;
            end else begin
              state <= DONE;
            end
          end
        end
        VICTIM: begin
          if (dirty_lines[way_q]) begin
            state <= WB_READ;
          end else begin
            state <= READ_SEND;
          end
        end
        WB_READ: begin
          state <= WB_CAPTURE;
        end
        WB_CAPTURE: begin
          state <= WB_SEND;
        end
        WB_SEND: begin
          if (send_free && chunk == 2'd3) begin
            if (!cleaning) begin
              state <= READ_SEND;
            end else if (way_q == 1'b0 && dirty_lines[1]) begin
              state <= WB_READ;
            end else if (last_set && cmd_invalidate) begin
              state <= INVALIDATE;
            end else if (last_set) begin
              state <= DONE;
            end else begin
              state <= CLEAN_SET;
            end
          end
        end
        READ_SEND: begin
          if (send_free && !beats_owed) begin
            state <= BEATS;
          end
        end
        BEATS: begin
          if (beat_valid && chunk == 2'd3) begin
            state <= FILL;
          end
        end
        FILL: begin
          state <= IDLE;
        end
        CLEAN_SET: begin
          if (dirty_lines != 2'b00) begin
            state <= CLEAN_TAG;
          end else if (last_set && cmd_invalidate) begin
            state <= INVALIDATE;
          end else if (last_set) begin
            state <= DONE;
          end
        end
        CLEAN_TAG: begin
          state <= WB_READ;
        end
        INVALIDATE: begin
          state <= DONE;
        end
        DONE: begin
          // The command ends once the L2 has accepted its last write
          if (send_free) begin
            state <= DONE_WAIT;
          end
        end
        DONE_WAIT: begin
          if (!cmd_pending) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the missing line and its victim
  always_ff @(posedge clk) begin
    if (state == IDLE && tc_miss) begin
      set_q <= tc_set;
      miss_tag <= tc_tag;
      way_tag <= tc_way_tag;
    end else if (state == IDLE) begin
      set_q <= '0;
    end else if (state == CLEAN_SET && dirty_lines == 2'b00 && !last_set) begin
      set_q <= set_q + 1'b1;
    end else if (state == CLEAN_TAG) begin
      way_tag <= tag_rdata;
    end else if (state == WB_SEND && send_free && chunk == 2'd3 && cleaning) begin
      if (!(way_q == 1'b0 && dirty_lines[1])) begin
        set_q <= set_q + 1'b1;
      end
    end
  end

  // Reset the victim way, because synthesis merges its two uses in the
  // sequencer's next-state logic and a gate-level run would otherwise carry
  // its power-up X into l2_req_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      way_q <= 1'b0;
    end else if (state == IDLE && tc_miss) begin
      way_q <= tc_victim_way;
    end else if (state == CLEAN_TAG) begin
      way_q <= ~dirty_lines[0];
    end else if (state == WB_SEND && send_free && chunk == 2'd3 && cleaning && way_q == 1'b0 && dirty_lines[1]) begin
      way_q <= 1'b1;
    end
  end

  // Count chunks of a write-back and beats of a refill
  always_ff @(posedge clk) begin
    if (state == WB_CAPTURE || state == READ_SEND) begin
      chunk <= 2'd0;
    end else if ((state == WB_SEND && send_free) || (state == BEATS && beat_valid)) begin
      chunk <= chunk + 2'd1;
    end
  end

  // Collect the victim line or the refill beats. The line is written to the
  // banks only after its fourth beat, so a refill that fails leaves the way
  // as it was.
  always_ff @(posedge clk) begin
    if (state == WB_CAPTURE) begin
      line_buffer <= bank_rdata;
    end else if (state == BEATS && beat_valid) begin
      line_buffer[chunk] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_SEND) begin
      refill_error <= 1'b0;
    end else if (state == BEATS && beat_valid && beat_error) begin
      refill_error <= 1'b1;
    end
  end

  // Tag port: read for a clean, write after a good refill
  assign tag_access = (state == CLEAN_SET && dirty_lines != 2'b00) || (state == FILL && !refill_error);
  assign tag_write = (state == FILL);
  assign tag_set = set_q;
  assign tag_wdata[0] = (way_q == 1'b0) ? miss_tag : way_tag[0];
  assign tag_wdata[1] = (way_q == 1'b1) ? miss_tag : way_tag[1];

  // Line state
  assign line_set = set_q;
  assign line_way = way_q;
  assign line_fill = (state == FILL) && !refill_error;
  assign line_clean = (state == WB_SEND) && send_free && (chunk == 2'd3) && cleaning;
  assign invalidate_all = (state == INVALIDATE);

  // Bank access: read the victim, write the refilled line
  assign line_access = (state == WB_READ) || line_fill;
  assign line_write = (state == FILL);
  assign line_wdata = line_buffer;

  // L2 requests: four chunk writes, then one line read
  assign send = ((state == WB_SEND) && send_free) || ((state == READ_SEND) && send_free && !beats_owed);
  assign send_write = (state == WB_SEND);
  assign send_addr = (state == WB_SEND) ? {way_tag[way_q], set_q, chunk} : {miss_tag, set_q, 2'b00};
  assign send_data = line_buffer[chunk];
  assign refill_active = (state == BEATS);

  // Replay after the refill, with the failing operation marked
  assign replay_start = (state == FILL);
  assign replay_fail = refill_error;
  assign cmd_done = (state == DONE) && send_free;

  // Events, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_load_miss <= 1'b0;
      ev_store_miss <= 1'b0;
      ev_writeback <= 1'b0;
      ev_l2_error <= 1'b0;
    end else begin
      ev_load_miss <= (state == IDLE) && tc_miss && (tc_op == OP_LOAD);
      ev_store_miss <= (state == IDLE) && tc_miss && (tc_op == OP_STORE);
      ev_writeback <= (state == WB_SEND) && send_free && (chunk == 2'd3);
      ev_l2_error <= (state == FILL) && refill_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL) begin
      ev_error_addr <= miss_req_addr;
    end
  end

  // A miss is found only while the sequencer is idle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tc_miss && state != IDLE));
    end
  end

endmodule
