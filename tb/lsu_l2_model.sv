// Cluster L2 model

module lsu_l2_model (
  input  logic         clk,
  input  logic         checks_on,
  input  logic         core_rst_q,
  input  logic         core_rst_qq,
  input  logic         l2_rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic         l2_req_write,
  input  logic [27:0]  l2_req_addr,
  input  logic [127:0] l2_req_data,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [127:0] l2_rsp_data,
  output logic         l2_rsp_error
);

  // contents and error lines, also written by the bench
  bit [127:0] mem[bit [27:0]];
  bit bad_line[bit [25:0]];
  int error_beat;

  // service settings
  int ready_percent;
  int first_beat_min;
  int first_beat_max;
  int beat_gap_max;
  bit hold_ready_low;
  bit hold_beats;
  bit [31:0] random_state;
  string subcase;

  // reads in service, four beats each
  bit [127:0] beat_data[$];
  bit beat_error[$];
  int beat_wait[$];
  int owed_beats;

  // previous cycle of the request channel
  bit prev_valid;
  bit prev_ready;
  bit prev_write;
  bit [27:0] prev_addr;
  bit [127:0] prev_data;

  int reads_accepted;
  int writes_accepted;

  // The L2 side of the port in reset takes no request and sends no beat.
  logic req_ready_q;
  logic rsp_valid_q;
  assign l2_req_ready = req_ready_q && l2_rst_n;
  assign l2_rsp_valid = rsp_valid_q && l2_rst_n;

  initial begin
    error_beat = 2;
    ready_percent = 100;
    first_beat_min = 2;
    first_beat_max = 2;
    beat_gap_max = 0;
    hold_ready_low = 0;
    hold_beats = 0;
    subcase = "";
    owed_beats = 0;
    prev_valid = 0;
    prev_ready = 0;
    prev_write = 0;
    prev_addr = '0;
    prev_data = '0;
    reads_accepted = 0;
    writes_accepted = 0;
    req_ready_q = 0;
    rsp_valid_q = 0;
    l2_rsp_data = '0;
    l2_rsp_error = 0;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit [127:0] read_block(bit [27:0] block);
    if (mem.exists(block))
      return mem[block];
    return lsu_ref_pkg::mem_default(block);
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL L2 model at %0t%s: %s", $time, subcase == "" ? "" : {" in ", subcase}, reason);
    $fatal(1, "L2 model: %s", reason);
  endfunction

  always @(posedge clk) begin : service
    bit handshake;
    bit beat_taken;
    handshake = l2_req_valid && l2_req_ready;
    beat_taken = l2_rsp_valid && l2_rsp_ready;

    // check the request channel protocol
    if (checks_on && prev_valid && !prev_ready && !(core_rst_q && !core_rst_qq)) begin
      if (!l2_req_valid)
        fail("l2_req_valid fell without a handshake");
      else if (l2_req_write != prev_write || l2_req_addr != prev_addr || l2_req_data != prev_data)
        fail($sformatf("L2 request changed while not accepted (addr %07h to %07h)", prev_addr,
                       l2_req_addr));
    end
    if (checks_on && l2_req_valid && !l2_req_write && owed_beats > 0)
      fail($sformatf("read request addr=%07h presented while %0d beats are owed", l2_req_addr,
                     owed_beats));

    // take a beat
    if (beat_taken) begin
      void'(beat_data.pop_front());
      void'(beat_error.pop_front());
      void'(beat_wait.pop_front());
      owed_beats--;
    end

    // serve an accepted request
    if (handshake) begin
      if (l2_req_write) begin
        mem[l2_req_addr] = l2_req_data;
        writes_accepted++;
      end else begin
        reads_accepted++;
        for (int beat = 0; beat < 4; beat++) begin
          beat_data.push_back(read_block({l2_req_addr[27:2], 2'(beat)}));
          beat_error.push_back(bad_line.exists(l2_req_addr[27:2]) && beat == error_beat);
          beat_wait.push_back(beat == 0 ? pick(first_beat_min, first_beat_max) : pick(0, beat_gap_max));
        end
        owed_beats += 4;
      end
    end

    // drop every read taken from this port while its L2 side is in reset
    if (!l2_rst_n) begin
      beat_data.delete();
      beat_error.delete();
      beat_wait.delete();
      owed_beats = 0;
    end

    prev_valid = l2_req_valid;
    prev_ready = l2_req_ready;
    prev_write = l2_req_write;
    prev_addr = l2_req_addr;
    prev_data = l2_req_data;

    // drive the next beat once its wait is over
    if (beat_wait.size() != 0 && beat_wait[0] > 0 && !hold_beats)
      beat_wait[0]--;
    if (beat_wait.size() != 0 && beat_wait[0] == 0 && !hold_beats) begin
      rsp_valid_q <= 1;
      l2_rsp_data <= beat_data[0];
      l2_rsp_error <= beat_error[0];
    end else begin
      rsp_valid_q <= 0;
      l2_rsp_data <= {next_random(), next_random(), next_random(), next_random()};
      l2_rsp_error <= next_random() % 2 == 0;
    end

    // apply request back-pressure
    req_ready_q <= !hold_ready_low && int'(next_random() % 100) < ready_percent;
  end

endmodule
